// ============================================================================
// reset_four_state_tb.sv -- four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 8.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.0;

  // Shortest reset pulses that the specification allows
  localparam int  RST_CLK_CYCLES     = 4;
  localparam int  PRESET_PCLK_CYCLES = 4;

  // desc_ready must rise in the 520th clk cycle after the release of rst_n
  localparam int  IDLE_CLK_CYCLES    = 600;
  localparam int  DESC_COUNT         = 24;
  localparam int  POWER_WAIT_PCLK    = 4000;
  localparam int  APB_WAIT_LIMIT     = 80;
  localparam real RAIL_RISE_NS       = 1000.0;
  localparam real RAIL_FALL_NS       = 500.0;
  localparam real WATCHDOG_NS        = 200000.0;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_PWR_CTRL   = 12'h020;
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_FLOOD_LIST = 12'h800;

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
  logic         test_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and regulator
  // ==========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Rail-good follows the enable after a delay. An enable that is not a
  // clean 1 counts as off, as a pull-down on the board would make it.
  always @(pwr_pbb_en) begin
    if (pwr_pbb_en === 1'b1)
      pwr_pbb_good <= #(RAIL_RISE_NS) 1'b1;
    else
      pwr_pbb_good <= #(RAIL_FALL_NS) 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors       = 0;
  bit  checking     = 0;
  int  clk_checked  = 0;
  int  pclk_checked = 0;
  int  results_seen = 0;
  int  ready_cycle  = -1;
  bit  rst_released = 0;
  int  clk_since_rst = 0;

  function automatic string control_text();
    return $sformatf("desc_ready=%b res_valid=%b pready=%b pslverr=%b pwr_pbb_en=%b scan_out=%b",
                     desc_ready, res_valid, pready, pslverr, pwr_pbb_en, scan_out);
  endfunction

  // Copied to a variable first, because Icarus keeps the first result of
  // $isunknown on a concatenation of nets.
  function automatic bit control_unknown();
    logic [20:0] controls;
    controls = {desc_ready, res_valid, pready, pslverr, pwr_pbb_en, scan_out};
    return $isunknown(controls);
  endfunction

  string first_error = "";

  function automatic void verdict();
    if (errors == 0)
      $display("reset_four_state: PASS %0d clk cycles, control outputs known at every clock edge",
               clk_checked);
    else
      $display("reset_four_state: FAIL %0d errors, the first at %s", errors, first_error);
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

  // Every rising and falling edge of both clocks, once the outputs have
  // settled from it
  task automatic sample(string clock_name, string edge_name);
    #0.1;
    if (checking && control_unknown())
      fail($sformatf("unknown control output at %s %s edge: %s", clock_name, edge_name,
                     control_text()));
  endtask

  always @(posedge clk) begin
    sample("clk", "rising");
    if (rst_released) begin
      clk_since_rst++;
      if (ready_cycle < 0 && desc_ready === 1'b1)
        ready_cycle = clk_since_rst;
    end
    if (checking) begin
      clk_checked++;
      if (res_valid === 1'b1) begin
        results_seen++;
        if ($isunknown(res_data))
          fail($sformatf("res_valid with unknown res_data %h", res_data));
      end
    end
  end

  always @(negedge clk) sample("clk", "falling");

  always @(posedge pclk) begin
    sample("pclk", "rising");
    if (checking)
      pclk_checked++;
  end

  always @(negedge pclk) sample("pclk", "falling");

  initial begin
    #(WATCHDOG_NS);
    $display("reset_four_state: FAIL time-out after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Ports change 2 ns after a rising pclk edge, and the response is taken at
  // the falling edge before the completing one, since pready is registered.
  task automatic apb_access(input logic [11:0] address, input bit write,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waits;
    @(posedge pclk);
    #2;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'd0;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h not completed in %0d pclk cycles", address, waits));
        break;
      end
    end
    read_data = prdata;
    error     = (pslverr === 1'b1);
    if (!write && $isunknown(prdata))
      fail($sformatf("APB read of %h completed with unknown prdata %h", address, prdata));
    @(posedge pclk);
    #2;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(address, 1'b1, data, ignored, error);
    if (error)
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(address, 1'b0, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // Offered for one transfer each, a new descriptor after every acceptance
  task automatic send_descriptors(input int count, input int first_tag);
    int sent;
    sent = 0;
    @(posedge clk);
    #2;
    while (sent < count) begin
      desc_valid = 1'b1;
      desc_data  = '0;
      desc_data[0]       = sent[0];
      desc_data[4:1]     = sent[0] ? 4'd12 : 4'(sent % 12);
      desc_data[13:5]    = 9'(sent % 4);
      desc_data[37:14]   = 24'h000100 + 24'(sent);
      desc_data[85:38]   = 48'h0200_0000_1000 + 48'(sent);
      desc_data[133:86]  = 48'h0200_0000_2000 + 48'(sent);
      desc_data[181:134] = 48'h0200_0000_3000 + 48'(sent % 2);
      desc_data[189:182] = 8'(first_tag + sent);
      @(posedge clk);
      if (desc_ready === 1'b1)
        sent++;
      #2;
    end
    desc_valid = 1'b0;
    desc_data  = '0;
    repeat (16) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] word;
  int          waited;

  initial begin
    // Both resets high for two clk cycles with every register unknown, so
    // that their assertion is an edge that every register sees
    repeat (2) @(posedge clk);
    #1;

    // Reset pulses of minimum length
    fork
      begin
        rst_n = 1'b0;
        repeat (RST_CLK_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;
        rst_released = 1;
      end
      begin
        presetn = 1'b0;
        repeat (PRESET_PCLK_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
    checking = 1;
    $display("[%0.1f ns] resets released, rst_n %0d clk and presetn %0d pclk cycles", $realtime,
             RST_CLK_CYCLES, PRESET_PCLK_CYCLES);

    // Idle with the rail off
    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    if (ready_cycle < 0)
      fail($sformatf("desc_ready did not rise within %0d clk cycles of the resets", IDLE_CLK_CYCLES));
    else
      $display("[%0.1f ns] desc_ready first 1 in clk cycle %0d after the release of rst_n", $realtime, ready_cycle);

    // Lookups and APB with the rail off
    apb_read(ADDR_ID, word);
    $display("[%0.1f ns] ID %h", $realtime, word);
    apb_write(ADDR_FLOOD_LIST + 12'h004, 32'h0000_0ffe);
    send_descriptors(DESC_COUNT, 0);

    // Power-up
    apb_write(ADDR_PWR_CTRL, 32'd1);
    waited = 0;
    do begin
      repeat (20) @(posedge pclk);
      waited += 20;
      apb_read(ADDR_PWR_STATUS, word);
    end while (word[2:0] !== 3'd4 && waited < POWER_WAIT_PCLK);
    if (word[2:0] !== 3'd4)
      fail($sformatf("switched domain not on after %0d pclk cycles, PWR_STATUS %h", waited, word));
    else
      $display("[%0.1f ns] switched domain on, PWR_STATUS %h", $realtime, word);

    // Lookups with the rail on
    send_descriptors(DESC_COUNT, 64);
    apb_read(ADDR_STATUS, word);

    // Power-down
    apb_write(ADDR_PWR_CTRL, 32'd0);
    waited = 0;
    do begin
      repeat (20) @(posedge pclk);
      waited += 20;
      apb_read(ADDR_PWR_STATUS, word);
    end while (word[2:0] !== 3'd0 && waited < POWER_WAIT_PCLK);
    if (word[2:0] !== 3'd0)
      fail($sformatf("switched domain not off after %0d pclk cycles, PWR_STATUS %h", waited, word));
    send_descriptors(DESC_COUNT / 2, 128);
    repeat (100) @(posedge clk);

    // Verdict
    if (results_seen != 2 * DESC_COUNT + DESC_COUNT / 2)
      fail($sformatf("%0d results for %0d descriptors", results_seen, 2 * DESC_COUNT + DESC_COUNT / 2));
    $display("checked: %0d clk and %0d pclk cycles after the resets, %0d results, %0d errors",
             clk_checked, pclk_checked, results_seen, errors);
    verdict();
    $finish;
  end

endmodule
