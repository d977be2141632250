// =============================================================================
// four_state_tb.sv : control outputs known after each reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF  = 1.0395 / 2.0;
  localparam real PCLK_HALF = 5.0;
  localparam int  SETTLE    = 4;

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #3.7;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         rst_n;
  logic [255:0] trk_in_tdata;
  logic         trk_in_tuser;
  logic         trk_in_tlast;
  logic         trk_in_tvalid;
  logic         trk_in_tready;
  logic [63:0]  hit_tdata;
  logic [7:0]   hit_tkeep;
  logic [1:0]   hit_tdest;
  logic [10:0]  hit_tuser;
  logic         hit_tlast;
  logic         hit_tvalid;
  logic         hit_tready;
  logic [191:0] trk_out_tdata;
  logic         trk_out_tuser;
  logic         trk_out_tlast;
  logic         trk_out_tvalid;
  logic         trk_out_tready;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  muskrat_tf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trk_in_tdata   (trk_in_tdata),
    .trk_in_tuser   (trk_in_tuser),
    .trk_in_tlast   (trk_in_tlast),
    .trk_in_tvalid  (trk_in_tvalid),
    .trk_in_tready  (trk_in_tready),
    .hit_tdata      (hit_tdata),
    .hit_tkeep      (hit_tkeep),
    .hit_tdest      (hit_tdest),
    .hit_tuser      (hit_tuser),
    .hit_tlast      (hit_tlast),
    .hit_tvalid     (hit_tvalid),
    .hit_tready     (hit_tready),
    .trk_out_tdata  (trk_out_tdata),
    .trk_out_tuser  (trk_out_tuser),
    .trk_out_tlast  (trk_out_tlast),
    .trk_out_tvalid (trk_out_tvalid),
    .trk_out_tready (trk_out_tready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FOUR-STATE ERROR [%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #200000;
    fail("watchdog expired");
    finish_run();
  end

  // ===========================================================================
  // Known-value monitors
  // ===========================================================================

  // Each side is judged from SETTLE cycles after its reset is released, and
  // from then on without a break, through later resets of either side.
  bit core_armed = 0;
  bit apb_armed  = 0;

  always @(negedge clk) begin
    if (core_armed) begin
      if ($isunknown(trk_in_tready))  fail($sformatf("trk_in_tready is %b", trk_in_tready));
      if ($isunknown(hit_tready))     fail($sformatf("hit_tready is %b", hit_tready));
      if ($isunknown(trk_out_tvalid)) fail($sformatf("trk_out_tvalid is %b", trk_out_tvalid));
      if ($isunknown(trk_out_tlast))  fail($sformatf("trk_out_tlast is %b", trk_out_tlast));
      if ($isunknown(trk_out_tuser))  fail($sformatf("trk_out_tuser is %b", trk_out_tuser));
      if ($isunknown(scan_out))       fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      if ($isunknown(apb_pready))  fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
    end
  end

  // ===========================================================================
  // Output beat held under backpressure
  // ===========================================================================

  int           beats = 0;
  logic [191:0] held_data;
  logic         held_user;
  logic         held_last;
  bit           holding = 0;

  always @(posedge clk) begin
    if (core_armed && trk_out_tvalid === 1'b1) begin
      if (holding && {trk_out_tdata, trk_out_tuser, trk_out_tlast} !== {held_data, held_user, held_last})
        fail("output beat changed while it waited");
      holding   <= (trk_out_tready !== 1'b1);
      held_data <= trk_out_tdata;
      held_user <= trk_out_tuser;
      held_last <= trk_out_tlast;
      if (trk_out_tready === 1'b1) beats <= beats + 1;
    end else begin
      holding <= 0;
    end
  end

  // ===========================================================================
  // Idle inputs
  // ===========================================================================

  // Payload is unknown whenever it is not qualified by a valid or select
  task automatic idle_tracks();
    trk_in_tvalid = 1'b0;
    trk_in_tdata  = 'x;
    trk_in_tuser  = 1'bx;
    trk_in_tlast  = 1'bx;
  endtask

  task automatic idle_hits();
    hit_tvalid = 1'b0;
    hit_tdata  = 'x;
    hit_tkeep  = 'x;
    hit_tdest  = 'x;
    hit_tuser  = 'x;
    hit_tlast  = 1'bx;
  endtask

  task automatic idle_apb();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #0.1;
      if (apb_pready === 1'b1 || waited >= 64) break;
      waited++;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to 0x%03h not answered", address));
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    idle_apb();
  endtask

  // A beat is set up at a falling edge and ready is read just after it, so
  // the beat moves at the next rising edge when ready is high.
  task automatic empty_track_event(input logic [4:0] tag);
    int waited = 0;
    @(negedge clk);
    trk_in_tdata  = {tag, 251'd0};
    trk_in_tlast  = 1'b1;
    trk_in_tuser  = 1'b1;
    trk_in_tvalid = 1'b1;
    #0.05;
    while (trk_in_tready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      #0.05;
      waited++;
    end
    if (trk_in_tready !== 1'b1) fail("empty track event not taken");
    @(negedge clk);
    idle_tracks();
  endtask

  task automatic empty_hit_event(input logic [4:0] tag);
    int waited = 0;
    @(negedge clk);
    hit_tdata  = '0;
    hit_tkeep  = 8'h00;
    hit_tuser  = {tag, 1'b1, 5'd0};
    hit_tdest  = 2'd0;
    hit_tlast  = 1'b1;
    hit_tvalid = 1'b1;
    #0.05;
    while (hit_tready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      #0.05;
      waited++;
    end
    if (hit_tready !== 1'b1) fail("empty hit event not taken");
    @(negedge clk);
    idle_hits();
  endtask

  bit ready_on = 0;

  always @(negedge clk) trk_out_tready <= ready_on;

  logic [31:0] read_data;
  logic        error;

  initial begin
    idle_tracks();
    idle_hits();
    idle_apb();
    trk_out_tready = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;
    rst_n          = 1'b0;
    presetn        = 1'b0;

    // Both resets, with every register and memory unknown
    pclk_cycles(6);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        clk_cycles(SETTLE);
        core_armed = 1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
        pclk_cycles(SETTLE);
        apb_armed = 1;
      end
    join
    $display("FOUR-STATE both resets released, outputs checked from here");

    // One empty event through the pipeline, held at the output
    apb(1'b1, REG_CTRL, 32'h1, read_data, error);
    if (error !== 1'b0) fail("CTRL write answered with an error");
    empty_track_event(5'd0);
    empty_hit_event(5'd0);
    empty_track_event(5'd1);
    empty_hit_event(5'd1);
    fork
      begin : wait_beat
        while (trk_out_tvalid !== 1'b1) @(negedge clk);
      end
      begin
        clk_cycles(2000);
        disable wait_beat;
      end
    join_any
    disable fork;
    if (trk_out_tvalid !== 1'b1) fail("no output beat for the empty event");
    clk_cycles(40);
    if (trk_out_tuser !== 1'b1 || trk_out_tlast !== 1'b1 || trk_out_tdata[119:115] !== 5'd1)
      fail($sformatf("held beat has tuser %b tlast %b tag %0d", trk_out_tuser, trk_out_tlast,
                     trk_out_tdata[119:115]));
    ready_on = 1;
    clk_cycles(20);
    if (beats != 1) fail($sformatf("%0d output beats for one empty event", beats));
    $display("FOUR-STATE empty event passed, %0d beat", beats);

    // Core reset alone, with an access once the APB side has seen it
    @(negedge clk);
    rst_n = 1'b0;
    pclk_cycles(5);
    apb(1'b0, REG_STATUS, 32'h0, read_data, error);
    if (error !== 1'b1) fail("access during core reset answered without an error");
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(SETTLE + 40);
    $display("FOUR-STATE core reset alone passed");

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    pclk_cycles(6);
    presetn = 1'b1;
    pclk_cycles(SETTLE);
    apb(1'b0, REG_STATUS, 32'h0, read_data, error);
    if (error !== 1'b0 || read_data !== 32'h1)
      fail($sformatf("STATUS after APB reset reads 0x%08h, error %b", read_data, error));
    pclk_cycles(SETTLE);
    $display("FOUR-STATE APB reset alone passed");

    finish_run();
  end

endmodule
