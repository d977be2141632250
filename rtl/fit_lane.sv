// ============================================================================
// fit_lane.sv -- Multiply-accumulate and result chain stage of one fit lane
// ============================================================================

module fit_lane (
    input  logic        clk,

    input  logic [17:0] constant_value,
    input  logic [12:0] term,
    input  logic        term_first,
    input  logic        term_last,

    input  logic [23:0] chain_in,
    output logic [23:0] chain_out
);

    // ------------------------------------------------------------------------
    // Partial products to carry-save form
    // ------------------------------------------------------------------------

    logic [35:0] product_sum;
    logic [35:0] product_carry;
    logic [35:0] partial_sum;
    logic [35:0] partial_carry;
    logic        partial_first;
    logic        partial_last;

    carry_save_multiplier #(
        .A_WIDTH   (18),
        .B_WIDTH   (13),
        .OUT_WIDTH (36)
    ) u_multiplier (
        .a     (constant_value),
        .b     (term),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always_ff @(posedge clk) begin
        partial_sum   <= product_sum;
        partial_carry <= product_carry;
        partial_first <= term_first;
        partial_last  <= term_last;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    logic [35:0] sum;
    logic        sum_complete;

    always_ff @(posedge clk) begin
        sum          <= (partial_first ? 36'd0 : sum) + partial_sum + partial_carry;
        sum_complete <= partial_last;
    end

    // ------------------------------------------------------------------------
    // Result chain
    // ------------------------------------------------------------------------

    // Only bits 35:12 are kept, because the result is the sum shifted
    // right by 12 before saturation.
    always_ff @(posedge clk) begin
        chain_out <= sum_complete ? sum[35:12] : chain_in;
    end

endmodule
