// =============================================================================
// muskrat_tf_tb.sv : Muskrat-TF self-checking testbench
// =============================================================================

`timescale 1ns/1ps

module muskrat_tf_tb;

  // ===========================================================================
  // Script codes, shared with tests/cases/gen_cases.py
  // ===========================================================================

  localparam int OP_END       = 'h0;
  localparam int OP_WRITE     = 'h1;
  localparam int OP_READ      = 'h2;
  localparam int OP_WRITE_ERR = 'h3;
  localparam int OP_READ_ERR  = 'h4;
  localparam int OP_CONST_W   = 'h5;
  localparam int OP_CONST_R   = 'h6;
  localparam int OP_WAIT_IDLE = 'h7;
  localparam int OP_SEGMENT   = 'h8;
  localparam int OP_SEG_START = 'h9;
  localparam int OP_SEG_WAIT  = 'hA;
  localparam int OP_HOOK      = 'hB;
  localparam int OP_PARAM     = 'hC;

  localparam int HOOK_CORE_RESET   = 1;
  localparam int HOOK_APB_RESET    = 2;
  localparam int HOOK_STOP         = 3;
  localparam int HOOK_BACKPRESSURE = 4;
  localparam int HOOK_READY_ON     = 5;
  localparam int HOOK_WORKLOAD     = 6;
  localparam int HOOK_BLOCK_RATE   = 7;
  localparam int HOOK_LATENCY      = 8;
  localparam int HOOK_READY_HOLD   = 9;

  localparam logic [11:0] REG_CTRL    = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_WINDOW0 = 12'h008;
  localparam logic [11:0] REG_WINDOW1 = 12'h00C;
  localparam logic [11:0] REG_ADDR    = 12'h01C;
  localparam logic [11:0] REG_DATA_LO = 12'h020;
  localparam logic [11:0] REG_DATA_HI = 12'h024;
  localparam logic [11:0] REG_TRACKS  = 12'h044;

  localparam int TRACK_LINES    = 4096;
  localparam int HIT_LINES      = 8192;
  localparam int EXPECTED_LINES = 4096;
  localparam int OP_LINES       = 4096;
  localparam int TRACE_LINES    = 4096;
  localparam int STALL_CYCLES   = 40000;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns;
  logic clk;
  logic pclk;
  longint cycle;
  longint pcycle;

  initial begin
    period_ns = 1.0395;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock with its own phase
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  initial pcycle = 0;
  always @(posedge pclk) pcycle <= pcycle + 1;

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
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name;
  int    errors;
  bit    record;

  task automatic fail(input string message);
    errors++;
    if (errors <= 100) $display("BENCH FAIL [%0t ns, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ===========================================================================
  // Stimulus files
  // ===========================================================================

  logic [287:0] track_mem    [TRACK_LINES];
  logic [119:0] hit_mem      [HIT_LINES];
  logic [207:0] expected_mem [EXPECTED_LINES];
  logic [63:0]  op_mem       [OP_LINES];
  logic [231:0] trace_mem    [TRACE_LINES];
  int           trace_count;
  bit           trace_present;

  function automatic int track_segment(input int index);
    return int'(track_mem[index][287:280]);
  endfunction

  function automatic int hit_segment(input int index);
    return int'(hit_mem[index][119:112]);
  endfunction

  function automatic int expected_segment(input int index);
    return int'(expected_mem[index][199:192]);
  endfunction

  function automatic int first_track(input int segment);
    for (int i = 0; i < TRACK_LINES; i++)
      if (track_segment(i) >= segment) return i;
    return TRACK_LINES - 1;
  endfunction

  function automatic int first_hit(input int segment);
    for (int i = 0; i < HIT_LINES; i++)
      if (hit_segment(i) >= segment) return i;
    return HIT_LINES - 1;
  endfunction

  function automatic int first_expected(input int segment);
    for (int i = 0; i < EXPECTED_LINES; i++)
      if (expected_segment(i) >= segment) return i;
    return EXPECTED_LINES - 1;
  endfunction

  task automatic load_files();
    string base;
    int    handle;
    base = {"tests/cases/", test_name};
    for (int i = 0; i < TRACK_LINES; i++) track_mem[i] = '1;
    for (int i = 0; i < HIT_LINES; i++) hit_mem[i] = '1;
    for (int i = 0; i < EXPECTED_LINES; i++) expected_mem[i] = '1;
    for (int i = 0; i < OP_LINES; i++) op_mem[i] = '0;
    for (int i = 0; i < TRACE_LINES; i++) trace_mem[i] = '1;
    handle = $fopen({base, "_ops.hex"}, "r");
    if (handle == 0) begin
      fail({"missing stimulus file ", base, "_ops.hex"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({base, "_trk.hex"}, track_mem);
    $readmemh({base, "_hit.hex"}, hit_mem);
    $readmemh({base, "_exp.hex"}, expected_mem);
    $readmemh({base, "_ops.hex"}, op_mem);
    trace_present = 0;
    trace_count = 0;
    if (test_name == "workload") begin
      handle = $fopen("tests/cases/workload_trace.hex", "r");
      if (handle != 0) begin
        $fclose(handle);
        $readmemh("tests/cases/workload_trace.hex", trace_mem);
        trace_present = 1;
        while (trace_count < TRACE_LINES && trace_mem[trace_count] !== '1) trace_count++;
      end
    end
  endtask

  // ===========================================================================
  // Pseudo-random source, independent of the simulator's seed
  // ===========================================================================

  logic [31:0] lfsr;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // ===========================================================================
  // Track and hit drivers
  // ===========================================================================

  int track_index;
  int hit_index;
  bit track_busy;
  bit hit_busy;
  bit abort_streams;
  int track_hold;
  int hit_hold;
  bit track_waiting;
  bit hit_waiting;
  longint track_start_cycle;

  task automatic drive_tracks(input int segment);
    track_busy = 1;
    while (track_segment(track_index) == segment && !abort_streams) begin
      logic [287:0] line;
      line = track_mem[track_index];
      repeat (int'(line[279:272])) @(negedge clk);
      while (track_index == track_hold && !abort_streams) begin
        track_waiting = 1;
        @(negedge clk);
      end
      track_waiting = 0;
      // A segment can start while clk is high, and a beat set up then would
      // be withdrawn at the falling edge before any rising edge samples it.
      if (clk) @(negedge clk);
      trk_in_tdata  = line[255:0];
      trk_in_tlast  = line[264];
      trk_in_tuser  = line[265];
      trk_in_tvalid = 1'b1;
      #0.05;
      while (!trk_in_tready && !abort_streams) begin
        @(negedge clk);
        #0.05;
      end
      @(negedge clk);
      if (!abort_streams) track_index++;
      trk_in_tvalid = 1'b0;
    end
    trk_in_tvalid = 1'b0;
    track_busy = 0;
  endtask

  task automatic drive_hits(input int segment);
    hit_busy = 1;
    while (hit_segment(hit_index) == segment && !abort_streams) begin
      logic [119:0] line;
      line = hit_mem[hit_index];
      repeat (int'(line[111:104])) @(negedge clk);
      while (hit_index == hit_hold && !abort_streams) begin
        hit_waiting = 1;
        @(negedge clk);
      end
      hit_waiting = 0;
      if (clk) @(negedge clk);
      hit_tdata  = line[63:0];
      hit_tkeep  = line[71:64];
      hit_tuser  = line[82:72];
      hit_tdest  = line[89:88];
      hit_tlast  = line[96];
      hit_tvalid = 1'b1;
      #0.05;
      while (!hit_tready && !abort_streams) begin
        @(negedge clk);
        #0.05;
      end
      @(negedge clk);
      if (!abort_streams) hit_index++;
      hit_tvalid = 1'b0;
    end
    hit_tvalid = 1'b0;
    hit_busy = 0;
  endtask

  task automatic start_segment(input int segment);
    track_index = first_track(segment);
    hit_index = first_hit(segment);
    track_start_cycle = cycle;
    fork
      drive_tracks(segment);
      drive_hits(segment);
    join_none
    #0;
  endtask

  // ===========================================================================
  // Output checker
  // ===========================================================================

  int           expected_index;
  logic [191:0] received_words [$];
  bit           received_user  [$];
  int           events_checked;
  longint       last_output_cycle;
  longint       event_end_cycle [$];
  int           event_results [$];
  int           measured_segment;
  int           trace_index;
  int           trace_errors;
  bit           ready_random;
  int           stall_left;
  bit           out_waiting;
  logic [193:0] out_held;
  bit           force_ready_low;
  bit           monitor_enable;
  bit           core_open;
  longint       reset_fall_cycle;
  longint       reset_rise_cycle;
  longint       preset_fall_cycle;
  longint       preset_rise_cycle;

  task automatic check_event();
    logic [207:0] header;
    int           count;
    logic [4:0]   tag;
    bit           used [];
    header = expected_mem[expected_index];
    if (header[207:200] != 8'd1) begin
      fail($sformatf("output event with %0d beats where none is expected (line %0d)",
                     received_words.size(), expected_index));
      received_words.delete();
      received_user.delete();
      return;
    end
    count = int'(header[31:16]);
    tag = header[4:0];
    if (count == 0) begin
      if (received_words.size() != 1 || !received_user[0] || received_words[0] != (192'(tag) << 115))
        fail($sformatf("event tag %0d: expected one empty event beat, got %0d beats, first %h user %0d",
                       tag, received_words.size(), received_words[0], received_user[0]));
    end else begin
      used = new[count];
      if (received_words.size() != count)
        fail($sformatf("event tag %0d: expected %0d results, got %0d", tag, count, received_words.size()));
      foreach (received_words[i]) begin
        bit found;
        found = 0;
        if (received_user[i]) fail($sformatf("event tag %0d: empty event beat among results", tag));
        for (int j = 0; j < count; j++) begin
          if (!used[j] && expected_mem[expected_index + 1 + j][191:0] == received_words[i]) begin
            used[j] = 1;
            found = 1;
            break;
          end
        end
        if (!found) fail($sformatf("event tag %0d: unexpected result %h", tag, received_words[i]));
      end
      for (int j = 0; j < count; j++)
        if (!used[j]) fail($sformatf("event tag %0d: missing result %h", tag,
                                     expected_mem[expected_index + 1 + j][191:0]));
    end
    if (expected_segment(expected_index) == measured_segment) begin
      event_end_cycle.push_back(cycle + 1);
      event_results.push_back(count);
    end
    expected_index += 1 + count;
    events_checked++;
    received_words.delete();
    received_user.delete();
  endtask

  // output ready: always high, or random with long stalls
  always @(negedge clk) begin
    if (force_ready_low) trk_out_tready <= 1'b0;
    else if (!ready_random) trk_out_tready <= 1'b1;
    else begin
      lfsr = next_random(lfsr);
      if (stall_left > 0) begin
        stall_left--;
        trk_out_tready <= 1'b0;
      end else if (lfsr[7:0] < 8'd3) begin
        stall_left = 20 + int'(lfsr[12:8]);
        trk_out_tready <= 1'b0;
      end else trk_out_tready <= lfsr[16];
    end
  end

  // output monitor: a beat moves at the next rising edge when both are high now
  always @(negedge clk) begin
    #0.1;
    core_open = rst_n ? (cycle > reset_rise_cycle + 1) : (cycle < reset_fall_cycle + 3);
    if (monitor_enable && core_open) begin
      // an asynchronous reset assertion may withdraw a waiting beat
      if (out_waiting && rst_n && (!trk_out_tvalid || {trk_out_tuser, trk_out_tlast, trk_out_tdata} != out_held))
        fail("output beat changed or withdrawn while waiting for ready");
      out_waiting = trk_out_tvalid && !trk_out_tready;
      out_held = {trk_out_tuser, trk_out_tlast, trk_out_tdata};
      if (trk_out_tvalid && trk_out_tready) begin
        if ($isunknown({trk_out_tuser, trk_out_tlast, trk_out_tdata})) fail("unknown bits in an output beat");
        received_words.push_back(trk_out_tdata);
        received_user.push_back(trk_out_tuser);
        last_output_cycle = cycle + 1;
        if (expected_segment(expected_index) == measured_segment) trace_beat(cycle + 1 - track_start_cycle);
        if (trk_out_tuser && !trk_out_tlast) fail("empty event beat without tlast");
        if (trk_out_tlast && expected_segment(expected_index) == latency_segment) check_latency();
        if (trk_out_tlast) check_event();
      end
    end else out_waiting = 0;
  end

  task automatic trace_beat(input longint relative);
    logic [231:0] entry;
    entry = {32'(relative), 6'd0, trk_out_tuser, trk_out_tlast, trk_out_tdata};
    if (record) $display("TRACE %0d %050h", relative, entry[199:0]);
    if (trace_present) begin
      if (trace_index >= trace_count || trace_mem[trace_index] != entry) begin
        trace_errors++;
        if (trace_errors <= 5)
          fail($sformatf("trace entry %0d: got cycle %0d beat %h, recorded %h", trace_index, relative,
                         entry[199:0], trace_mem[trace_index]));
      end
      trace_index++;
    end
  endtask

  // ===========================================================================
  // Ports closed while their logic is in reset
  // ===========================================================================

  always @(negedge rst_n) reset_fall_cycle = cycle;
  always @(posedge rst_n) reset_rise_cycle = cycle;
  always @(negedge presetn) preset_fall_cycle = pcycle;
  always @(posedge presetn) preset_rise_cycle = pcycle;

  // three rising edges after rst_n falls the ports are closed, until three after it rises
  always @(negedge clk) begin
    #0.1;
    if ((!rst_n && cycle >= reset_fall_cycle + 3) || (rst_n && cycle <= reset_rise_cycle + 1)) begin
      if (trk_in_tready !== 1'b0) fail("trk_in_tready not low while the core is in reset");
      if (hit_tready !== 1'b0) fail("hit_tready not low while the core is in reset");
      if (trk_out_tvalid !== 1'b0) fail("trk_out_tvalid not low while the core is in reset");
    end
  end

  always @(negedge pclk) begin
    #0.1;
    if ((!presetn && pcycle >= preset_fall_cycle + 2) || (presetn && pcycle <= preset_rise_cycle))
      if (apb_pready !== 1'b0) fail("apb_pready not low while the APB side is in reset");
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit aborted,
                     input bit immediate = 0);
    int waited;
    aborted = 0;
    error = 0;
    read_data = '0;
    if (!immediate) @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'd0;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #0.1;
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completes", address));
        finish_run();
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb(1, address, data, read_data, error, aborted);
    if (aborted) fail($sformatf("APB write to %h aborted", address));
    else if (error != expect_error)
      fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb(0, address, 0, data, error, aborted);
    if (aborted) fail($sformatf("APB read of %h aborted", address));
    else if (error != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      apb_read(REG_STATUS, status);
      if (status[0]) return;
    end
    fail("STATUS.IDLE never set");
    finish_run();
  endtask

  // ===========================================================================
  // Segments
  // ===========================================================================

  function automatic bit segment_done(input int segment);
    return !track_busy && !hit_busy && expected_segment(expected_index) != segment
           && received_words.size() == 0;
  endfunction

  task automatic wait_segment(input int segment);
    longint last_progress;
    int     last_events;
    int     last_tracks;
    int     last_hits;
    last_progress = cycle;
    last_events = -1;
    while (!segment_done(segment)) begin
      @(negedge clk);
      if (events_checked != last_events || track_index != last_tracks || hit_index != last_hits) begin
        last_events = events_checked;
        last_tracks = track_index;
        last_hits = hit_index;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("segment %0d stalls: track beat %0d, hit beat %0d, expected line %0d, %0d beats held",
                       segment, track_index, hit_index, expected_index, received_words.size()));
        finish_run();
      end
    end
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================

  task automatic report_workload();
    int     results;
    real    per_track;
    if (event_end_cycle.size() < 4) begin
      fail("workload: too few events to measure");
      return;
    end
    results = 0;
    for (int i = 2; i < event_end_cycle.size(); i++) results += event_results[i];
    per_track = real'(event_end_cycle[event_end_cycle.size() - 1] - event_end_cycle[1]) / real'(results);
    $display("FIGURE cycles_per_track %0.2f", per_track);
    $display("FIGURE cycles %0d", last_output_cycle - track_start_cycle);
    if (trace_present) begin
      if (trace_index != trace_count)
        fail($sformatf("trace: %0d beats seen, %0d recorded", trace_index, trace_count));
      if (trace_errors == 0 && trace_index == trace_count)
        $display("workload trace matches %0d recorded beats", trace_count);
    end else $display("note: tests/cases/workload_trace.hex absent, trace comparison skipped");
  endtask

  // Lone events of one class read as many words in each layer, so their last result must
  // leave at the same distance from their last track. A scan that reads another number of
  // words shows here, although the nearest hit and the result are the same.
  int     latency_segment;
  int     latency_class [$];
  int     latency_event;
  longint class_latency [int];
  longint last_track_cycle;

  always @(negedge clk) begin
    #0.1;
    if (trk_in_tvalid && trk_in_tready && trk_in_tlast) last_track_cycle = cycle + 1;
  end

  task automatic check_latency();
    longint latency;
    int     group;
    latency = cycle + 1 - last_track_cycle;
    if (latency_event >= latency_class.size()) begin
      fail($sformatf("latency: event %0d has no class", latency_event));
      return;
    end
    group = latency_class[latency_event];
    $display("latency: event %0d class %0d, %0d cycles", latency_event, group, latency);
    if (!class_latency.exists(group)) class_latency[group] = latency;
    else if (class_latency[group] != latency)
      fail($sformatf("latency: event %0d of class %0d takes %0d cycles, an earlier one %0d",
                     latency_event, group, latency, class_latency[group]));
    latency_event++;
  endtask

  // hit loading rate per event when one layer follows another; the first beats of an event may
  // wait in the input buffers for the half swap, so the rate is taken from the ninth beat on
  localparam int BLOCK_SKIP = 8;

  bit     block_measure;
  int     block_event_beats;
  longint block_first_cycle;
  real    block_worst;
  int     block_events;

  always @(negedge clk) begin
    #0.1;
    if (block_measure && hit_tvalid && hit_tready) begin
      if (block_event_beats == BLOCK_SKIP) block_first_cycle = cycle + 1;
      block_event_beats++;
      if (hit_tlast && block_event_beats > 4 * BLOCK_SKIP) begin
        real rate;
        rate = 17.0 * real'(block_event_beats - BLOCK_SKIP - 1) / real'(cycle + 1 - block_first_cycle);
        $display("hit event %0d: %0d words in %0d cycles after its first %0d, %0.2f words in 17 cycles",
                 block_events, block_event_beats - BLOCK_SKIP, cycle + 1 - block_first_cycle + 1, BLOCK_SKIP,
                 rate);
        if (block_events > 0 && rate < block_worst) block_worst = rate;
        block_events++;
      end
      if (hit_tlast) block_event_beats = 0;
    end
  end

  // ===========================================================================
  // Hooks
  // ===========================================================================

  longint parameters [$];
  bit     apb_loop_stop;
  bit     apb_loop_done;
  bit     apb_fork_done;

  task automatic hook_core_reset();
    int interrupted;
    int resumed;
    int first_event;
    bit in_reset_write;
    logic [31:0] data;
    bit error;
    bit aborted;
    interrupted = int'(parameters[0]);
    resumed = int'(parameters[1]);
    in_reset_write = parameters[2] != 0;
    first_event = events_checked;
    start_segment(interrupted);

    // stall the output once the first events are out, so every port is busy at the reset
    while (events_checked - first_event < 2) @(negedge clk);
    repeat (100) @(negedge clk);
    ready_random = 0;
    force_ready_low = 1;
    repeat (150) @(negedge clk);
    if (!trk_in_tvalid || !hit_tvalid || !trk_out_tvalid)
      $display("note: not every stream is active at the core reset (%0d %0d %0d)",
               trk_in_tvalid, hit_tvalid, trk_out_tvalid);

    // a write in flight as rst_n falls may end either way; one issued in reset must fail
    apb_fork_done = 0;
    fork
      begin
        if (!in_reset_write) begin
          apb(1, REG_WINDOW1, 32'h0AB, data, error, aborted);
          $display("write in flight at the core reset ends with pslverr %0d", error);
        end else begin
          while (rst_n) @(negedge pclk);
          repeat (5) @(negedge pclk);
          apb(1, REG_WINDOW0, 32'h0CD, data, error, aborted);
          if (!error) fail("write during the core reset did not end with pslverr");
          if (rst_n) fail("write during the core reset was not answered before the reset ended");
        end
        apb_fork_done = 1;
      end
    join_none
    #15;
    @(negedge clk);
    rst_n = 1'b0;
    force_ready_low = 0;
    repeat (400) @(negedge clk);

    // results in flight are lost; the sources restart with an empty event
    received_words.delete();
    received_user.delete();
    expected_index = first_expected(resumed);
    abort_streams = 1;
    @(negedge clk);
    rst_n = 1'b1;
    // The drivers of the interrupted segment resume at this same edge, so the
    // abort is held until they have ended. Otherwise one of them carries on
    // and moves the shared beat index along with the new driver.
    wait (!track_busy && !hit_busy);
    abort_streams = 0;
    start_segment(resumed);

    // an access in the first pclk cycle after the reset may be refused but never misapplied
    while (!apb_fork_done) @(negedge pclk);
    apb(0, REG_WINDOW0, 0, data, error, aborted);
    if (!error && data !== 32'hFFF) fail($sformatf("WINDOW0 reads %h just after the core reset", data));
    repeat (10) @(negedge pclk);
  endtask

  task automatic hook_apb_reset();
    int segment;
    int first_event;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    bit error;
    bit aborted;
    segment = int'(parameters[0]);
    address = 12'(parameters[1]);
    expected = 32'(parameters[2]);
    first_event = events_checked;
    start_segment(segment);
    apb_loop_stop = 0;
    apb_loop_done = 0;
    fork
      begin
        int count;
        count = 0;
        while (!apb_loop_stop) begin
          if (count % 2 == 0) apb(0, REG_TRACKS, 0, data, error, aborted);
          else apb(1, REG_ADDR, 32'(count), data, error, aborted);
          if (!aborted && error) fail("APB access during traffic ended with pslverr");
          count++;
        end
        apb_loop_done = 1;
      end
    join_none
    while (events_checked - first_event < 2) @(negedge clk);
    repeat (37) @(negedge clk);
    @(negedge pclk);
    #2.3;
    presetn = 1'b0;
    apb_loop_stop = 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    while (!apb_loop_done) @(negedge pclk);
    repeat (6) @(negedge pclk);

    // an access set up in the first pclk cycle after the release
    presetn = 1'b1;
    apb(0, address, 0, data, error, aborted, 1);
    if (aborted || error || data !== expected)
      fail($sformatf("first access after the APB reset: data %h error %0d, expected %h", data, error, expected));
    apb_write(REG_ADDR, 32'h0000_2A5A);
    apb_check(REG_ADDR, 32'h0000_2A5A);
  endtask

  // Parameters: segment, track and hit beats before the hold, track and hit
  // beats when both streams have stopped, events out, and optionally the
  // cycles to hold after RUN is cleared (20 without it). With that last
  // parameter STATUS is read throughout the hold.
  task automatic hook_stop();
    int segment;
    int track_base;
    int hit_base;
    int track_end;
    int hit_end;
    int stop_events;
    int first_event;
    longint hold_end;
    logic [31:0] status;
    segment = int'(parameters[0]);
    track_base = first_track(segment);
    hit_base = first_hit(segment);
    track_end = track_base + int'(parameters[3]);
    hit_end = hit_base + int'(parameters[4]);
    stop_events = int'(parameters[5]);
    track_hold = track_base + int'(parameters[1]);
    hit_hold = hit_base + int'(parameters[2]);
    first_event = events_checked;
    start_segment(segment);
    while (!(track_waiting && hit_waiting)) @(negedge clk);
    apb_write(REG_CTRL, 0);
    if (parameters.size() > 6) begin
      // IDLE stays clear while either stream has yet to take beats of the stop event
      hold_end = cycle + longint'(parameters[6]);
      while (cycle < hold_end) begin
        apb_read(REG_STATUS, status);
        if (status[0] && (track_index != track_end || hit_index != hit_end))
          fail($sformatf("RUN cleared: STATUS.IDLE set with %0d of %0d track and %0d of %0d hit beats taken",
                         track_index - track_base, parameters[3], hit_index - hit_base, parameters[4]));
      end
    end else begin
      repeat (20) @(negedge clk);
    end
    track_hold = -1;
    hit_hold = -1;
    wait_idle();
    if (track_index != track_end || hit_index != hit_end)
      fail($sformatf("RUN cleared: STATUS.IDLE set with %0d of %0d track and %0d of %0d hit beats taken",
                     track_index - track_base, parameters[3], hit_index - hit_base, parameters[4]));
    repeat (200) @(negedge clk);
    if (track_index != track_end)
      fail($sformatf("RUN cleared: track stream stopped after %0d beats, expected %0d",
                     track_index - track_base, parameters[3]));
    if (hit_index != hit_end)
      fail($sformatf("RUN cleared: hit stream stopped after %0d beats, expected %0d",
                     hit_index - hit_base, parameters[4]));
    if (events_checked - first_event != stop_events)
      fail($sformatf("RUN cleared: %0d events out before IDLE, expected %0d",
                     events_checked - first_event, stop_events));
    apb_write(REG_CTRL, 1);
  endtask

  task automatic run_hook(input int number);
    case (number)
      HOOK_CORE_RESET:   hook_core_reset();
      HOOK_APB_RESET:    hook_apb_reset();
      HOOK_STOP:         hook_stop();
      HOOK_BACKPRESSURE: ready_random = 1;
      HOOK_READY_ON: begin
        ready_random = 0;
        force_ready_low = 0;
      end
      HOOK_READY_HOLD:   force_ready_low = 1;
      HOOK_WORKLOAD:     measured_segment = int'(parameters[0]);
      HOOK_BLOCK_RATE:   block_measure = 1;
      HOOK_LATENCY: begin
        latency_segment = int'(parameters[0]);
        for (int i = 1; i < parameters.size(); i++) latency_class.push_back(int'(parameters[i]));
      end
      default:           fail($sformatf("unknown hook %0d", number));
    endcase
    parameters.delete();
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================

  task automatic run_script();
    logic [31:0] data;
    for (int pc = 0; pc < OP_LINES; pc++) begin
      logic [63:0] line;
      logic [11:0] address;
      logic [39:0] value;
      line = op_mem[pc];
      address = line[51:40];
      value = line[39:0];
      case (int'(line[63:56]))
        OP_END: return;
        OP_WRITE: apb_write(address, value[31:0]);
        OP_READ: apb_check(address, value[31:0]);
        OP_WRITE_ERR: apb_write(address, value[31:0], 1);
        OP_READ_ERR: apb_read(address, data, 1);
        OP_CONST_W: begin
          apb_write(REG_DATA_LO, value[31:0]);
          apb_write(REG_DATA_HI, {25'd0, value[38:32]});
        end
        OP_CONST_R: begin
          apb_check(REG_DATA_LO, value[31:0]);
          apb_check(REG_DATA_HI, {25'd0, value[38:32]});
        end
        OP_WAIT_IDLE: wait_idle();
        OP_SEGMENT: begin
          start_segment(int'(value));
          wait_segment(int'(value));
        end
        OP_SEG_START: start_segment(int'(value));
        OP_SEG_WAIT: wait_segment(int'(value));
        OP_HOOK: run_hook(int'(address));
        OP_PARAM: parameters.push_back(longint'(value));
        default: begin
          fail($sformatf("unknown script operation %h", line));
          return;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Main sequence and watchdog
  // ===========================================================================

  initial begin
    real limit_us;
    limit_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  initial begin
    errors = 0;
    events_checked = 0;
    expected_index = 0;
    measured_segment = -1;
    latency_segment = -1;
    latency_event = 0;
    last_track_cycle = 0;
    trace_index = 0;
    trace_errors = 0;
    ready_random = 0;
    force_ready_low = 0;
    stall_left = 0;
    out_waiting = 0;
    out_held = '0;
    monitor_enable = 0;
    lfsr = 32'h1234_5678;
    track_index = 0;
    hit_index = 0;
    track_busy = 0;
    hit_busy = 0;
    abort_streams = 0;
    track_hold = -1;
    hit_hold = -1;
    track_waiting = 0;
    hit_waiting = 0;
    track_start_cycle = 0;
    last_output_cycle = 0;
    block_measure = 0;
    block_event_beats = 0;
    block_first_cycle = 0;
    block_worst = 1000.0;
    block_events = 0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 64'd1 << 40;
    preset_fall_cycle = 0;
    preset_rise_cycle = 64'd1 << 40;
    core_open = 0;
    apb_loop_stop = 0;
    apb_loop_done = 0;
    apb_fork_done = 1;

    rst_n          = 1'b0;
    presetn        = 1'b0;
    trk_in_tdata   = '0;
    trk_in_tuser   = 1'b0;
    trk_in_tlast   = 1'b0;
    trk_in_tvalid  = 1'b0;
    hit_tdata      = '0;
    hit_tkeep      = '0;
    hit_tdest      = '0;
    hit_tuser      = '0;
    hit_tlast      = 1'b0;
    hit_tvalid     = 1'b0;
    trk_out_tready = 1'b1;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    record = $test$plusargs("record");
    load_files();

    // both resets held for several cycles of their clocks
    repeat (8) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    monitor_enable = 1;

    run_script();

    if (measured_segment >= 0) report_workload();
    if (block_measure) begin
      $display("FIGURE block_words_per_17_cycles %0.2f", block_worst);
      if (block_events < 2 || block_worst < 13.0)
        fail($sformatf("hit loading in block order below 13 words in 17 cycles (%0.2f)", block_worst));
    end
    repeat (20) @(negedge clk);
    if (received_words.size() != 0) fail("output beats after the last expected event");
    if (expected_segment(expected_index) != 255)
      fail($sformatf("expected events never seen from line %0d", expected_index));
    finish_run();
  end

endmodule
