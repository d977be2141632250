// ============================================================================
// fit.sv -- Linear fit lanes, constant macros and result chain
// ============================================================================

module fit #(
    parameter int FIT_LANES = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Track record
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [6:0]   in_sector,
    input  logic [131:0] in_coord,
    input  logic [111:0] in_hit_id,
    input  logic [4:0]   in_tag,
    input  logic [7:0]   in_index,
    input  logic         in_last,
    input  logic         in_empty,
    input  logic [64:0]  in_residual,
    input  logic [3:0]   in_missing,
    input  logic [35:0]  in_extra_id,

    // Constant bus
    input  logic         cfg_mem_request,
    input  logic         cfg_mem_write,
    input  logic [3:0]   cfg_mem_select,
    input  logic [10:0]  cfg_mem_address,
    input  logic [38:0]  cfg_mem_write_data,
    output logic [38:0]  fit_mem_read_data,

    // Serial results to chi_square
    output logic         result_valid,
    output logic [17:0]  result_value,
    output logic         result_first,
    output logic         result_final,
    output logic         result_parity,
    input  logic         result_space,

    // Track fields to chi_square
    output logic         side_push,
    output logic [6:0]   side_sector,
    output logic [4:0]   side_tag,
    output logic [7:0]   side_index,
    output logic         side_last,
    output logic         side_empty,
    output logic [111:0] side_hit_id,
    output logic [35:0]  side_extra_id,
    output logic [3:0]   side_missing,

    output logic         busy
);

    localparam int PASSES            = 16 / FIT_LANES;
    localparam int WORDS             = FIT_LANES / 2;
    localparam int LANES_PER_CHANNEL = FIT_LANES / 4;
    localparam int LAST_TERM         = 16;

    initial begin
        assert (FIT_LANES == 16 || FIT_LANES == 8)
            else $fatal(1, "FIT_LANES must be 16 or 8");
    end

    // ------------------------------------------------------------------------
    // Track hold register
    // ------------------------------------------------------------------------

    logic         accept;
    logic         hold_clk;
    logic [131:0] hold_coord;
    logic [64:0]  hold_residual;

    clock_gate u_hold_gate (
        .clk_in      (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .clk_out     (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_coord    <= in_coord;
        hold_residual <= in_residual;
        side_sector   <= in_sector;
        side_tag      <= in_tag;
        side_index    <= in_index;
        side_last     <= in_last;
        side_empty    <= in_empty;
        side_hit_id   <= in_hit_id;
        side_extra_id <= in_extra_id;
        side_missing  <= in_missing;
    end

    // The entry in chi_square is taken in the cycle after the accept.
    always_ff @(posedge clk) begin
        if (rst)
            side_push <= 1'b0;
        else
            side_push <= accept;
    end

    // ------------------------------------------------------------------------
    // Term sequencer
    // ------------------------------------------------------------------------

    logic       issue_valid;
    logic [4:0] issue_term;
    logic       issue_pass;
    logic       issue_empty;
    logic       pass_end;
    logic       issue_end;
    logic       next_valid;
    logic       next_pass;
    logic       next_empty;

    assign pass_end  = issue_valid && issue_term == 5'(LAST_TERM);
    assign issue_end = pass_end && issue_pass == 1'(PASSES - 1);
    assign in_ready  = (!issue_valid || issue_end) && result_space;
    assign accept    = in_valid && in_ready;

    always_comb begin
        next_valid = 1'b0;
        next_pass  = issue_pass;
        next_empty = issue_empty;
        if (accept) begin
            next_valid = 1'b1;
            next_pass  = 1'b0;
            next_empty = in_empty;
        end else if (issue_valid && !issue_end) begin
            next_valid = 1'b1;
            next_pass  = pass_end ? 1'b1 : issue_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_term  <= '0;
            issue_pass  <= 1'b0;
            issue_empty <= 1'b0;
        end else begin
            issue_valid <= next_valid;
            issue_pass  <= next_pass;
            issue_empty <= next_empty;
            if (accept || pass_end)
                issue_term <= '0;
            else if (issue_valid)
                issue_term <= issue_term + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macro addresses and controls
    // ------------------------------------------------------------------------

    logic        cfg_fit;
    logic [10:0] track_base;
    logic [10:0] accept_base;
    logic        address_load;
    logic        address_step;
    logic [10:0] load_address;
    logic [7:0]  chip_enable;
    logic        write_enable;
    logic [38:0] write_data;
    logic [2:0]  read_select;

    assign cfg_fit     = cfg_mem_request && !cfg_mem_select[3];
    assign accept_base = {in_sector, 4'd0} + 11'(in_sector);

    always_ff @(posedge clk) begin
        if (accept)
            track_base <= accept_base;
    end

    assign address_load = cfg_fit || accept || pass_end;
    assign address_step = issue_valid && !pass_end;

    always_comb begin
        if (cfg_fit)
            load_address = cfg_mem_address;
        else if (accept)
            load_address = accept_base;
        else
            load_address = track_base;
    end

    // In two passes the first reads macros 4 to 7 (lanes 8 to 15).
    always_ff @(posedge clk) begin
        if (rst) begin
            chip_enable  <= '0;
            write_enable <= 1'b0;
        end else begin
            for (int m = 0; m < 8; m++) begin
                chip_enable[m] <= (cfg_fit && cfg_mem_select[2:0] == 3'(m))
                               || (next_valid && !next_empty
                                   && (PASSES == 1 || (m >= 4) == !next_pass));
            end
            write_enable <= cfg_fit && cfg_mem_write;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_fit) begin
            write_data  <= cfg_mem_write_data;
            read_select <= cfg_mem_select[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Term select
    // ------------------------------------------------------------------------

    logic [12:0] term_select;
    logic [12:0] read_term;
    logic        read_valid;
    logic        read_check;
    logic        read_first;
    logic        read_last;
    logic        read_pass;
    logic        read_track_first;

    always_comb begin
        term_select = 13'd2048;
        for (int t = 0; t < 11; t++) begin
            if (issue_term == 5'(t))
                term_select = {1'b0, hold_coord[12*t +: 12]};
        end
        for (int r = 0; r < 5; r++) begin
            if (issue_term == 5'(11 + r))
                term_select = hold_residual[13*r +: 13];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_check <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            read_check <= issue_valid && !issue_empty;
        end
    end

    always_ff @(posedge clk) begin
        read_term        <= term_select;
        read_first       <= issue_term == '0;
        read_last        <= issue_term == 5'(LAST_TERM);
        read_pass        <= issue_pass;
        read_track_first <= issue_term == '0 && !issue_pass;
    end

    // ------------------------------------------------------------------------
    // Constant macros
    // ------------------------------------------------------------------------

    logic [10:0] channel_address [4];
    logic [38:0] read_data [8];

    sram_2048x39 u_fit_mem0 (
        .clk          (clk),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_enable),
        .address      (channel_address[0]),
        .write_data   (write_data),
        .read_data    (read_data[0])
    );

    sram_2048x39 u_fit_mem1 (
        .clk          (clk),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_enable),
        .address      (channel_address[0]),
        .write_data   (write_data),
        .read_data    (read_data[1])
    );

    sram_2048x39 u_fit_mem2 (
        .clk          (clk),
        .chip_enable  (chip_enable[2]),
        .write_enable (write_enable),
        .address      (channel_address[1]),
        .write_data   (write_data),
        .read_data    (read_data[2])
    );

    sram_2048x39 u_fit_mem3 (
        .clk          (clk),
        .chip_enable  (chip_enable[3]),
        .write_enable (write_enable),
        .address      (channel_address[1]),
        .write_data   (write_data),
        .read_data    (read_data[3])
    );

    sram_2048x39 u_fit_mem4 (
        .clk          (clk),
        .chip_enable  (chip_enable[4]),
        .write_enable (write_enable),
        .address      (channel_address[2]),
        .write_data   (write_data),
        .read_data    (read_data[4])
    );

    sram_2048x39 u_fit_mem5 (
        .clk          (clk),
        .chip_enable  (chip_enable[5]),
        .write_enable (write_enable),
        .address      (channel_address[2]),
        .write_data   (write_data),
        .read_data    (read_data[5])
    );

    sram_2048x39 u_fit_mem6 (
        .clk          (clk),
        .chip_enable  (chip_enable[6]),
        .write_enable (write_enable),
        .address      (channel_address[3]),
        .write_data   (write_data),
        .read_data    (read_data[6])
    );

    sram_2048x39 u_fit_mem7 (
        .clk          (clk),
        .chip_enable  (chip_enable[7]),
        .write_enable (write_enable),
        .address      (channel_address[3]),
        .write_data   (write_data),
        .read_data    (read_data[7])
    );

    assign fit_mem_read_data = read_data[read_select];

    // ------------------------------------------------------------------------
    // Constant words and parity
    // ------------------------------------------------------------------------

    logic [38:0] constant_word [WORDS];
    logic [WORDS-1:0] word_error;
    logic        check_valid;
    logic        check_track_first;
    logic        parity_error;
    logic        parity_track_first;
    logic        track_parity;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
        if (PASSES == 1) begin : g_direct
            always_ff @(posedge clk) begin
                constant_word[w] <= read_data[w];
            end
        end else begin : g_paired
            always_ff @(posedge clk) begin
                constant_word[w] <= read_pass ? read_data[w] : read_data[w + 4];
            end
        end

        assign word_error[w] = ^{constant_word[w][36], constant_word[w][11:0]}
                            || ^{constant_word[w][37], constant_word[w][23:12]}
                            || ^{constant_word[w][38], constant_word[w][35:24]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid        <= 1'b0;
            check_track_first  <= 1'b0;
            parity_error       <= 1'b0;
            parity_track_first <= 1'b0;
        end else begin
            check_valid        <= read_check;
            check_track_first  <= read_valid && read_track_first;
            parity_error       <= check_valid && |word_error;
            parity_track_first <= check_track_first;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            track_parity <= 1'b0;
        else
            track_parity <= (parity_track_first ? 1'b0 : track_parity) | parity_error;
    end

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    logic [12:0] channel_term  [4];
    logic        channel_first [4];
    logic        channel_last  [4];

    for (genvar c = 0; c < 4; c++) begin : g_channel
        fit_channel u_channel (
            .clk          (clk),
            .address_load (address_load),
            .address_step (address_step),
            .load_address (load_address),
            .address      (channel_address[c]),
            .term_in      (read_term),
            .first_in     (read_valid && read_first),
            .last_in      (read_valid && read_last),
            .term         (channel_term[c]),
            .term_first   (channel_first[c]),
            .term_last    (channel_last[c])
        );
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Lane k sits in channel k / LANES_PER_CHANNEL and takes constant word
    // k / 2. The chain runs from lane 0 to the east end at the last lane.
    logic [23:0] chain [FIT_LANES + 1];

    assign chain[0] = '0;

    for (genvar k = 0; k < FIT_LANES; k++) begin : g_lane
        fit_lane u_lane (
            .clk            (clk),
            .constant_value (constant_word[k / 2][18*(k%2) +: 18]),
            .term           (channel_term[k / LANES_PER_CHANNEL]),
            .term_first     (channel_first[k / LANES_PER_CHANNEL]),
            .term_last      (channel_last[k / LANES_PER_CHANNEL]),
            .chain_in       (chain[k]),
            .chain_out      (chain[k + 1])
        );
    end

    // ------------------------------------------------------------------------
    // Chain load tracking
    // ------------------------------------------------------------------------

    logic       multiply_valid;
    logic       multiply_pass;
    logic       accumulate_valid;
    logic       accumulate_last;
    logic       accumulate_pass;
    logic       sum_valid;
    logic       load;
    logic       load_pass;
    logic [4:0] emit_count;
    logic       emitting;
    logic       emit_first;
    logic       emit_final;
    logic       emit_parity;

    // load is high in the cycle in which the lanes take their sums into
    // the chain, so the east lane's result is sampled in the next cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            multiply_valid   <= 1'b0;
            accumulate_valid <= 1'b0;
            accumulate_last  <= 1'b0;
            sum_valid        <= 1'b0;
            load             <= 1'b0;
        end else begin
            multiply_valid   <= read_valid;
            accumulate_valid <= multiply_valid;
            accumulate_last  <= channel_last[0];
            sum_valid        <= accumulate_valid;
            load             <= accumulate_last;
        end
    end

    always_ff @(posedge clk) begin
        multiply_pass   <= read_pass;
        accumulate_pass <= multiply_pass;
        load_pass       <= accumulate_pass;
    end

    assign emitting = emit_count != '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            emit_count <= '0;
        end else if (load) begin
            emit_count <= 5'(FIT_LANES);
        end else if (emitting) begin
            emit_count <= emit_count - 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            emit_first <= !load_pass;
            emit_final <= load_pass == 1'(PASSES - 1);
            if (load_pass == 1'(PASSES - 1))
                emit_parity <= track_parity;
        end
    end

    // ------------------------------------------------------------------------
    // Result output
    // ------------------------------------------------------------------------

    logic [23:0] chain_east;

    assign chain_east = chain[FIT_LANES];

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_first <= 1'b0;
            result_final <= 1'b0;
        end else begin
            result_valid <= emitting;
            result_first <= emitting && emit_first && emit_count == 5'(FIT_LANES);
            result_final <= emitting && emit_final && emit_count == 5'd1;
        end
    end

    // saturate18 of the sum shifted right by 12
    always_ff @(posedge clk) begin
        if (chain_east[23:17] == {7{chain_east[23]}})
            result_value <= chain_east[17:0];
        else
            result_value <= chain_east[23] ? 18'h20000 : 18'h1FFFF;
        result_parity <= emit_parity;
    end

    assign busy = issue_valid || read_valid || multiply_valid || accumulate_valid
               || sum_valid || emitting || result_valid || side_push;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    chain_overlap_check: assert property (@(posedge clk) disable iff (rst)
        !(load && emitting))
        else $error("result chain loaded while results are leaving");

endmodule
