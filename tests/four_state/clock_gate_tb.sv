// =============================================================================
// clock_gate_tb.sv : clock gate model with enables changing at the edge
// =============================================================================

`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  clock_gate dut (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int errors = 0;
  int pulses = 0;

  task automatic fail(input string message);
    errors++;
    $display("CLOCK-GATE ERROR [%0.3f ns] %s", $realtime, message);
  endtask

  always @(posedge gated_clk) begin
    pulses++;
    if (clk !== 1'b1) fail("gated clock rises while the clock is low");
  end

  always @(negedge gated_clk) begin
    if (clk !== 1'b0) fail("gated clock falls while the clock is high");
  end

  // ===========================================================================
  // Clock cycles
  // ===========================================================================

  // One cycle of 10 ns with the rising edge at its middle. The enable is set
  // to its new value in the time step of the rising edge, in the order given.
  // The latch is unknown until its first low phase, so the first cycle is
  // not counted.
  localparam int NONE   = 0;
  localparam int BEFORE = 1;
  localparam int AFTER  = 2;
  localparam int LOW    = 3;
  localparam int HIGH   = 4;

  task automatic cycle(input string name, input int order, input logic value, input int expected);
    int counted;
    counted = pulses;
    #2;
    if (order == LOW) enable = value;
    #3;
    if (order == BEFORE) begin
      enable = value;
      #0;
      #0;
    end
    clk = 1'b1;
    if (order == AFTER) begin
      #0;
      #0;
      enable = value;
    end
    #2;
    if (order == HIGH) enable = value;
    #3;
    clk = 1'b0;
    #0;
    if (expected >= 0 && pulses - counted != expected)
      fail($sformatf("%s: %0d gated edges, expected %0d", name, pulses - counted, expected));
  endtask

  initial begin
    cycle("start", LOW, 1'b0, -1);
    cycle("idle", NONE, 1'b0, 0);
    cycle("enable set in the low phase", LOW, 1'b1, 1);
    cycle("enable held", NONE, 1'b1, 1);
    cycle("enable cleared before the edge", BEFORE, 1'b0, 1);
    cycle("enable cleared, next edge", NONE, 1'b0, 0);
    cycle("enable set before the edge", BEFORE, 1'b1, 0);
    cycle("enable set, next edge", NONE, 1'b1, 1);
    cycle("enable cleared after the edge", AFTER, 1'b0, 1);
    cycle("enable cleared, next edge", NONE, 1'b0, 0);
    cycle("enable set after the edge", AFTER, 1'b1, 0);
    cycle("enable set, next edge", NONE, 1'b1, 1);
    cycle("enable cleared in the high phase", HIGH, 1'b0, 1);
    cycle("enable cleared, next edge", NONE, 1'b0, 0);
    cycle("enable set in the high phase", HIGH, 1'b1, 0);
    cycle("enable set, next edge", NONE, 1'b1, 1);
    enable = 1'b0;
    test_enable = 1'b1;
    cycle("test enable", NONE, 1'b0, 1);
    test_enable = 1'b0;
    cycle("test enable cleared", NONE, 1'b0, 0);

    if (errors == 0) $display("CLOCK-GATE PASS");
    else $display("CLOCK-GATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
