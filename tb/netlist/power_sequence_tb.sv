// ============================================================================
// power_sequence_tb.sv -- power-down, rail off and power-up under traffic
// ============================================================================

`timescale 1ns/10ps

module power_sequence_tb;

  ple_netlist_harness h ();

  localparam logic [47:0] PEER_0 = 48'h001B_2100_0A0B;
  localparam logic [47:0] PEER_1 = 48'h001B_2100_0C1D;

  logic [47:0] old_mac     [16];
  int          old_service [16];
  int          old_count;
  logic [47:0] old_base;
  int          downs;

  // ==========================================================================
  // Steps
  // ==========================================================================

  task load_floods(int first, int count, int seed);
    for (int service = first; service < first + count; service++)
      h.write_flood(service, 32'h0000_3FFF & (32'h1234_5A5A * (service + seed) ^ 32'h0000_2C91));
  endtask

  // Two peers, local entries in every customer way and remote entries to
  // both peers
  task load_entries(logic [47:0] base);
    h.load_peer(0, PEER_0, 1'b0);
    h.load_peer(1, PEER_1, 1'b1);
    h.load_customer(0, 16, base + 48'h01, 3);
    h.load_customer(1, 17, base + 48'h02, 9);
    h.load_customer(2, 16, base + 48'h03, 5);
    h.load_customer(3, 19, base + 48'h04, 11);
    h.load_customer(2, 18, base + 48'h05, 0, 0);
    h.load_customer(3, 17, base + 48'h06, 0, 1);
    h.load_customer(1, 18, base + 48'h07, 6);
  endtask

  // Learned through the learn queue by one descriptor with a new source.
  // A decapsulated one names a loaded peer and arrives on its uplink, so
  // only the customer table learns.
  task learn_one(logic [47:0] mac, int service, int port, int peer = -1);
    bit          decap;
    logic [47:0] bsa;
    decap = (peer >= 0);
    bsa   = decap ? h.peer_mac[peer] : 48'd0;
    if (decap)
      port = 12 + h.peer_uplink[peer];
    h.apb_write(h.REG_CTRL, 32'h3);
    h.clk_cycles(24);
    h.learn_next = 1;
    h.send(h.make_desc(decap, port, service, h.unknown_mac(), mac, bsa));
    h.learn_next = 0;
    h.clk_cycles(200);
    h.apb_write(h.REG_CTRL, 32'h1);
    h.clk_cycles(24);
    h.learned_customer(mac, service, port, decap, bsa);
  endtask

  // The clear after power-up removed every entry
  task expect_cleared(string what);
    h.note({what, ": lookups of the entries from before"});
    for (int entry = 0; entry < old_count; entry++)
      h.send(h.make_desc(0, 2, old_service[entry], old_mac[entry], old_mac[entry], 48'd0));
    h.drain();
    h.table_expect(0, 1, h.customer_index(17, old_base + 48'h02), 64'd0, 16'd0, {what, ": entry after the clear"});
    h.table_expect(1, 1, h.backbone_index(PEER_1), 64'd0, 16'd0, {what, ": peer after the clear"});
  endtask

  task reload(logic [47:0] base, string what);
    h.note({what, ": reload, learning and lookups with the rail on"});
    load_entries(base);
    h.table_expect(0, 1, h.customer_index(17, base + 48'h02), h.customer_key_word(17, base + 48'h02), 16'h0012,
                   {what, ": entry after loading"});
    h.table_expect(1, 1, h.backbone_index(PEER_1), {16'h0103, PEER_1}, 16'h0, {what, ": peer after loading"});
    learn_one(base + 48'h1001, 19, 7);
    learn_one(base + 48'h1002, 16, 0, 1);
    old_base = base;
    h.traffic_on = 1;
    h.clk_cycles(1200);
  endtask

  task remember_entries();
    old_count = 0;
    for (int entry = 0; entry < h.ENTRIES; entry++)
      if (h.entry_valid[entry]) begin
        old_mac[old_count]     = h.entry_mac[entry];
        old_service[old_count] = h.entry_service[entry];
        old_count++;
      end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    h.reset_all();
    h.apb_write(h.REG_CTRL, 32'h1);
    h.clk_cycles(24);
    load_floods(16, 4, 0);

    // Rail off from the start
    h.note("traffic with the rail off after reset");
    h.traffic_on = 1;
    h.clk_cycles(300);
    h.apb_write(h.REG_TBL_CMD, h.table_command(0, 0, 0, 0), 1);

    h.note("first power-up");
    h.power_up("first power-up");
    h.apb_expect(h.REG_PWR_FAULT, 32'h0, 32'h7, "PWR_FAULT after the first power-up");
    h.drain();
    reload(48'h0200_0000_1000, "first power-up");

    // Power-down under traffic
    h.note("power-down");
    remember_entries();
    h.power_down("power-down");
    h.note("traffic with the rail off and every switched output forced unknown");
    h.clk_cycles(600);
    h.apb_write(h.REG_TBL_CMD, h.table_command(0, 0, 0, 0), 1);

    // The flood list stays writable with the rail off. Service 20 joins the
    // traffic only after its write.
    load_floods(20, 1, 7);
    h.service_count = 5;
    h.clk_cycles(400);

    h.note("second power-up");
    h.power_up("second power-up");
    h.apb_expect(h.REG_PWR_FAULT, 32'h0, 32'h7, "PWR_FAULT after the second power-up");
    h.clk_cycles(200);
    h.drain();
    expect_cleared("second power-up");
    reload(48'h0200_0000_3000, "second power-up");

    // Power-down and power-up requested back to back while rail-good lags
    // the rail by 4 us. The sequencer must wait in WAIT_LOW for rail-good low.
    h.note("power-down and power-up at once, rail-good still high");
    remember_entries();
    h.rail_low_ns = 4000.0;
    h.ready_state = h.READY_EITHER;
    downs = h.rail_downs;
    h.apb_write(h.REG_PWR_CTRL, 32'd0);
    h.apb_write(h.REG_PWR_CTRL, 32'd1);
    h.wait_register(h.REG_PWR_STATUS, 32'h11, 32'h37, 400, "WAIT_LOW with rail-good high");
    h.note("quick power cycle: WAIT_LOW with pwr_pbb_good high and pwr_pbb_en low");
    if (h.rail_downs != downs + 1)
      h.fail("the rail did not go off in the quick power cycle");
    h.forget_tables();
    h.power_up_wait("quick power cycle");
    h.rail_low_ns = 50.0;
    h.apb_expect(h.REG_PWR_FAULT, 32'h0, 32'h7, "PWR_FAULT after the quick power cycle");
    h.drain();
    expect_cleared("quick power cycle");
    reload(48'h0200_0000_5000, "quick power cycle");

    // presetn alone with the rail on and traffic running
    h.note("presetn during traffic with the rail on");
    remember_entries();
    h.presetn_pulse("presetn");
    h.clk_cycles(300);
    h.apb_write(h.REG_CTRL, 32'h1);
    h.clk_cycles(24);
    h.power_up("power-up after presetn");
    h.apb_expect(h.REG_PWR_FAULT, 32'h0, 32'h7, "PWR_FAULT after presetn and power-up");
    h.drain();
    expect_cleared("power-up after presetn");
    reload(48'h0200_0000_7000, "power-up after presetn");
    h.drain();
    h.clk_cycles(20);
    h.summary("power_sequence", 2000, 400);
    $finish;
  end

  initial begin
    #4_000_000;
    $display("power_sequence: FAIL, watchdog");
    $finish;
  end

endmodule
