// ============================================================================
// reset_stage.sv -- Registered copy of the core reset for one unit
// ============================================================================

module reset_stage (
    input  logic clk,
    input  logic reset_in,
    output logic reset_out
);

    always_ff @(posedge clk) begin
        reset_out <= reset_in;
    end

endmodule
