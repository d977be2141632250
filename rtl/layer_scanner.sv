// ============================================================================
// layer_scanner.sv -- Slot scan loop and bank port of one layer
// ============================================================================

module layer_scanner (
    input  logic        clk,
    input  logic        rst,

    input  logic        start_request,
    input  logic [4:0]  start_slot,
    input  logic [11:0] start_prediction,
    input  logic [4:0]  start_count,
    input  logic        search_half,

    input  logic        write_valid,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic        write_grant,

    output logic        bank_chip_enable,
    output logic        bank_write_enable,
    output logic [7:0]  bank_address,
    output logic [63:0] bank_write_data,
    input  logic [63:0] bank_read_data,

    output logic        word_valid,
    output logic [63:0] word_data,
    output logic [3:0]  word_hit_valid,
    output logic [1:0]  word_index,
    output logic        word_first,
    output logic        word_final,
    output logic [11:0] prediction,

    output logic        busy
);

    // ------------------------------------------------------------------------
    // Scan state
    // ------------------------------------------------------------------------

    logic        start_pending;
    logic        scanning;
    logic        half;
    logic [4:0]  slot;
    logic [4:0]  count;
    logic [1:0]  word;
    logic [4:0]  remaining;
    logic        last_word;
    logic [1:0]  last_hit;
    logic [11:0] last_coordinate;
    logic        stop;
    logic        proceed;
    logic        claim;
    logic [7:0]  scan_address;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_pending <= 1'b0;
            scanning      <= 1'b0;
        end else begin
            start_pending <= start_request;
            if (start_pending)
                scanning <= 1'b1;
            else if (scanning && stop)
                scanning <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_request) begin
            half       <= search_half;
            slot       <= start_slot;
            count      <= start_count;
            prediction <= start_prediction;
        end
        if (start_pending)
            word <= 2'd0;
        else if (proceed)
            word <= word + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Scan loop
    // ------------------------------------------------------------------------

    // hits of the word on the read port
    assign remaining = count - {1'b0, word, 2'b00};
    assign last_word = remaining <= 5'd4;
    assign last_hit  = last_word ? remaining[1:0] - 2'd1 : 2'd3;

    always_comb begin
        case (last_hit)
            2'd0:    last_coordinate = bank_read_data[11:0];
            2'd1:    last_coordinate = bank_read_data[27:16];
            2'd2:    last_coordinate = bank_read_data[43:32];
            default: last_coordinate = bank_read_data[59:48];
        endcase
    end

    assign stop    = last_word || last_coordinate >= prediction;
    assign proceed = scanning && !stop;
    assign claim   = start_pending || proceed;

    assign scan_address = {half, slot, start_pending ? 2'd0 : word + 2'd1};

    // ------------------------------------------------------------------------
    // Bank port
    // ------------------------------------------------------------------------

    assign write_grant       = write_valid && !claim;
    assign bank_chip_enable  = claim || write_valid;
    assign bank_write_enable = write_grant;
    assign bank_address      = claim ? scan_address : write_address;
    assign bank_write_data   = write_data;

    // ------------------------------------------------------------------------
    // Words to hit_select
    // ------------------------------------------------------------------------

    assign word_valid     = scanning;
    assign word_data      = bank_read_data;
    assign word_hit_valid = 4'b1111 >> (2'd3 - last_hit);
    assign word_index     = word;
    assign word_first     = word == 2'd0;
    assign word_final     = stop;

    assign busy = start_pending || scanning;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    scan_read_check: assert property (@(posedge clk) disable iff (rst)
        !claim || (bank_chip_enable && !bank_write_enable))
        else $error("scan claim without a bank read");

    scan_step_check: assert property (@(posedge clk) disable iff (rst)
        !scanning || ($past(bank_chip_enable && !bank_write_enable)
                      && $past(bank_address) == {half, slot, word}))
        else $error("scan step without exactly one read of its word");

    bank_read_check: assert property (@(posedge clk) disable iff (rst)
        !bank_chip_enable || bank_write_enable || claim)
        else $error("bank read outside a scan");

    start_idle_check: assert property (@(posedge clk) disable iff (rst)
        !start_request || !busy)
        else $error("scan started while busy");

endmodule
