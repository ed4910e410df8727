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

  // Learned through the learn queue by one descriptor with a new source
  task learn_one(logic [47:0] mac, int service, int port);
    int entry;
    h.apb_write(h.REG_CTRL, 32'h3);
    h.clk_cycles(24);
    h.learn_next = 1;
    h.send(h.make_desc(0, port, service, h.unknown_mac(), mac, 48'd0));
    h.learn_next = 0;
    h.clk_cycles(200);
    h.apb_write(h.REG_CTRL, 32'h1);
    h.clk_cycles(24);
    entry = h.free_entry();
    h.entry_valid[entry]   = 1;
    h.entry_mac[entry]     = mac;
    h.entry_service[entry] = service;
    h.entry_way[entry]     = -1;
    h.entry_remote[entry]  = 0;
    h.entry_port[entry]    = port;
    h.entry_peer[entry]    = -1;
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
    load_entries(48'h0200_0000_1000);
    h.table_expect(0, 1, h.customer_index(17, 48'h0200_0000_1002), h.customer_key_word(17, 48'h0200_0000_1002),
                   16'h0012, "entry after loading");
    h.table_expect(1, 1, h.backbone_index(PEER_1), {16'h0103, PEER_1}, 16'h0, "peer after loading");
    learn_one(48'h0200_0000_2001, 19, 7);
    h.note("lookups with the rail on");
    h.traffic_on = 1;
    h.clk_cycles(1500);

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

    // The clear after power-up removed every entry
    h.note("lookups of the entries from before the power-down");
    for (int entry = 0; entry < old_count; entry++)
      h.send(h.make_desc(0, 2, old_service[entry], old_mac[entry], old_mac[entry], 48'd0));
    h.drain();
    h.table_expect(0, 1, h.customer_index(17, 48'h0200_0000_1002), 64'd0, 16'd0, "entry after the clear");
    h.table_expect(1, 1, h.backbone_index(PEER_1), 64'd0, 16'd0, "peer after the clear");

    h.note("reload and lookups with the rail on");
    load_entries(48'h0200_0000_3000);
    h.traffic_on = 1;
    h.clk_cycles(1500);
    h.drain();
    h.clk_cycles(20);
    h.summary("power_sequence", 1000, 200);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("power_sequence: FAIL, watchdog");
    $finish;
  end

endmodule
