// ============================================================================
// scan_shift_tb.sv -- shift through every scan chain, rail on and off
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  STEPS_LIMIT = 4096;
  localparam real SHIFT_HALF  = 25.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         shift_clock  = 1'b0;
  logic         rst_n        = 1'b0;
  logic         presetn      = 1'b0;
  logic         test_mode    = 1'b1;
  logic         scan_en      = 1'b1;
  logic         pwr_pbb_good = 1'b1;
  logic [15:0]  scan_in      = '0;
  wire  [15:0]  scan_out;
  wire          desc_ready;
  wire          res_valid;
  wire  [79:0]  res_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          pwr_pbb_en;

  // Both clocks carry the 20 MHz shift clock
  always #(SHIFT_HALF) shift_clock = ~shift_clock;

  brolga_ple dut (
    .clk          (shift_clock),
    .rst_n        (rst_n),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (190'd0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .pclk         (shift_clock),
    .presetn      (presetn),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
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

  `include "pbb_rail.svh"

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length      [CHAINS];
  bit parity      [CHAINS];
  bit switched    [CHAINS];
  bit clamp_value [CHAINS];
  bit on_pclk     [CHAINS];
  int longest;
  int errors;

  task read_chains();
    string path;
    int    file;
    int    fields;
    int    index;
    int    chain_length;
    int    chain_parity;
    int    chain_switched;
    int    chain_clamp;
    int    chain_clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain table %s not readable", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", index, chain_length, chain_parity, chain_switched,
                       chain_clamp, chain_clock);
      if (fields != 6 || index < 0 || index >= CHAINS) begin
        $display("FAIL chain table line %0d unreadable", line + 1);
        $finish;
      end
      length[index]      = chain_length;
      parity[index]      = chain_parity[0];
      switched[index]    = chain_switched[0];
      clamp_value[index] = chain_clamp[0];
      on_pclk[index]     = chain_clock[0];
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("FAIL chain %0d missing from the table", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A walking one, a walking zero, then a sequence of its own for each chain,
  // so that a chain fed from another one's input is caught. The sequence
  // runs for two chain lengths, so that one whole length of it comes out.
  bit pattern [CHAINS][STEPS_LIMIT];
  int steps;

  task make_patterns();
    int          walk;
    logic [15:0] lfsr;
    walk  = longest + 8;
    steps = 4 * walk;
    if (steps > STEPS_LIMIT) begin
      $display("FAIL longest chain %0d needs more than %0d steps", longest, STEPS_LIMIT);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int step = 0; step < steps; step++) begin
        if (step < walk)
          pattern[chain][step] = (step == 3);
        else if (step < 2 * walk)
          pattern[chain][step] = (step != walk + 3);
        else begin
          pattern[chain][step] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  int mismatches [CHAINS];
  int checked    [CHAINS];

  // scan_in changes at the falling edge. scan_out is read at the next
  // falling edge, after the rising edge of the step has moved the chain.
  function string rail_name(bit rail_on);
    return rail_on ? "on" : "off";
  endfunction

  function void check_step(int step, bit rail_on);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!rail_on && switched[chain])
        expected = clamp_value[chain];
      else if (step >= length[chain] - 1)
        expected = pattern[chain][step - length[chain] + 1] ^ parity[chain];
      else
        continue;
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3)
          $display("FAIL rail %s chain %0d step %0d: scan_out %b, expected %b", rail_name(rail_on), chain,
                   step, scan_out[chain], expected);
      end
    end
  endfunction

  task shift(bit rail_on);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain]    = 0;
    end
    @(negedge shift_clock);
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][step];
      @(negedge shift_clock);
      check_step(step, rail_on);
    end
  endtask

  function void report(bit rail_on);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("rail %-3s chain %2d  %-3s %-4s %4d flops  %5d bits checked  %4d mismatches", rail_name(rail_on),
               chain, switched[chain] ? "pbb" : "aon", on_pclk[chain] ? "pclk" : "clk", length[chain],
               checked[chain], mismatches[chain]);
      errors += mismatches[chain];
      if (checked[chain] == 0) begin
        $display("FAIL rail %s chain %0d: nothing checked", rail_name(rail_on), chain);
        errors++;
      end
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors = 0;
    read_chains();
    make_patterns();

    // Resets follow the ports in test mode
    repeat (4) @(negedge shift_clock);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Rail on, clamps open
    shift(1);
    report(1);

    // Rail off: every switched output unknown, switched chains clamped
    rail_force();
    pwr_pbb_good = 1'b0;
    shift(0);
    report(0);

    if (errors == 0)
      $display("scan_shift: PASS, %0d chains, longest %0d flops, %0d steps each with the rail on and off",
               CHAINS, longest, steps);
    else
      $display("scan_shift: FAIL, %0d mismatches", errors);
    $finish;
  end

  initial begin
    #(4.0 * STEPS_LIMIT * 2.0 * SHIFT_HALF);
    $display("scan_shift: FAIL, watchdog");
    $finish;
  end

endmodule
