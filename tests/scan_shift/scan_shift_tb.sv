// =============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// =============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CHECK  = 256;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #520 clk = ~clk;

  initial begin
    #3700;
    forever #5000 pclk = ~pclk;
  end

  // ===========================================================================
  // Netlist under test
  // ===========================================================================

  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic [191:0] trk_out_tdata;
  logic [31:0]  apb_prdata;
  logic         trk_in_tready;
  logic         hit_tready;
  logic         trk_out_tuser;
  logic         trk_out_tlast;
  logic         trk_out_tvalid;
  logic         apb_pready;
  logic         apb_pslverr;

  // scan_en is tied high rather than driven, so that the compiler can drop
  // the capture logic behind every flop.
  muskrat_tf dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .trk_in_tdata   (256'd0),
    .trk_in_tuser   (1'b0),
    .trk_in_tlast   (1'b0),
    .trk_in_tvalid  (1'b0),
    .trk_in_tready  (trk_in_tready),
    .hit_tdata      (64'd0),
    .hit_tkeep      (8'd0),
    .hit_tdest      (2'd0),
    .hit_tuser      (11'd0),
    .hit_tlast      (1'b0),
    .hit_tvalid     (1'b0),
    .hit_tready     (hit_tready),
    .trk_out_tdata  (trk_out_tdata),
    .trk_out_tuser  (trk_out_tuser),
    .trk_out_tlast  (trk_out_tlast),
    .trk_out_tvalid (trk_out_tvalid),
    .trk_out_tready (1'b0),
    .pclk           (pclk),
    .presetn        (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Chain table
  // ===========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  // +lengths=L0,L1,...,L16 and +inverts=P0P1...P16, one digit a chain
  initial begin
    string lengths;
    string inverts;
    int    k = 0;
    int    value = 0;
    longest = 0;
    if (!$value$plusargs("lengths=%s", lengths)) lengths = "";
    if (!$value$plusargs("inverts=%s", inverts)) inverts = "";
    for (int i = 0; i <= lengths.len(); i++) begin
      if (i == lengths.len() || lengths[i] == ",") begin
        if (k < CHAINS) length[k] = value;
        k++;
        value = 0;
      end else begin
        value = value * 10 + int'(lengths[i] - "0");
      end
    end
    if (k != CHAINS || inverts.len() != CHAINS) begin
      $display("SCAN-SHIFT FAIL: +lengths needs %0d values and +inverts %0d digits", CHAINS, CHAINS);
      $finish;
    end
    for (k = 0; k < CHAINS; k++) begin
      invert[k] = inverts[k] == "1";
      if (length[k] > longest) longest = length[k];
    end
  end

  // ===========================================================================
  // Pattern and record
  // ===========================================================================

  // A bit is driven on each chain before every rising edge of its clock, and
  // the output is recorded before the next bit is driven.
  bit          driven [CHAINS][$];
  bit          seen   [CHAINS][$];
  logic [15:0] lfsr   [CHAINS];

  function automatic logic [15:0] advance(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic shift(input int k);
    seen[k].push_back(scan_out[k]);
    lfsr[k] = advance(lfsr[k]);
    scan_in[k] = lfsr[k][0];
    driven[k].push_back(lfsr[k][0]);
  endtask

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hACE1 ^ 16'(k * 16'h1F35);
      scan_in[k] = lfsr[k][0];
      driven[k].push_back(lfsr[k][0]);
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < CHAINS - 1; k++) shift(k);
  end

  always @(negedge pclk) shift(CHAINS - 1);

  // ===========================================================================
  // Check
  // ===========================================================================

  // After edge n the output holds the bit driven before edge n - length + 1,
  // inverted once for each flop and inverter on the way.
  function automatic int mismatches(input int k, input int lag);
    int count = 0;
    for (int m = lag - 1; m < lag - 1 + CHECK; m++)
      if (seen[k][m] != (driven[k][m + 1 - lag] ^ invert[k])) count++;
    return count;
  endfunction

  initial begin
    int failed = 0;
    #1;
    while (seen[CHAINS - 1].size() < length[CHAINS - 1] + CHECK || seen[0].size() < longest + CHECK)
      @(negedge pclk);
    for (int k = 0; k < CHAINS; k++) begin
      int errors = mismatches(k, length[k]);
      if (errors == 0) begin
        $display("chain %2d: %0d bits out after %0d edges", k, CHECK, length[k]);
      end else begin
        int found = 0;
        for (int lag = 1; lag <= seen[k].size() - CHECK && found == 0; lag++)
          if (mismatches(k, lag) == 0) found = lag;
        failed++;
        if (found != 0)
          $display("chain %2d: %0d of %0d bits wrong after %0d edges, pattern seen after %0d",
                   k, errors, CHECK, length[k], found);
        else
          $display("chain %2d: %0d of %0d bits wrong after %0d edges, pattern never seen",
                   k, errors, CHECK, length[k]);
      end
    end
    if (failed == 0) $display("SCAN-SHIFT PASS");
    else $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
