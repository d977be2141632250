// ============================================================================
// hit_loader.sv -- Hit beat intake, slot counts and write buffers
// ============================================================================

module hit_loader (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [63:0]  beat_data,
    input  logic [2:0]   beat_count,
    input  logic [1:0]   beat_layer,
    input  logic [4:0]   beat_slot,
    input  logic [4:0]   beat_tag,
    input  logic         beat_end,
    input  logic         beat_empty,
    input  logic         beat_truncated,

    input  logic         swap,
    output logic         load_half,
    output logic         load_complete,
    output logic [4:0]   load_tag,
    output logic         load_drained,

    input  logic [19:0]  lookup_slot,
    output logic [19:0]  lookup_count,

    output logic [3:0]   write_valid,
    output logic [31:0]  write_address,
    output logic [255:0] write_data,
    input  logic [3:0]   write_grant,

    output logic         loader_error,
    output logic         busy
);

    logic        slot_used    [4][32];
    logic [4:0]  search_count [4][32];
    logic [4:0]  open_slot    [4];
    logic [4:0]  open_count   [4];
    logic        open_partial [4];
    logic [3:0]  buffer_full;

    logic        take;
    logic        hit_beat;
    logic        slot_started;
    logic        count_legal;
    logic        slot_blocked;
    logic        accept;
    logic [4:0]  base_count;
    logic [4:0]  next_count;
    logic        load_clear;

    // ------------------------------------------------------------------------
    // Beat checks
    // ------------------------------------------------------------------------

    assign beat_ready = !load_complete && !buffer_full[beat_layer];
    assign take       = beat_valid && beat_ready;
    assign hit_beat   = take && !beat_truncated && !beat_empty;

    // A slot that holds hits of this event may only grow while it is the
    // open slot of its layer, so its count is the layer's open count.
    assign slot_started = slot_used[beat_layer][beat_slot];
    assign count_legal  = beat_count != 3'd0 && beat_count <= 3'd4;
    assign slot_blocked = slot_started && (beat_slot != open_slot[beat_layer]
                                           || open_partial[beat_layer]
                                           || open_count[beat_layer][4]);
    assign accept       = hit_beat && count_legal && !slot_blocked;
    assign base_count   = slot_started ? open_count[beat_layer] : 5'd0;
    assign next_count   = base_count + {2'b00, beat_count};

    always_ff @(posedge clk) begin
        if (rst)
            loader_error <= 1'b0;
        else
            loader_error <= (take && beat_truncated) || (hit_beat && !accept);
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (accept && beat_layer == 2'(l)) begin
                open_slot[l]    <= beat_slot;
                open_count[l]   <= next_count;
                open_partial[l] <= beat_count != 3'd4;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event halves
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            load_half     <= 1'b0;
            load_complete <= 1'b0;
        end else if (swap) begin
            load_half     <= !load_half;
            load_complete <= 1'b0;
        end else if (take && !beat_truncated && (beat_end || beat_empty)) begin
            load_complete <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take)
            load_tag <= beat_tag;
    end

    // A swap hands the loader the searched half, and a truncated event is
    // dropped, so both start again from empty slots.
    assign load_clear = rst || swap || (take && beat_truncated);

    // ------------------------------------------------------------------------
    // Slot counts
    // ------------------------------------------------------------------------

    // The counts are kept by role rather than by half, so the swap copies
    // the loaded counts to the search side while it clears the load side.
    for (genvar l = 0; l < 4; l++) begin : g_count
        logic        search_enable;
        logic        search_clock;

        assign search_enable = swap;

        clock_gate u_search_gate (
            .clk_in      (clk),
            .enable      (search_enable),
            .test_enable (scan_en),
            .clk_out     (search_clock)
        );

        for (genvar s = 0; s < 32; s++) begin : g_slot
            logic       load_enable;
            logic       load_clock;
            logic [4:0] load_value;
            logic [4:0] search_value;

            assign load_enable = load_clear
                                 || (accept && beat_layer == 2'(l) && beat_slot == 5'(s));

            clock_gate u_load_gate (
                .clk_in      (clk),
                .enable      (load_enable),
                .test_enable (scan_en),
                .clk_out     (load_clock)
            );

            always_ff @(posedge load_clock)
                load_value <= load_clear ? 5'd0 : next_count;

            always_ff @(posedge search_clock)
                search_value <= load_value;

            assign slot_used[l][s]    = load_value != 5'd0;
            assign search_count[l][s] = search_value;
        end

        assign lookup_count[5*l +: 5] = search_count[l][lookup_slot[5*l +: 5]];
    end

    // ------------------------------------------------------------------------
    // Write buffers
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < 4; l++) begin : g_buffer
        logic [7:0]  entry_address [2];
        logic [63:0] entry_data    [2];
        logic [1:0]  fill;
        logic        write_pointer;
        logic        read_pointer;
        logic        push;
        logic        pop;

        assign push = accept && beat_layer == 2'(l);
        assign pop  = write_grant[l];

        always_ff @(posedge clk) begin
            if (rst) begin
                fill           <= 2'd0;
                write_pointer  <= 1'b0;
                read_pointer   <= 1'b0;
            end else begin
                fill           <= fill + {1'b0, push} - {1'b0, pop};
                write_pointer  <= write_pointer ^ push;
                read_pointer   <= read_pointer ^ pop;
            end
        end

        for (genvar e = 0; e < 2; e++) begin : g_entry
            logic        entry_enable;
            logic        entry_clock;
            logic [7:0]  address_value;
            logic [63:0] data_value;

            assign entry_enable = push && write_pointer == 1'(e);

            clock_gate u_entry_gate (
                .clk_in      (clk),
                .enable      (entry_enable),
                .test_enable (scan_en),
                .clk_out     (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                address_value <= {load_half, beat_slot, base_count[3:2]};
                data_value    <= beat_data;
            end

            assign entry_address[e] = address_value;
            assign entry_data[e]    = data_value;
        end

        assign write_valid[l]            = fill != 2'd0;
        assign buffer_full[l]            = fill == 2'd2;
        assign write_address[8*l +: 8]   = entry_address[read_pointer];
        assign write_data[64*l +: 64]    = entry_data[read_pointer];

        buffer_check: assert property (@(posedge clk) disable iff (rst)
            !(push && fill == 2'd2) && !(pop && fill == 2'd0))
            else $error("write buffer overrun");
    end

    assign load_drained = write_valid == 4'd0;
    assign busy         = !load_drained;

    swap_check: assert property (@(posedge clk) disable iff (rst)
        !swap || (load_complete && load_drained && !take))
        else $error("half swap before the loaded event is complete");

endmodule
