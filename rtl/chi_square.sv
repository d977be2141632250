// ============================================================================
// chi_square.sv -- Chi-square sum and result record buffer
// ============================================================================

module chi_square #(
    parameter int DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst,

    // Serial results from fit
    input  logic         result_valid,
    input  logic [17:0]  result_value,
    input  logic         result_first,
    input  logic         result_final,
    input  logic         result_parity,
    output logic         result_space,

    // Track fields from fit
    input  logic         side_push,
    input  logic [6:0]   side_sector,
    input  logic [4:0]   side_tag,
    input  logic [7:0]   side_index,
    input  logic         side_last,
    input  logic         side_empty,
    input  logic [111:0] side_hit_id,
    input  logic [35:0]  side_extra_id,
    input  logic [3:0]   side_missing,

    // Result record
    output logic         out_valid,
    input  logic         out_ready,
    output logic [89:0]  out_param,
    output logic [17:0]  out_chi2,
    output logic         out_parity,
    output logic [6:0]   out_sector,
    output logic [4:0]   out_tag,
    output logic [7:0]   out_index,
    output logic         out_last,
    output logic         out_empty,
    output logic [111:0] out_hit_id,
    output logic [35:0]  out_extra_id,
    output logic [3:0]   out_missing,

    output logic         busy
);

    localparam int SIDE_WIDTH   = 174;
    localparam int RESULT_WIDTH = 109;
    localparam int COUNT_WIDTH  = $clog2(DEPTH + 1);

    // ------------------------------------------------------------------------
    // Result order
    // ------------------------------------------------------------------------

    // Results arrive from lane 15 down to lane 0, so the first 11 are
    // squared and the last 5 are the helix parameters.
    logic [3:0] value_count;
    logic [3:0] value_index;
    logic       square_valid;
    logic       square_first;

    assign value_index  = result_first ? 4'd0 : value_count;
    assign square_valid = result_valid && value_index <= 4'd10;
    assign square_first = result_first;

    always_ff @(posedge clk) begin
        if (rst)
            value_count <= '0;
        else if (result_valid)
            value_count <= value_index + 4'd1;
    end

    // ------------------------------------------------------------------------
    // Square and sum
    // ------------------------------------------------------------------------

    logic [38:0] product_sum;
    logic [38:0] product_carry;
    logic [38:0] partial_sum;
    logic [38:0] partial_carry;
    logic        partial_valid;
    logic        partial_first;
    logic [38:0] square_total;

    carry_save_multiplier #(
        .A_WIDTH   (18),
        .B_WIDTH   (18),
        .OUT_WIDTH (39)
    ) u_square (
        .a     (result_value),
        .b     (result_value),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= square_valid;
        end
    end

    always_ff @(posedge clk) begin
        partial_sum   <= product_sum;
        partial_carry <= product_carry;
        partial_first <= square_first;
    end

    always_ff @(posedge clk) begin
        if (partial_valid)
            square_total <= (partial_first ? 39'd0 : square_total) + partial_sum + partial_carry;
    end

    // ------------------------------------------------------------------------
    // Helix parameters
    // ------------------------------------------------------------------------

    // The last five results shifted in are q4 to q0, with q0 in bits 17:0.
    logic [89:0] param;
    logic        complete;
    logic        complete_parity;
    logic [17:0] chi2;

    always_ff @(posedge clk) begin
        if (result_valid)
            param <= {param[71:0], result_value};
        complete_parity <= result_parity;
    end

    always_ff @(posedge clk) begin
        if (rst)
            complete <= 1'b0;
        else
            complete <= result_valid && result_final;
    end

    assign chi2 = |square_total[38:34] ? 18'h3FFFF : square_total[33:16];

    // ------------------------------------------------------------------------
    // Record buffer
    // ------------------------------------------------------------------------

    // An entry takes its track fields when the fit accepts the track and
    // its results when they are complete. Entry 0 is the head, so the
    // outputs come straight from registers.
    logic [SIDE_WIDTH-1:0]   side_entry   [DEPTH];
    logic [RESULT_WIDTH-1:0] result_entry [DEPTH];
    logic [DEPTH-1:0]        done;
    logic [COUNT_WIDTH-1:0]  side_count;
    logic [COUNT_WIDTH-1:0]  done_count;
    logic [COUNT_WIDTH-1:0]  side_slot;
    logic [COUNT_WIDTH-1:0]  done_slot;
    logic                    pop;
    logic [SIDE_WIDTH-1:0]   side_new;
    logic [RESULT_WIDTH-1:0] result_new;
    logic                    complete_empty;

    assign pop       = out_valid && out_ready;
    assign side_slot = pop ? side_count - 1'b1 : side_count;
    assign done_slot = pop ? done_count - 1'b1 : done_count;

    assign side_new = {side_sector, side_tag, side_index, side_last, side_empty,
                       side_hit_id, side_extra_id, side_missing};

    // empty is bit 152 of an entry's track fields
    always_comb begin
        complete_empty = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (done_count == COUNT_WIDTH'(i))
                complete_empty = side_entry[i][152];
        end
    end

    // An empty event marker leaves with zero results.
    assign result_new = complete_empty ? '0 : {param, chi2, complete_parity};

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (side_push && side_slot == COUNT_WIDTH'(i))
                side_entry[i] <= side_new;
            else if (pop && i < DEPTH - 1)
                side_entry[i] <= side_entry[(i + 1) % DEPTH];

            if (complete && done_slot == COUNT_WIDTH'(i))
                result_entry[i] <= result_new;
            else if (pop && i < DEPTH - 1)
                result_entry[i] <= result_entry[(i + 1) % DEPTH];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done       <= '0;
            side_count <= '0;
            done_count <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (complete && done_slot == COUNT_WIDTH'(i))
                    done[i] <= 1'b1;
                else if (pop)
                    done[i] <= i < DEPTH - 1 ? done[(i + 1) % DEPTH] : 1'b0;
            end
            side_count <= side_slot + COUNT_WIDTH'(side_push);
            done_count <= done_slot + COUNT_WIDTH'(complete);
        end
    end

    assign result_space = side_count != COUNT_WIDTH'(DEPTH);

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign out_valid = done[0];

    assign {out_sector, out_tag, out_index, out_last, out_empty,
            out_hit_id, out_extra_id, out_missing} = side_entry[0];
    assign {out_param, out_chi2, out_parity} = result_entry[0];

    assign busy = side_count != '0;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    overflow_check: assert property (@(posedge clk) disable iff (rst)
        !(side_push && side_count == COUNT_WIDTH'(DEPTH)))
        else $error("track accepted without a free result entry");

    order_check: assert property (@(posedge clk) disable iff (rst)
        !(complete && done_count == side_count))
        else $error("results complete for a track without fields");

endmodule
