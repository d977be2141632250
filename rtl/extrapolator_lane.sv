// ============================================================================
// extrapolator_lane.sv -- Multiply-accumulate of one extrapolation lane
// ============================================================================

module extrapolator_lane (
    input  logic        clk,

    input  logic [12:0] constant_value,
    input  logic [11:0] term,
    input  logic        term_valid,
    input  logic        term_first,

    output logic [28:0] sum
);

    // ------------------------------------------------------------------------
    // Partial products to carry-save form
    // ------------------------------------------------------------------------

    logic [28:0] product_sum;
    logic [28:0] product_carry;
    logic [28:0] partial_sum;
    logic [28:0] partial_carry;
    logic        partial_valid;
    logic        partial_first;

    carry_save_multiplier #(
        .A_WIDTH   (13),
        .B_WIDTH   (13),
        .OUT_WIDTH (29)
    ) u_multiplier (
        .a     (constant_value),
        .b     ({1'b0, term}),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always_ff @(posedge clk) begin
        partial_sum   <= product_sum;
        partial_carry <= product_carry;
        partial_valid <= term_valid;
        partial_first <= term_first;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // The sum is held between tracks until the record moves to the output.
    always_ff @(posedge clk) begin
        if (partial_valid)
            sum <= (partial_first ? 29'd0 : sum) + partial_sum + partial_carry;
    end

endmodule
