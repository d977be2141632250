// =============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// =============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CORE   = 16;
  localparam int CHECK  = 256;
  localparam int DEPTH  = 4096;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The two clocks are unrelated, so pclk runs at an odd ratio and phase.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial forever #500 clk = ~clk;

  initial begin
    #1730;
    forever #1300 pclk = ~pclk;
  end

  // ===========================================================================
  // Netlist under test
  // ===========================================================================

  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire  [191:0] trk_out_tdata;
  wire  [31:0]  apb_prdata;
  wire          trk_in_tready;
  wire          hit_tready;
  wire          trk_out_tuser;
  wire          trk_out_tlast;
  wire          trk_out_tvalid;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en        = 1'b0;
  logic         rst_n          = 1'b1;
  logic [255:0] trk_in_tdata   = '0;
  logic         trk_in_tuser   = 1'b0;
  logic         trk_in_tlast   = 1'b0;
  logic         trk_in_tvalid  = 1'b0;
  logic [63:0]  hit_tdata      = '0;
  logic [7:0]   hit_tkeep      = '0;
  logic [1:0]   hit_tdest      = '0;
  logic [10:0]  hit_tuser      = '0;
  logic         hit_tlast      = 1'b0;
  logic         hit_tvalid     = 1'b0;
  logic         trk_out_tready = 1'b0;
  logic         presetn        = 1'b1;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [11:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;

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
  // Shift mode
  // ===========================================================================

  // The shift mode holds scan_en alone, so every other input, both resets
  // included, takes a random value after each falling edge of its clock.
  // Any capture, reset or gated clock in the shift then spoils the pattern.
  initial #100 scan_en = 1'b1;

  always @(negedge clk) begin
    rst_n          = 1'($urandom);
    for (int word = 0; word < 8; word++) trk_in_tdata[32*word +: 32] = $urandom;
    trk_in_tuser   = 1'($urandom);
    trk_in_tlast   = 1'($urandom);
    trk_in_tvalid  = 1'($urandom);
    hit_tdata      = {$urandom, $urandom};
    hit_tkeep      = 8'($urandom);
    hit_tdest      = 2'($urandom);
    hit_tuser      = 11'($urandom);
    hit_tlast      = 1'($urandom);
    hit_tvalid     = 1'($urandom);
    trk_out_tready = 1'($urandom);
  end

  always @(negedge pclk) begin
    presetn     = 1'($urandom);
    apb_psel    = 1'($urandom);
    apb_penable = 1'($urandom);
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
  end

  // ===========================================================================
  // Chain table
  // ===========================================================================

  // Each chain is loaded and then unloaded whole, and at least CHECK bits
  // are compared on a short chain.
  int length [CHAINS];
  int unload [CHAINS];
  bit invert [CHAINS];
  int core_edges;
  int apb_edges;

  initial begin
    int flops;
    int parity;
    core_edges = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), parity) ||
          flops < 1 || 2 * flops > DEPTH || flops + CHECK > DEPTH) begin
        $display("SCAN-SHIFT FAIL: no usable +length%0d and +invert%0d", k, k);
        $finish;
      end
      length[k] = flops;
      unload[k] = flops > CHECK ? flops : CHECK;
      invert[k] = parity[0];
      if (k < CORE && length[k] + unload[k] > core_edges) core_edges = length[k] + unload[k];
    end
    apb_edges = length[CHAINS - 1] + unload[CHAINS - 1];
  end

  // ===========================================================================
  // Pattern and record
  // ===========================================================================

  // Bit n of a chain is driven ahead of rising edge n, and scan_out is read
  // on the falling edge after it.
  logic [DEPTH-1:0] driven [CHAINS];
  logic [DEPTH-1:0] seen   [CHAINS];
  logic [15:0]      lfsr   [CHAINS];
  int               core_count = 0;
  int               apb_count  = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hACE1 ^ 16'(k * 16'h1F35);
      for (int n = 0; n < DEPTH; n++) begin
        driven[k][n] = lfsr[k][0];
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
      end
      seen[k] = 'x;
      scan_in[k] = driven[k][0];
    end
  end

  always @(negedge clk) begin
    if (core_count < core_edges) begin
      for (int k = 0; k < CORE; k++) begin
        seen[k][core_count] = scan_out[k];
        scan_in[k] = driven[k][core_count + 1];
      end
      core_count = core_count + 1;
    end
  end

  always @(negedge pclk) begin
    if (apb_count < apb_edges) begin
      seen[CHAINS - 1][apb_count] = scan_out[CHAINS - 1];
      scan_in[CHAINS - 1] = driven[CHAINS - 1][apb_count + 1];
      apb_count = apb_count + 1;
    end
  end

  // ===========================================================================
  // Check
  // ===========================================================================

  // After edge n the output holds the bit driven before edge n - length + 1,
  // inverted once for each flop and inverter on the way.
  function automatic int mismatches(input int k, input int lag);
    int count = 0;
    for (int m = lag - 1; m < lag - 1 + unload[k]; m++)
      if (seen[k][m] !== (driven[k][m + 1 - lag] ^ invert[k])) count++;
    return count;
  endfunction

  initial begin
    int failed;
    int errors;
    int found;
    failed = 0;
    #1;
    wait (core_count >= core_edges && apb_count >= apb_edges);
    for (int k = 0; k < CHAINS; k++) begin
      errors = mismatches(k, length[k]);
      if (errors == 0) begin
        $display("chain %2d: %0d bits out after %0d edges", k, unload[k], length[k]);
      end else begin
        found = 0;
        for (int lag = 1; lag <= (k < CORE ? core_edges : apb_edges) - unload[k] && found == 0; lag++)
          if (mismatches(k, lag) == 0) found = lag;
        failed++;
        if (found != 0)
          $display("chain %2d: %0d of %0d bits wrong after %0d edges, pattern seen after %0d",
                   k, errors, unload[k], length[k], found);
        else
          $display("chain %2d: %0d of %0d bits wrong after %0d edges, pattern never seen",
                   k, errors, unload[k], length[k]);
      end
    end
    if (failed == 0) $display("SCAN-SHIFT PASS");
    else $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
