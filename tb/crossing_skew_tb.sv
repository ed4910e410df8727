// ============================================================================
// crossing_skew_tb.sv -- crossings between clk and pclk with bit skew
// ============================================================================

`timescale 1ns/1ps

module crossing_skew_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 8.0;
  localparam real PCLK_HALF_NS   = 10.0;
  localparam real PCLK_OFFSET_NS = 3.0;
  localparam real RAIL_RISE_NS   = 400.0;
  localparam real RAIL_FALL_NS   = 200.0;
  localparam real WATCHDOG_NS    = 6000000.0;

  // Every crossing is bounded at 8 ns. The largest skew stays below one clk
  // period, so that receivers in the source's own domain see no change.
  localparam real SKEW_LATE_NS   = 3.0;
  localparam real SKEW_MAX_NS    = 7.5;

  localparam real PRESET_STEP_NS = 0.5;
  localparam real PHASE_STEP_NS  = 1.0;
  localparam real CLEAR_STEP_NS  = 2.5;
  localparam real CLEAR_EARLY_NS = 8.0;
  localparam real CLEAR_LATE_NS  = 1.0;
  localparam int  PRESET_PCLK    = 4;
  localparam int  APB_WAIT_LIMIT = 80;
  localparam int  BIST_POLLS     = 2000;
  localparam int  POWER_POLLS    = 400;

  // Phase of pclk at the end of a BIST run, moved by one stretched pclk
  // phase over two pclk periods, the cycle of back-to-back reads
  localparam real STATUS_STEP_NS = 2.0;
  localparam real BUSY_STEP_NS   = 4.0;
  localparam real RESULT_STEP_NS = 2.0;
  localparam real SWEEP_SPAN_NS  = 40.0;

  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_PWR_CTRL    = 12'h020;
  localparam logic [11:0] ADDR_PWR_STATUS  = 12'h024;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h0C0;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h0C4;
  localparam logic [11:0] ADDR_BIST_TESTED = 12'h0CC;
  localparam logic [11:0] ADDR_FLOOD_LIST  = 12'h800;

  // Flood-list entries of the presetn sweep
  localparam logic [8:0]  ENTRY_TARGET = 9'h1FF;
  localparam logic [8:0]  ENTRY_OTHER  = 9'h1F0;
  localparam logic [31:0] TARGET_OLD   = 32'h0000_0555;
  localparam logic [31:0] TARGET_NEW   = 32'h0000_3FFF;
  localparam logic [31:0] OTHER_VALUE  = 32'h0000_0AAA;

  localparam logic [10:0] TESTED_RAIL_ON  = 11'h7FF;
  localparam logic [10:0] TESTED_RAIL_OFF = 11'h400;

  // ==========================================================================
  // Block ports
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b1;
  logic         desc_valid   = 1'b0;
  logic         desc_ready;
  logic [189:0] desc_data    = '0;
  logic         res_valid;
  logic [79:0]  res_data;
  logic         pclk         = 1'b0;
  logic         presetn      = 1'b1;
  logic [11:0]  paddr        = '0;
  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [31:0]  pwdata       = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pwr_pbb_en;
  logic         pwr_pbb_good = 1'b0;
  logic [15:0]  scan_out;

  brolga_ple dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .pwr_pbb_en   (pwr_pbb_en),
    .pwr_pbb_good (pwr_pbb_good),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and regulator
  // ==========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // A stretch request lengthens the next high phase of pclk once, which
  // moves every later pclk edge against clk. The edges are counted here, so
  // that the count is up to date in every process that an edge wakes.
  real pclk_stretch_ns = 0.0;
  int  pclk_count      = 0;

  initial begin
    real extra;
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_HALF_NS);
      pclk_count++;
      pclk            = 1'b1;
      extra           = pclk_stretch_ns;
      pclk_stretch_ns = 0.0;
      #(PCLK_HALF_NS + extra);
      pclk = 1'b0;
    end
  end

  always @(pwr_pbb_en) begin
    if (pwr_pbb_en === 1'b1)
      pwr_pbb_good <= #(RAIL_RISE_NS) 1'b1;
    else
      pwr_pbb_good <= #(RAIL_FALL_NS) 1'b0;
  end

  // ==========================================================================
  // Arrival skew on the crossing nets
  // ==========================================================================

  // Each bit of a crossing net is forced to a copy of its source register
  // that changes a set time after it. Receivers in the source's own clock
  // domain still see every change before their next edge.
  real         flood_request_delay;
  real         flood_write_delay;
  real         flood_index_delay [9];
  real         flood_wdata_delay [32];
  real         bist_busy_delay;
  real         bist_done_delay;
  real         bist_fail_delay [11];
  real         bist_tested_delay [11];

  logic        flood_request_arrival;
  logic        flood_write_arrival;
  logic [8:0]  flood_index_arrival;
  logic [31:0] flood_wdata_arrival;
  logic        bist_busy_arrival;
  logic        bist_done_arrival;
  logic [10:0] bist_fail_arrival;
  logic [10:0] bist_tested_arrival;

  // pclk to clk: the flood-list command of u_apb
  always @(dut.u_apb.flood_req_q)
    flood_request_arrival <= #(flood_request_delay) dut.u_apb.flood_req_q;

  always @(dut.u_apb.flood_write_q)
    flood_write_arrival <= #(flood_write_delay) dut.u_apb.flood_write_q;

  for (genvar b = 0; b < 9; b++) begin : flood_index_skew
    always @(dut.u_apb.flood_index_q[b])
      flood_index_arrival[b] <= #(flood_index_delay[b]) dut.u_apb.flood_index_q[b];
  end

  for (genvar b = 0; b < 32; b++) begin : flood_wdata_skew
    always @(dut.u_apb.flood_wdata_q[b])
      flood_wdata_arrival[b] <= #(flood_wdata_delay[b]) dut.u_apb.flood_wdata_q[b];
  end

  // clk to pclk: the status and results of u_bist_ctrl
  always @(dut.u_bist_ctrl.busy_q)
    bist_busy_arrival <= #(bist_busy_delay) dut.u_bist_ctrl.busy_q;

  always @(dut.u_bist_ctrl.done_q)
    bist_done_arrival <= #(bist_done_delay) dut.u_bist_ctrl.done_q;

  for (genvar b = 0; b < 11; b++) begin : bist_result_skew
    always @(dut.u_bist_ctrl.fail_q[b])
      bist_fail_arrival[b] <= #(bist_fail_delay[b]) dut.u_bist_ctrl.fail_q[b];
    always @(dut.u_bist_ctrl.tested_q[b])
      bist_tested_arrival[b] <= #(bist_tested_delay[b]) dut.u_bist_ctrl.tested_q[b];
  end

  initial begin
    skew_none();
    force dut.flood_request    = flood_request_arrival;
    force dut.flood_write      = flood_write_arrival;
    force dut.flood_index      = flood_index_arrival;
    force dut.flood_wdata      = flood_wdata_arrival;
    force dut.bist_busy        = bist_busy_arrival;
    force dut.bist_done        = bist_done_arrival;
    force dut.bist_fail_status = bist_fail_arrival;
    force dut.bist_tested      = bist_tested_arrival;
  end

  function automatic void skew_none();
    flood_request_delay = 0.0;
    flood_write_delay   = 0.0;
    bist_busy_delay     = 0.0;
    bist_done_delay     = 0.0;
    foreach (flood_index_delay[b])
      flood_index_delay[b] = 0.0;
    foreach (flood_wdata_delay[b])
      flood_wdata_delay[b] = 0.0;
    foreach (bist_fail_delay[b])
      bist_fail_delay[b] = 0.0;
    foreach (bist_tested_delay[b])
      bist_tested_delay[b] = 0.0;
  endfunction

  // Pseudo-random delay from 0 to SKEW_MAX_NS in steps of 0.5 ns
  int unsigned skew_state = 32'h2545_F491;

  function automatic real skew_random();
    skew_state = skew_state ^ (skew_state << 13);
    skew_state = skew_state ^ (skew_state >> 17);
    skew_state = skew_state ^ (skew_state << 5);
    return 0.5 * real'(skew_state % 16);
  endfunction

  // Flood-list command patterns: 0 the high index and data bits and the
  // write bit late, 1 the other bits late, 2 random, 3 the request and the
  // bits of 0 late by the bound
  function automatic string skew_flood(int pattern);
    skew_none();
    case (pattern)
      0: begin
        flood_write_delay = SKEW_LATE_NS;
        for (int b = 4; b < 9; b++)
          flood_index_delay[b] = SKEW_LATE_NS;
        for (int b = 7; b < 32; b++)
          flood_wdata_delay[b] = SKEW_LATE_NS;
        return "index 8:4, data 31:7 and write 3 ns late";
      end
      1: begin
        flood_request_delay = SKEW_LATE_NS;
        for (int b = 0; b < 4; b++)
          flood_index_delay[b] = SKEW_LATE_NS;
        for (int b = 0; b < 7; b++)
          flood_wdata_delay[b] = SKEW_LATE_NS;
        return "request, index 3:0 and data 6:0 3 ns late";
      end
      3: begin
        flood_request_delay = SKEW_MAX_NS;
        flood_write_delay   = SKEW_MAX_NS;
        for (int b = 4; b < 9; b++)
          flood_index_delay[b] = SKEW_MAX_NS;
        for (int b = 7; b < 32; b++)
          flood_wdata_delay[b] = SKEW_MAX_NS;
        return "request, write, index 8:4 and data 31:7 7.5 ns late";
      end
      default: begin
        flood_request_delay = skew_random();
        flood_write_delay   = skew_random();
        foreach (flood_index_delay[b])
          flood_index_delay[b] = skew_random();
        foreach (flood_wdata_delay[b])
          flood_wdata_delay[b] = skew_random();
        return "every bit 0 to 7.5 ns late at random";
      end
    endcase
  endfunction

  // Results spread over the bound, bit N late by 0.7 N ns
  function automatic void skew_results();
    foreach (bist_fail_delay[b]) begin
      bist_fail_delay[b]   = 0.7 * real'(b);
      bist_tested_delay[b] = 0.7 * real'(b);
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    errors      = 0;
  string first_error = "";
  int    trials      = 0;

  function automatic void verdict();
    if (errors == 0)
      $display("crossing_skew: PASS %0d trials", trials);
    else
      $display("crossing_skew: FAIL %0d errors, the first at %s", errors, first_error);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors == 1)
      first_error = $sformatf("%0.1f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("stopped after %0d errors", errors);
      verdict();
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("time-out after %0.0f ns", WATCHDOG_NS));
    verdict();
    $finish;
  end

  // Writes of the flood-list macro, as its port registers present them at
  // the sampling edge
  bit          flood_watch = 0;
  logic [8:0]  flood_written_address [$];
  logic [31:0] flood_written_data [$];
  real         flood_written_ns [$];

  always @(posedge clk) begin
    if (flood_watch && dut.u_flood.u_list.men === 1'b1 && dut.u_flood.u_list.wen !== 1'b0) begin
      flood_written_address.push_back(dut.u_flood.u_list.addr);
      flood_written_data.push_back(dut.u_flood.u_list.din);
      flood_written_ns.push_back($realtime);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Ports change 2 ns after a rising pclk edge. An access starts at the call
  // and ends at the rising edge at which pready is 1, so accesses called one
  // after the other run back to back. presetn abandons the access.
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    int waits;
    read_data = 32'd0;
    error     = 1'b0;
    completed = 1'b0;
    psel      = 1'b1;
    penable   = 1'b0;
    pwrite    = write;
    paddr     = address;
    pwdata    = write ? data : 32'd0;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1)
        break;
      if (pready === 1'b1) begin
        completed = 1'b1;
        read_data = prdata;
        error     = (pslverr === 1'b1);
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h not completed in %0d pclk cycles", address, waits));
        break;
      end
    end
    #2;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bit          completed;
    @(posedge pclk);
    #2;
    apb_access(address, 1'b1, data, ignored, error, completed);
    if (error)
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    @(posedge pclk);
    #2;
    apb_access(address, 1'b0, 32'd0, data, error, completed);
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input int limit, input string what);
    logic [31:0] value;
    bit          error;
    for (int poll = 0; poll < limit; poll++) begin
      apb_read(address, value, error);
      if (!error && (value & mask) == (expected & mask))
        return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("%s: register %h still reads %h after %0d polls", what, address, value, limit));
  endtask

  task automatic power(input bit on);
    apb_write(ADDR_PWR_CTRL, {31'd0, on});
    if (on)
      wait_register(ADDR_PWR_STATUS, 32'h44, 32'h47, POWER_POLLS, "power-up");
    else
      wait_register(ADDR_PWR_STATUS, 32'h00, 32'h47, POWER_POLLS, "power-down");
  endtask

  // ==========================================================================
  // presetn during a flood-list write
  // ==========================================================================

  // The write of TARGET_NEW to ENTRY_TARGET starts at a rising pclk edge of
  // a fixed phase against clk and the slot phase, which repeat every four
  // pclk cycles, so that every trial sees the same transfer. presetn falls
  // offset_ns after its setup edge. The entry must end old or new, and the
  // macro may see no other write. The channel is idle at the start, so the
  // request rises at the setup edge.
  real setup_ns     = 0.0;
  real macro_ns     = 0.0;
  int  flood_trials = 0;

  task automatic flood_write_trial(input real offset_ns, input bit reset, input string skew_text);
    logic [31:0] value;
    bit          error;
    bit          completed;
    string       what;

    apb_write(ADDR_FLOOD_LIST + {1'b0, ENTRY_OTHER, 2'b00}, OTHER_VALUE);
    apb_write(ADDR_FLOOD_LIST + {1'b0, ENTRY_TARGET, 2'b00}, TARGET_OLD);
    repeat (8) @(posedge pclk);
    do
      @(posedge pclk);
    while (pclk_count % 4 != 0);
    #2;

    flood_written_address.delete();
    flood_written_data.delete();
    flood_written_ns.delete();
    flood_watch = 1;
    setup_ns    = $realtime + 2.0 * PCLK_HALF_NS - 2.0;
    fork
      apb_access(ADDR_FLOOD_LIST + {1'b0, ENTRY_TARGET, 2'b00}, 1'b1, TARGET_NEW, value, error, completed);
      if (reset) begin
        #(2.0 * PCLK_HALF_NS - 2.0 + offset_ns);
        presetn = 1'b0;
        psel    = 1'b0;
        penable = 1'b0;
      end
    join
    if (reset) begin
      repeat (PRESET_PCLK) @(posedge pclk);
      #2;
      presetn = 1'b1;
    end
    repeat (8) @(posedge pclk);
    flood_watch = 0;
    trials++;
    flood_trials++;

    if (reset)
      what = $sformatf("presetn %0.1f ns after the setup edge of the write (%s)", offset_ns, skew_text);
    else
      what = $sformatf("write without presetn (%s)", skew_text);
    if (!reset && (!completed || error))
      fail($sformatf("flood-list %s did not complete", what));
    foreach (flood_written_address[k]) begin
      if (flood_written_address[k] !== ENTRY_TARGET || flood_written_data[k] !== TARGET_NEW)
        fail($sformatf("%s: the flood-list macro wrote %h to entry %h at %0.1f ns", what, flood_written_data[k],
                       flood_written_address[k], flood_written_ns[k]));
      else
        macro_ns = flood_written_ns[k];
    end
    apb_read(ADDR_FLOOD_LIST + {1'b0, ENTRY_OTHER, 2'b00}, value, error);
    if (error)
      fail($sformatf("%s: the read of entry %h ended with pslverr", what, ENTRY_OTHER));
    else if (value !== OTHER_VALUE)
      fail($sformatf("%s: entry %h reads %h, not %h", what, ENTRY_OTHER, value, OTHER_VALUE));
    apb_read(ADDR_FLOOD_LIST + {1'b0, ENTRY_TARGET, 2'b00}, value, error);
    if (error)
      fail($sformatf("%s: the read of entry %h ended with pslverr", what, ENTRY_TARGET));
    else if (value !== TARGET_NEW && (reset == 0 || value !== TARGET_OLD))
      fail($sformatf("%s: entry %h reads %h, neither %h nor %h", what, ENTRY_TARGET, value, TARGET_OLD,
                     TARGET_NEW));
  endtask

  // From the setup edge of the write to past its macro write, at two pclk
  // phases
  task automatic flood_sweep();
    real   window_ns;
    string skew_text;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        pclk_stretch_ns = 3.3;
      for (int pattern = 0; pattern < 3; pattern++) begin
        skew_text = skew_flood(pattern);
        flood_write_trial(0.0, 0, skew_text);
        window_ns = macro_ns - setup_ns + 2.0;
        $display("[%0.1f ns] flood list: %s, phase %0d, macro write %0.1f ns after the setup edge",
                 $realtime, skew_text, phase, macro_ns - setup_ns);
        for (real offset = 0.0; offset <= window_ns; offset += PRESET_STEP_NS)
          flood_write_trial(offset, 1, skew_text);
      end
    end
    skew_none();
  endtask

  // The clk side can load the held command into the port registers of
  // u_flood well after presetn falls. A clear at a pclk edge within the skew
  // before that load mixes cleared and held bits, so pclk is moved against
  // clk over its whole period, and presetn falls in each pclk cycle whose
  // closing edge lies from 8 ns before to 1 ns after the load edge.
  task automatic flood_clear_sweep();
    real   load_ns;
    real   edge_ns;
    real   earliest_ns;
    real   latest_ns;
    int    phases;
    int    first_trial;
    string skew_text;
    int    patterns [2] = '{3, 2};

    foreach (patterns[p]) begin
      phases      = 0;
      first_trial = flood_trials;
      earliest_ns = CLEAR_LATE_NS;
      latest_ns   = -CLEAR_EARLY_NS;
      for (real phase = 0.0; phase < 2.0 * PCLK_HALF_NS; phase += PHASE_STEP_NS) begin
        pclk_stretch_ns = PHASE_STEP_NS;
        skew_text       = skew_flood(patterns[p]);
        flood_write_trial(0.0, 0, skew_text);
        load_ns = macro_ns - setup_ns - CLK_PERIOD_NS;
        for (int k = 1; k <= 3; k++) begin
          edge_ns = 2.0 * PCLK_HALF_NS * real'(k);
          if (edge_ns < load_ns - CLEAR_EARLY_NS || edge_ns > load_ns + CLEAR_LATE_NS)
            continue;
          phases++;
          earliest_ns = (edge_ns - load_ns < earliest_ns) ? edge_ns - load_ns : earliest_ns;
          latest_ns   = (edge_ns - load_ns > latest_ns) ? edge_ns - load_ns : latest_ns;
          $display("[%0.1f ns] clear edge: %s, load %0.1f ns and pclk edge %0.1f ns after the setup edge",
                   $realtime, skew_text, load_ns, edge_ns);
          for (real offset = edge_ns - 2.0 * PCLK_HALF_NS + CLEAR_STEP_NS; offset < edge_ns;
               offset += CLEAR_STEP_NS)
            flood_write_trial(offset, 1, skew_text);
        end
      end
      if (phases == 0)
        fail($sformatf("flood-list clear (%s): no pclk phase puts a pclk edge near the load edge", skew_text));
      else
        $display("[%0.1f ns] flood list: %s, clear edge %0.1f to %0.1f ns from the load in %0d phases, %0d trials",
                 $realtime, skew_text, earliest_ns, latest_ns, phases, flood_trials - first_trial);
    end
    skew_none();
  endtask

  // ==========================================================================
  // BIST_STATUS and BIST_TESTED at the end of a run
  // ==========================================================================

  real         end_ns      = -1.0;
  logic [10:0] tested_last = 11'h000;

  always @(posedge dut.u_bist_ctrl.done_q)
    end_ns = $realtime;

  function automatic string end_text(real read_ns);
    if (end_ns < 0.0)
      return "before the run ended";
    return $sformatf("%0.1f ns after the run ended", read_ns - end_ns);
  endfunction

  // BIST_STATUS read back to back from the start: busy until done reads 1,
  // then done until the next start
  task automatic bist_status_trial(input real stretch_ns, input string skew_text);
    logic [31:0] value;
    bit          error;
    bit          completed;
    bit          done_seen;
    bit          busy_gone;
    int          after_done;
    real         read_ns;
    string       what;

    what = $sformatf("BIST_STATUS with %s, pclk stretched by %0.1f ns", skew_text, stretch_ns);
    apb_write(ADDR_BIST_CTRL, 32'd1);
    fork
      begin
        #1000;
        pclk_stretch_ns = stretch_ns;
      end
    join_none
    done_seen  = 0;
    busy_gone  = 0;
    after_done = 0;
    end_ns     = -1.0;
    for (int poll = 0; poll < BIST_POLLS && after_done < 4; poll++) begin
      read_ns = $realtime + 2.0 * PCLK_HALF_NS - 2.0;
      apb_access(ADDR_BIST_STATUS, 1'b0, 32'd0, value, error, completed);
      if (error || !completed) begin
        fail($sformatf("%s: read ended with pslverr", what));
        break;
      end
      if (value[1] === 1'b1)
        done_seen = 1;
      if (done_seen && value[0] === 1'b0)
        busy_gone = 1;
      if (busy_gone)
        after_done++;
      if (value[1:0] === 2'b00 || value[31:2] !== '0)
        fail($sformatf("%s: read %h, neither busy nor done, %s", what, value, end_text(read_ns)));
      else if (done_seen && value[1] !== 1'b1)
        fail($sformatf("%s: done fell again, read %h", what, value));
      else if (busy_gone && value[0] !== 1'b0)
        fail($sformatf("%s: busy rose again after the run ended, read %h", what, value));
    end
    if (!done_seen)
      fail($sformatf("%s: done not seen in %0d reads", what, BIST_POLLS));
    wait_register(ADDR_STATUS, 32'h0, 32'h4, 200, "flood-list clear after BIST");
    tested_last = TESTED_RAIL_OFF;
    trials++;
  endtask

  // BIST_TESTED read back to back from the start: the previous run's word,
  // then the new one, or pslverr
  task automatic bist_tested_trial(input real stretch_ns, input logic [10:0] expected);
    logic [31:0] value;
    bit          error;
    bit          completed;
    bit          new_seen;
    int          after_end;
    real         read_ns;
    logic [10:0] previous;
    string       what;

    previous = tested_last;
    what = $sformatf("BIST_TESTED from %h to %h, pclk stretched by %0.1f ns", previous, expected, stretch_ns);
    apb_write(ADDR_BIST_CTRL, 32'd1);
    fork
      begin
        #1000;
        pclk_stretch_ns = stretch_ns;
      end
    join_none
    new_seen  = 0;
    after_end = 0;
    end_ns    = -1.0;
    for (int poll = 0; poll < BIST_POLLS && after_end < 8; poll++) begin
      read_ns = $realtime + 2.0 * PCLK_HALF_NS - 2.0;
      apb_access(ADDR_BIST_TESTED, 1'b0, 32'd0, value, error, completed);
      if (end_ns >= 0.0)
        after_end++;
      if (!completed) begin
        fail($sformatf("%s: read did not complete", what));
        break;
      end
      if (error)
        continue;
      if (value[10:0] === expected && value[31:11] === '0)
        new_seen = 1;
      else if (value[10:0] !== previous || value[31:11] !== '0 || new_seen)
        fail($sformatf("%s: read %h %s", what, value, end_text(read_ns)));
    end
    if (!new_seen)
      fail($sformatf("%s: the new word was never read", what));
    wait_register(ADDR_BIST_STATUS, 32'h2, 32'h3, 200, "BIST end");
    wait_register(ADDR_STATUS, 32'h0, 32'h4, 200, "flood-list clear after BIST");
    tested_last = expected;
    trials++;
  endtask

  task automatic bist_sweep();
    int runs;

    // done 7.5 ns after busy, then busy 7.5 ns after done
    skew_none();
    bist_done_delay = SKEW_MAX_NS;
    runs = 0;
    for (real stretch = 0.0; stretch < SWEEP_SPAN_NS; stretch += STATUS_STEP_NS) begin
      bist_status_trial(stretch, "done 7.5 ns after busy");
      runs++;
    end
    skew_none();
    bist_busy_delay = SKEW_MAX_NS;
    for (real stretch = 0.0; stretch < SWEEP_SPAN_NS; stretch += BUSY_STEP_NS) begin
      bist_status_trial(stretch, "busy 7.5 ns after done");
      runs++;
    end
    $display("[%0.1f ns] BIST_STATUS: %0d runs done", $realtime, runs);

    // Results spread and done late. The rail alternates, so that every run
    // changes BIST_TESTED.
    skew_none();
    skew_results();
    bist_done_delay = SKEW_MAX_NS;
    runs = 0;
    for (real stretch = 0.0; stretch < SWEEP_SPAN_NS; stretch += RESULT_STEP_NS) begin
      power(runs % 2 == 0);
      bist_tested_trial(stretch, (runs % 2 == 0) ? TESTED_RAIL_ON : TESTED_RAIL_OFF);
      runs++;
    end
    power(0);
    skew_none();
    $display("[%0.1f ns] BIST_TESTED: %0d runs done", $realtime, runs);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string checks = "flood,bist";

  initial begin
    void'($value$plusargs("checks=%s", checks));

    // Both resets, then the flood-list clear
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    wait_register(ADDR_STATUS, 32'h1, 32'h5, 200, "flood-list clear after reset");

    if (checks == "flood" || checks == "flood,bist") begin
      flood_sweep();
      flood_clear_sweep();
      $display("[%0.1f ns] flood list: %0d trials done", $realtime, flood_trials);
    end
    if (checks == "bist" || checks == "flood,bist")
      bist_sweep();
    verdict();
    $finish;
  end

endmodule
