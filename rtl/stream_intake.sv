// ============================================================================
// stream_intake.sv -- Input stream slice, event framing and buffer
// ============================================================================

module stream_intake #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             port_reset,
    input  logic             scan_en,

    // Port side
    input  logic [WIDTH-1:0] s_data,
    input  logic [4:0]       s_tag,
    input  logic             s_last,
    input  logic             s_empty,
    input  logic             s_valid,
    output logic             s_ready,
    input  logic             run_allow,

    // Item side
    output logic             m_valid,
    input  logic             m_ready,
    output logic [WIDTH-1:0] m_data,
    output logic [4:0]       m_tag,
    output logic             m_last,
    output logic             m_empty,
    output logic             m_marker,

    // Port state for run control
    output logic             beat,
    output logic [4:0]       beat_tag,
    output logic             beat_end,
    output logic             between,
    output logic             next_valid,
    output logic [4:0]       next_tag,
    output logic             busy
);

    // --------------------------------------------------------------------
    // Edge register
    // --------------------------------------------------------------------
    logic             ready_q;
    logic             accept;
    logic             edge_valid;
    logic             edge_seen;
    logic [WIDTH-1:0] edge_data;
    logic [4:0]       edge_tag;
    logic             edge_last;
    logic             edge_empty;
    logic             edge_done;
    logic             edge_clock;

    assign s_ready = ready_q & ~port_reset;
    assign accept  = s_valid & s_ready;

    clock_gate u_edge_gate (
        .clk_in      (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .clk_out     (edge_clock)
    );

    always_ff @(posedge edge_clock) begin
        edge_data  <= s_data;
        edge_tag   <= s_tag;
        edge_last  <= s_last;
        edge_empty <= s_empty;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            edge_valid <= 1'b0;
            edge_seen  <= 1'b0;
            beat       <= 1'b0;
        end else begin
            edge_valid <= accept | (edge_valid & ~edge_done);
            edge_seen  <= edge_seen | accept;
            beat       <= accept;
        end
    end

    // The edge register keeps the newest beat after it has moved on, so
    // it also serves as the port state seen by run control.
    assign beat_tag = edge_tag;
    assign beat_end = edge_last | edge_empty;
    assign between  = ~edge_seen | beat_end;

    // Beat waiting at the port
    logic waiting_q;
    logic [4:0] waiting_tag_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting_q <= 1'b0;
        end else begin
            waiting_q <= s_valid & ~s_ready;
        end
    end

    always_ff @(posedge clk) begin
        waiting_tag_q <= s_tag;
    end

    // A waiting beat is reported only while ready is low, because a high
    // ready takes it at the coming edge.
    assign next_valid = waiting_q & ~ready_q;
    assign next_tag   = waiting_tag_q;

    // --------------------------------------------------------------------
    // Event framing
    // --------------------------------------------------------------------
    logic       in_event;
    logic [4:0] event_tag;
    logic       discarding;
    logic       discard_tagged;
    logic [4:0] discard_tag;
    logic       edge_end;
    logic       drop;
    logic       truncate;
    logic       early_marker;
    logic       room;
    logic       push;
    logic       push_bound;

    assign edge_end = edge_last | edge_empty;

    // After reset the first event is dropped, up to its end or a new tag
    assign drop = discarding & (~discard_tagged | (edge_tag == discard_tag));

    // A new tag inside an event ends that event with a marker
    assign truncate = in_event & (edge_tag != event_tag);

    // A waiting beat with a new tag ends the event before it is taken, so
    // that a stream held by run control still closes its event.
    assign early_marker = ~edge_valid & in_event & next_valid & (next_tag != event_tag);

    assign edge_done = edge_valid & (drop | room);
    assign push      = (edge_valid & ~drop & room) | (early_marker & room);

    always_ff @(posedge clk) begin
        if (rst) begin
            in_event       <= 1'b0;
            discarding     <= 1'b1;
            discard_tagged <= 1'b0;
        end else if (edge_done) begin
            if (drop) begin
                discard_tagged <= 1'b1;
                discarding     <= ~edge_end;
            end else begin
                discarding     <= 1'b0;
                in_event       <= ~edge_end;
            end
        end else if (early_marker & room) begin
            in_event <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (edge_done) begin
            event_tag <= edge_tag;
            if (drop & ~discard_tagged) begin
                discard_tag <= edge_tag;
            end
        end
    end

    // --------------------------------------------------------------------
    // Two-item buffer
    // --------------------------------------------------------------------
    // Each entry holds an optional truncation marker ahead of an optional
    // item, so a beat needs one entry whether or not it closes an event.
    logic [1:0]       entry_marker;
    logic [1:0]       entry_item;
    logic [4:0]       entry_marker_tag [2];
    logic [WIDTH-1:0] entry_data [2];
    logic [4:0]       entry_tag [2];
    logic             entry_last [2];
    logic             entry_empty [2];
    logic [1:0]       count;
    logic             write_pointer;
    logic             read_pointer;
    logic             fire;
    logic             pop;
    logic             head_marker;
    logic [1:0]       count_next;
    logic             edge_valid_next;

    assign room       = (count != 2'd2);
    assign push_bound = room & (edge_valid | (in_event & next_valid));

    for (genvar i = 0; i < 2; i++) begin : g_entry
        logic entry_clock;
        logic entry_write;
        logic entry_load;

        // The data load may also fire without a push, because it then
        // writes a free entry. This keeps the tag compares off the gate.
        assign entry_write = push & (write_pointer == 1'(i));
        assign entry_load  = push_bound & (write_pointer == 1'(i));

        clock_gate u_entry_gate (
            .clk_in      (clk),
            .enable      (entry_load | rst),
            .test_enable (scan_en),
            .clk_out     (entry_clock)
        );

        logic [4:0]       marker_tag_q;
        logic [WIDTH-1:0] data_q;
        logic [4:0]       tag_q;
        logic             last_q;
        logic             empty_q;

        always_ff @(posedge entry_clock) begin
            marker_tag_q <= event_tag;
            data_q       <= edge_data;
            tag_q        <= edge_tag;
            last_q       <= edge_end;
            empty_q      <= edge_empty;
        end

        assign entry_marker_tag[i] = marker_tag_q;
        assign entry_data[i]       = data_q;
        assign entry_tag[i]        = tag_q;
        assign entry_last[i]       = last_q;
        assign entry_empty[i]      = empty_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                entry_marker[i] <= 1'b0;
                entry_item[i]   <= 1'b0;
            end else if (entry_write) begin
                entry_marker[i] <= early_marker | truncate;
                entry_item[i]   <= ~early_marker;
            end else if (fire & (read_pointer == 1'(i))) begin
                entry_marker[i] <= 1'b0;
                entry_item[i]   <= entry_item[i] & entry_marker[i];
            end
        end
    end

    assign head_marker = entry_marker[read_pointer];
    assign fire        = m_valid & m_ready;
    assign pop         = fire & (~head_marker | ~entry_item[read_pointer]);
    assign count_next  = count + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            count         <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            count <= count_next;
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    assign m_valid  = (count != 2'd0);
    assign m_marker = head_marker;
    assign m_data   = entry_data[read_pointer];
    assign m_tag    = head_marker ? entry_marker_tag[read_pointer] : entry_tag[read_pointer];
    assign m_last   = head_marker | entry_last[read_pointer];
    assign m_empty  = ~head_marker & entry_empty[read_pointer];

    // --------------------------------------------------------------------
    // Port ready
    // --------------------------------------------------------------------
    // Ready is raised only if a beat taken at the next edge finds the edge
    // register free. A high ready counts as a beat taken, and the buffer
    // count assumes a write whenever one may happen, which keeps the tag
    // compares out of this path.
    logic [1:0] count_bound;

    assign count_bound     = count + 2'(push_bound) - 2'(pop);
    assign edge_valid_next = ready_q | (edge_valid & ~edge_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= run_allow & (~edge_valid_next | (count_bound != 2'd2));
        end
    end

    assign busy = edge_valid | (count != 2'd0);

endmodule
