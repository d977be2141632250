// ============================================================================
// extrapolator.sv -- Extra-layer predictions from the sector constants
// ============================================================================

module extrapolator (
    input  logic         clk,
    input  logic         rst,

    // Track record in
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [6:0]   in_sector,
    input  logic [131:0] in_coord,
    input  logic [111:0] in_hit_id,
    input  logic [4:0]   in_tag,
    input  logic [7:0]   in_index,
    input  logic         in_last,
    input  logic         in_empty,

    // Constant bus
    input  logic         cfg_mem_request,
    input  logic         cfg_mem_write,
    input  logic [3:0]   cfg_mem_select,
    input  logic [10:0]  cfg_mem_address,
    input  logic [38:0]  cfg_mem_write_data,
    output logic [38:0]  extrap_mem_read_data,

    // Track record and predictions out
    output logic         out_valid,
    input  logic         out_ready,
    output logic [6:0]   out_sector,
    output logic [131:0] out_coord,
    output logic [111:0] out_hit_id,
    output logic [4:0]   out_tag,
    output logic [7:0]   out_index,
    output logic         out_last,
    output logic         out_empty,
    output logic [3:0]   pred_found,
    output logic [19:0]  pred_slot,
    output logic [47:0]  pred_local,
    output logic [11:0]  pred_eta_local,

    output logic         busy
);

    localparam int LAST_TERM = 11;

    // ------------------------------------------------------------------------
    // Track hold register
    // ------------------------------------------------------------------------

    logic         accept;
    logic         hold_busy;
    logic         sums_ready;
    logic         move;
    logic [6:0]   hold_sector;
    logic [131:0] hold_coord;
    logic [111:0] hold_hit_id;
    logic [4:0]   hold_tag;
    logic [7:0]   hold_index;
    logic         hold_last;
    logic         hold_empty;

    // A track moves to the output once its sums are complete and the
    // output register is free, and the next track is taken in that cycle.
    assign move     = sums_ready && !out_valid;
    assign in_ready = !hold_busy || move;
    assign accept   = in_valid && in_ready;

    always_ff @(posedge clk) begin
        if (rst)
            hold_busy <= 1'b0;
        else if (accept)
            hold_busy <= 1'b1;
        else if (move)
            hold_busy <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            hold_sector <= in_sector;
            hold_coord  <= in_coord;
            hold_hit_id <= in_hit_id;
            hold_tag    <= in_tag;
            hold_index  <= in_index;
            hold_last   <= in_last;
            hold_empty  <= in_empty;
        end
    end

    // ------------------------------------------------------------------------
    // Term sequencer
    // ------------------------------------------------------------------------

    logic       issue_valid;
    logic [3:0] issue_term;
    logic       issue_empty;
    logic       issue_end;

    assign issue_end = issue_valid && issue_term == 4'(LAST_TERM);

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_term  <= '0;
            issue_empty <= 1'b0;
        end else if (accept) begin
            issue_valid <= 1'b1;
            issue_term  <= '0;
            issue_empty <= in_empty;
        end else if (issue_valid) begin
            issue_valid <= !issue_end;
            issue_term  <= issue_term + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macro address and controls
    // ------------------------------------------------------------------------

    logic        cfg_extrap;
    logic [10:0] address;
    logic [1:0]  chip_enable;
    logic        write_enable;
    logic [38:0] write_data;
    logic        read_select;
    logic        next_read;

    assign cfg_extrap = cfg_mem_request && cfg_mem_select[3:1] == 3'b100;
    assign next_read  = accept ? !in_empty : issue_valid && !issue_end && !issue_empty;

    always_ff @(posedge clk) begin
        if (cfg_extrap)
            address <= cfg_mem_address;
        else if (accept)
            address <= {in_sector, 3'd0} + {1'b0, in_sector, 2'd0};
        else if (issue_valid)
            address <= address + 11'd1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            chip_enable  <= '0;
            write_enable <= 1'b0;
        end else begin
            chip_enable[0] <= (cfg_extrap && !cfg_mem_select[0]) || next_read;
            chip_enable[1] <= (cfg_extrap && cfg_mem_select[0]) || next_read;
            write_enable   <= cfg_extrap && cfg_mem_write;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_extrap) begin
            write_data  <= cfg_mem_write_data;
            read_select <= cfg_mem_select[0];
        end
    end

    // ------------------------------------------------------------------------
    // Constant macros
    // ------------------------------------------------------------------------

    logic [38:0] read_data [2];

    sram_2048x39 u_extrap_mem0 (
        .clk          (clk),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data[0])
    );

    sram_2048x39 u_extrap_mem1 (
        .clk          (clk),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data[1])
    );

    assign extrap_mem_read_data = read_data[read_select];

    // ------------------------------------------------------------------------
    // Constant words and terms
    // ------------------------------------------------------------------------

    logic        read_valid;
    logic [3:0]  read_term;
    logic [38:0] constant_word0;
    logic [25:0] constant_word1;
    logic [11:0] term;
    logic        term_valid;
    logic        term_first;
    logic        term_last;

    always_ff @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= issue_valid;
    end

    always_ff @(posedge clk) begin
        read_term      <= issue_term;
        constant_word0 <= read_data[0];
        constant_word1 <= read_data[1][25:0];
    end

    // The last term is the constant 2048.
    always_ff @(posedge clk) begin
        term <= 12'd2048;
        for (int t = 0; t < LAST_TERM; t++) begin
            if (read_term == 4'(t))
                term <= hold_coord[12*t +: 12];
        end
        term_first <= read_term == '0;
        term_last  <= read_term == 4'(LAST_TERM);
    end

    always_ff @(posedge clk) begin
        if (rst)
            term_valid <= 1'b0;
        else
            term_valid <= read_valid;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [12:0] lane_constant [5];
    logic [28:0] lane_sum      [5];

    assign lane_constant[0] = constant_word0[12:0];
    assign lane_constant[1] = constant_word0[25:13];
    assign lane_constant[2] = constant_word0[38:26];
    assign lane_constant[3] = constant_word1[12:0];
    assign lane_constant[4] = constant_word1[25:13];

    for (genvar l = 0; l < 5; l++) begin : g_lane
        extrapolator_lane u_lane (
            .clk            (clk),
            .constant_value (lane_constant[l]),
            .term           (term),
            .term_valid     (term_valid),
            .term_first     (term_first),
            .sum            (lane_sum[l])
        );
    end

    // ------------------------------------------------------------------------
    // Sum completion
    // ------------------------------------------------------------------------

    logic partial_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            partial_last <= 1'b0;
            sums_ready   <= 1'b0;
        end else begin
            partial_last <= term_valid && term_last;
            if (partial_last)
                sums_ready <= 1'b1;
            else if (move)
                sums_ready <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Predictions
    // ------------------------------------------------------------------------

    // g = a >>> 8 is bits 28:8 of a lane sum.
    logic [20:0] g [5];
    logic [3:0]  found;
    logic [19:0] slot;
    logic [47:0] local_coordinate;

    for (genvar l = 0; l < 5; l++) begin : g_shift
        assign g[l] = lane_sum[l][28:8];
    end

    assign found[0] = g[0][20:14] == '0 && g[1][20:15] == '0;
    assign slot[4:0] = {g[1][14:12], g[0][13:12]};
    assign local_coordinate[11:0] = g[0][11:0];

    for (genvar s = 1; s < 4; s++) begin : g_strip
        assign found[s] = g[s+1][20:17] == '0;
        assign slot[5*s +: 5] = g[s+1][16:12];
        assign local_coordinate[12*s +: 12] = g[s+1][11:0];
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (move)
            out_valid <= 1'b1;
        else if (out_ready)
            out_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (move) begin
            out_sector     <= hold_sector;
            out_coord      <= hold_coord;
            out_hit_id     <= hold_hit_id;
            out_tag        <= hold_tag;
            out_index      <= hold_index;
            out_last       <= hold_last;
            out_empty      <= hold_empty;
            pred_found     <= hold_empty ? 4'd0 : found;
            pred_slot      <= slot;
            pred_local     <= local_coordinate;
            pred_eta_local <= g[1][11:0];
        end
    end

    assign busy = hold_busy || out_valid;

endmodule
