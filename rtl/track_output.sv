// ============================================================================
// track_output.sv -- Output stream with event end framing
// ============================================================================

module track_output (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_reset,
    input  logic         scan_en,

    // Record from duplicate removal
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [191:0] in_data,
    input  logic         in_last,
    input  logic         in_empty,

    // Track stream
    output logic [191:0] trk_out_tdata,
    output logic [0:0]   trk_out_tuser,
    output logic         trk_out_tlast,
    output logic         trk_out_tvalid,
    input  logic         trk_out_tready,

    // Counter events
    output logic         event_sent,
    output logic         track_sent,
    output logic         missing_sent,
    output logic         parity_sent,
    output logic         busy
);

    localparam int WORD = 169;

    // --------------------------------------------------------------------
    // Held result
    // --------------------------------------------------------------------
    // A result waits here until the next record shows whether it ends
    // its event.
    logic            accept;
    logic            event_end;
    logic            held_valid;
    logic [WORD-1:0] held_word;
    logic            push;
    logic [WORD-1:0] push_word;
    logic            push_empty;

    // Every event end arrives as an empty record with last set, and
    // results arrive with last clear.
    assign accept    = in_valid & in_ready;
    assign event_end = in_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else if (accept) begin
            held_valid <= ~event_end;
        end
    end

    logic held_clock;

    clock_gate u_held_gate (
        .clk_in      (clk),
        .enable      ((accept & ~event_end) | rst),
        .test_enable (scan_en),
        .clk_out     (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_word <= in_data[WORD-1:0];
    end

    // An event end with nothing held becomes the empty-event beat
    assign push       = accept & (held_valid | event_end);
    assign push_empty = ~held_valid;
    assign push_word  = held_valid ? held_word : {49'd0, in_data[119:115], 115'd0};

    // --------------------------------------------------------------------
    // Output register and skid entry
    // --------------------------------------------------------------------
    logic [1:0]      count;
    logic            fire;
    logic [WORD-1:0] head_word;
    logic            head_empty;
    logic            head_last;
    logic [WORD-1:0] skid_word;
    logic            skid_empty;
    logic            skid_last;
    logic            head_load;
    logic            skid_load;
    logic [1:0]      count_next;
    logic            ready_q;

    assign fire       = trk_out_tvalid & trk_out_tready;
    assign count_next = count + 2'(push) - 2'(fire);
    assign head_load  = ((count == 2'd0) & push) | ((count == 2'd1) & fire & push) | ((count == 2'd2) & fire);
    assign skid_load  = push & (((count == 2'd1) & ~fire) | (count == 2'd2));

    always_ff @(posedge clk) begin
        if (rst) begin
            count   <= '0;
            ready_q <= 1'b0;
        end else begin
            count   <= count_next;
            ready_q <= (count_next != 2'd2);
        end
    end

    logic head_clock;
    logic skid_clock;

    clock_gate u_head_gate (
        .clk_in      (clk),
        .enable      (head_load | rst),
        .test_enable (scan_en),
        .clk_out     (head_clock)
    );

    clock_gate u_skid_gate (
        .clk_in      (clk),
        .enable      (skid_load | rst),
        .test_enable (scan_en),
        .clk_out     (skid_clock)
    );

    always_ff @(posedge head_clock) begin
        if (count == 2'd2) begin
            head_word  <= skid_word;
            head_empty <= skid_empty;
            head_last  <= skid_last;
        end else begin
            head_word  <= push_word;
            head_empty <= push_empty;
            head_last  <= event_end;
        end
    end

    always_ff @(posedge skid_clock) begin
        skid_word  <= push_word;
        skid_empty <= push_empty;
        skid_last  <= event_end;
    end

    assign in_ready       = ready_q;
    assign trk_out_tvalid = (count != 2'd0) & ~port_reset;
    assign trk_out_tdata  = {23'd0, head_word};
    assign trk_out_tuser  = head_empty;
    assign trk_out_tlast  = head_last;

    // --------------------------------------------------------------------
    // Counter events
    // --------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            event_sent   <= 1'b0;
            track_sent   <= 1'b0;
            missing_sent <= 1'b0;
            parity_sent  <= 1'b0;
        end else begin
            event_sent   <= fire & head_last;
            track_sent   <= fire & ~head_empty;
            missing_sent <= fire & ~head_empty & (head_word[167:164] != 4'd0);
            parity_sent  <= fire & ~head_empty & head_word[168];
        end
    end

    assign busy = held_valid | (count != 2'd0);

    logic unused;
    assign unused = in_last | (|in_data[191:WORD]);

endmodule
