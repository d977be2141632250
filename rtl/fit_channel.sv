// ============================================================================
// fit_channel.sv -- Address copy and term broadcast of one macro pair
// ============================================================================

module fit_channel (
    input  logic        clk,

    input  logic        address_load,
    input  logic        address_step,
    input  logic [10:0] load_address,
    output logic [10:0] address,

    input  logic [12:0] term_in,
    input  logic        first_in,
    input  logic        last_in,
    output logic [12:0] term,
    output logic        term_first,
    output logic        term_last
);

    // One instance stands at each macro pair, so these registers must not
    // be merged with their copies in the other channels.
    (* keep *) logic [10:0] address_copy;
    (* keep *) logic [12:0] term_copy;
    (* keep *) logic        first_copy;
    (* keep *) logic        last_copy;

    // ------------------------------------------------------------------------
    // Macro pair address
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (address_load)
            address_copy <= load_address;
        else if (address_step)
            address_copy <= address_copy + 11'd1;
    end

    assign address = address_copy;

    // ------------------------------------------------------------------------
    // Term broadcast
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        term_copy  <= term_in;
        first_copy <= first_in;
        last_copy  <= last_in;
    end

    assign term       = term_copy;
    assign term_first = first_copy;
    assign term_last  = last_copy;

endmodule
