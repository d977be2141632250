// ============================================================================
// apb_bridge.sv -- APB3 slave and request side of the crossing
// ============================================================================

module apb_bridge #(
    parameter int SYNC_STAGES = 2
) (
    input  logic        pclk,
    input  logic        rst,

    // APB3 slave
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Four-phase handshake with the core
    output logic        access_request,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_acknowledge,
    input  logic        access_error,
    input  logic [31:0] access_read_data,

    // Core reset, from the clk domain
    input  logic        core_reset
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        RELEASE
    } state_t;

    state_t                 state;
    logic                   ready;
    logic                   error;
    logic                   acknowledge_sync;
    logic                   core_reset_sync;
    logic [SYNC_STAGES-1:0] settle;
    logic                   settled;
    logic                   start;

    // --------------------------------------------------------------------
    // Synchronizers
    // --------------------------------------------------------------------
    bit_sync #(.STAGES(SYNC_STAGES)) u_acknowledge_sync (
        .clk      (pclk),
        .rst      (rst),
        .data_in  (access_acknowledge),
        .data_out (acknowledge_sync)
    );

    bit_sync #(.STAGES(SYNC_STAGES)) u_core_reset_sync (
        .clk      (pclk),
        .rst      (rst),
        .data_in  (core_reset),
        .data_out (core_reset_sync)
    );

    // The synchronizers read zero until they have refilled after a reset,
    // so no access is started before then.
    always_ff @(posedge pclk) begin
        if (rst) begin
            settle <= '1;
        end else begin
            settle <= settle << 1;
        end
    end

    assign settled = ~settle[SYNC_STAGES-1];

    // --------------------------------------------------------------------
    // Access sequencing
    // --------------------------------------------------------------------
    // An access may already be in its access phase when the bridge leaves
    // reset, so it starts on the select in either phase.
    assign start = state == IDLE && apb_psel && !(apb_penable && ready);

    always_ff @(posedge pclk) begin
        if (rst) begin
            state          <= RELEASE;
            access_request <= 1'b0;
            ready          <= 1'b0;
            error          <= 1'b0;
        end else begin
            ready <= 1'b0;
            error <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (core_reset_sync) begin
                            ready <= 1'b1;
                            error <= 1'b1;
                        end else begin
                            access_request <= 1'b1;
                            state          <= WAIT_ACK;
                        end
                    end
                end
                // The synchronized core reset lags the core, so a request in
                // flight always waits for the core's answer. One that the
                // core finds pending when it leaves reset is refused there.
                WAIT_ACK: begin
                    if (acknowledge_sync) begin
                        access_request <= 1'b0;
                        ready          <= 1'b1;
                        error          <= access_error;
                        state          <= RELEASE;
                    end
                end
                default: begin
                    if (settled && !acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // --------------------------------------------------------------------
    // Access and response registers
    // --------------------------------------------------------------------
    always_ff @(posedge pclk) begin
        if (start) begin
            access_write      <= apb_pwrite;
            access_address    <= apb_paddr;
            access_write_data <= apb_pwdata;
        end
    end

    always_ff @(posedge pclk) begin
        if (state == WAIT_ACK && acknowledge_sync) begin
            apb_prdata <= access_read_data;
        end
    end

    assign apb_pready  = ready & ~rst;
    assign apb_pslverr = error;

endmodule
