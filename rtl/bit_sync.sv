// ============================================================================
// bit_sync.sv -- Single-bit synchronizer with synchronous clear
// ============================================================================

module bit_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst,
    input  logic data_in,
    output logic data_out
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage <= '0;
        end else begin
            stage[0] <= data_in;
            for (int i = 1; i < STAGES; i++) begin
                stage[i] <= stage[i-1];
            end
        end
    end

    assign data_out = stage[STAGES-1];

endmodule
