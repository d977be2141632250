// ============================================================================
// ICGx1_ASAP7_75t_L.v -- Behavioural model of the integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg      request;
    reg      request_before;
    realtime request_time;
    reg      enable_latch;
    reg      clock_before;
    reg      gated;

    initial request_time = -1.0;

    // An enable that changes in the time step of a rising edge is kept from
    // that edge, as the cell's hold time would keep it. A plain zero-delay
    // latch takes or misses such a change depending on event order.
    always @(CLK or ENA or SE) begin
        if ((ENA | SE) !== request) begin
            if ($realtime != request_time) begin
                request_before = request;
                request_time   = $realtime;
            end
            request = ENA | SE;
        end

        if (CLK === 1'b0)
            enable_latch = request;
        else if (CLK === 1'b1 && clock_before !== 1'b1)
            enable_latch = (request_time == $realtime) ? request_before : request;

        // Output set once the latch has settled, so no zero-width pulse
        clock_before = CLK;
        gated        = CLK & enable_latch;
    end

    assign GCLK = gated;

endmodule
