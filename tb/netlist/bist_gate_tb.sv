// ============================================================================
// bist_gate_tb.sv -- memory BIST under traffic, rail on and off
// ============================================================================

`timescale 1ns/10ps

module bist_gate_tb;

  ple_netlist_harness h ();

  localparam logic [10:0] ALL_MACROS = 11'h7FF;
  localparam logic [10:0] ALWAYS_ON  = 11'h400;
  localparam int          POLL_LIMIT = 4000;

  task load_floods(int first, int count, int seed);
    for (int service = first; service < first + count; service++)
      h.write_flood(service, 32'h0000_3FFF & (32'h3C5A_9617 * (service + seed) ^ 32'h0000_1B4E));
  endtask

  task load_entries(logic [47:0] base);
    h.load_peer(0, 48'h001B_2100_0A0B, 1'b1);
    h.load_peer(1, 48'h001B_2100_0C1D, 1'b0);
    h.load_customer(0, 16, base + 48'h11, 4);
    h.load_customer(1, 17, base + 48'h12, 8);
    h.load_customer(2, 18, base + 48'h13, 1);
    h.load_customer(3, 19, base + 48'h14, 10);
    h.load_customer(1, 16, base + 48'h15, 0, 0);
    h.load_customer(2, 19, base + 48'h16, 0, 1);
  endtask

  // BIST is started during traffic. Descriptors accepted before the start
  // get their results, and desc_ready stays low until lookups are enabled.
  function automatic string flag_names(logic [10:0] flags);
    string names;
    names = "";
    for (int flag = 0; flag < 11; flag++)
      if (flags[flag]) begin
        if (names != "")
          names = {names, ", "};
        if (flag < 4)
          names = {names, $sformatf("customer key way %0d", flag)};
        else if (flag < 8)
          names = {names, $sformatf("customer result way %0d", flag - 4)};
        else if (flag < 10)
          names = {names, $sformatf("backbone way %0d", flag - 8)};
        else
          names = {names, "flood list"};
      end
    return names;
  endfunction

  task bist_run(logic [10:0] tested, string what);
    longint      start;
    logic [31:0] fail_flags;
    int          changes [16];
    for (int macro = 0; macro < h.MACROS; macro++)
      changes[macro] = h.macro_changes[macro];
    h.apb_write(h.REG_BIST_CTRL, 32'h1);
    start = h.edge_count;
    h.clk_cycles(24);
    h.ready_forbidden = 1;
    h.apb_expect(h.REG_CTRL, 32'h0, 32'h1, {what, ": CTRL.lookup_enable after the start"});
    h.apb_expect(h.REG_STATUS, 32'h8, 32'h9, {what, ": STATUS during BIST"});
    h.wait_register(h.REG_BIST_STATUS, 32'h2, 32'h3, POLL_LIMIT, {what, ": BIST end"});
    h.note($sformatf("%s: BIST took %0d clk cycles", what, h.edge_count - start));
    h.apb_read(h.REG_BIST_FAIL, fail_flags);
    if (fail_flags[10:0] !== 11'd0)
      h.fail($sformatf("%s: BIST_FAIL reads %03h (%s)", what, fail_flags[10:0], flag_names(fail_flags[10:0])));
    h.apb_expect(h.REG_BIST_TESTED, {21'd0, tested}, 32'h7FF, {what, ": BIST_TESTED"});

    // Entry and exit, each seen at every macro of the run
    for (int macro = 0; macro < h.MACROS; macro++)
      if ((!h.macro_switched[macro] || tested != ALWAYS_ON) && h.macro_changes[macro] - changes[macro] != 2)
        h.fail($sformatf("%s: A_BIST_EN of %s changed %0d times, expected twice", what, h.macro_name[macro],
                         h.macro_changes[macro] - changes[macro]));

    // BIST leaves the flood list, and the tables if they took part, cleared
    h.traffic_on = 0;
    h.forget_flood();
    h.forget_tables();
    h.wait_register(h.REG_STATUS, 32'h0, 32'h4, 100, {what, ": flood list clear after BIST"});
    if (tested != ALWAYS_ON)
      h.wait_register(h.REG_STATUS, 32'h2, 32'h2, 100, {what, ": table clear after BIST"});
    h.clk_cycles(200);
    h.ready_forbidden = 0;
    h.apb_write(h.REG_CTRL, 32'h1);
    h.drain();
  endtask

  initial begin
    h.reset_all();
    h.apb_write(h.REG_CTRL, 32'h1);
    h.clk_cycles(24);
    load_floods(16, 4, 0);

    // Rail on, tables loaded, BIST started under traffic
    h.power_up("power-up");
    h.drain();
    load_entries(48'h0400_0000_1000);
    h.traffic_on = 1;
    h.clk_cycles(400);
    h.note("BIST with the rail on");
    bist_run(ALL_MACROS, "rail on");

    // Lookups after the BIST
    h.table_expect(0, 0, h.customer_index(16, 48'h0400_0000_1011), 64'd0, 16'd0, "entry after BIST");
    load_floods(16, 4, 3);
    load_entries(48'h0400_0000_2000);
    h.traffic_on = 1;
    h.clk_cycles(800);

    // Rail off: the flood list alone is tested
    h.power_down("power-down");
    h.clk_cycles(200);
    h.note("BIST with the rail off");
    bist_run(ALWAYS_ON, "rail off");
    load_floods(16, 4, 5);
    h.traffic_on = 1;
    h.clk_cycles(800);

    // Power-up and lookups after both runs
    h.power_up("power-up after BIST");
    h.drain();
    load_entries(48'h0400_0000_3000);
    h.traffic_on = 1;
    h.clk_cycles(800);
    h.drain();
    h.clk_cycles(20);
    if (h.MACROS != 11)
      h.fail($sformatf("%0d macros in the database, expected 11", h.MACROS));
    $display("bist_gate: A_MEN and A_BIST_MEN low for at least %0d edges before and %0d after every A_BIST_EN change",
             h.quiet_before_least, h.quiet_after_least);
    h.summary("bist_gate", 800, 200);
    $finish;
  end

  initial begin
    #4_000_000;
    $display("bist_gate: FAIL, watchdog");
    $finish;
  end

endmodule
