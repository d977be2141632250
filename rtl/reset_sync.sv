// ============================================================================
// reset_sync.sv -- Reset synchronizer, active-high output
// ============================================================================

module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out
);

    // Both edges of the reset pass through plain flip-flops, so the internal
    // reset and the port gates it drives change only on a clock edge.
    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        stage[0] <= ~reset_in_n;
        for (int i = 1; i < STAGES; i++) begin
            stage[i] <= stage[i-1];
        end
    end

    assign reset_out = stage[STAGES-1];

endmodule
