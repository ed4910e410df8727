// ============================================================================
// ple_netlist_harness.sv -- netlist, regulator, APB and lookup checker
// ============================================================================

`timescale 1ns/10ps

module ple_netlist_harness;

  localparam real CLK_HALF   = 4.0;
  localparam real PCLK_HALF  = 10.0;
  localparam int  ENTRIES    = 16;
  localparam int  APB_LIMIT  = 64;
  localparam int  ERROR_SHOWN = 40;

  // Regulator timing after a change of pwr_pbb_en (ns)
  localparam real RAIL_UP_NS   = 200.0;
  localparam real RAIL_GOOD_NS = 200.0;
  localparam real RAIL_DOWN_NS = 50.0;

  // Rail-good falls this long after the rail, longer in the quick power cycle
  real rail_low_ns = 50.0;

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h010;
  localparam logic [11:0] REG_PWR_CTRL    = 12'h020;
  localparam logic [11:0] REG_PWR_STATUS  = 12'h024;
  localparam logic [11:0] REG_PWR_FAULT   = 12'h028;
  localparam logic [11:0] REG_TBL_CMD     = 12'h040;
  localparam logic [11:0] REG_TBL_DATA0   = 12'h044;
  localparam logic [11:0] REG_TBL_DATA1   = 12'h048;
  localparam logic [11:0] REG_TBL_DATA2   = 12'h04C;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h0C0;
  localparam logic [11:0] REG_BIST_STATUS = 12'h0C4;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h0C8;
  localparam logic [11:0] REG_BIST_TESTED = 12'h0CC;
  localparam logic [11:0] REG_FLOOD_LIST  = 12'h800;

  localparam logic [1:0] ACTION_FILTER   = 2'd0;
  localparam logic [1:0] ACTION_LOCAL    = 2'd1;
  localparam logic [1:0] ACTION_BACKBONE = 2'd2;
  localparam logic [1:0] ACTION_FLOOD    = 2'd3;

  // Lookup state the bench relies on
  localparam int READY_NO     = 0;
  localparam int READY_YES    = 1;
  localparam int READY_EITHER = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         pclk         = 1'b0;
  logic         rst_n        = 1'b0;
  logic         presetn      = 1'b0;
  logic         desc_valid   = 1'b0;
  logic [189:0] desc_data    = '0;
  logic [11:0]  paddr        = '0;
  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [31:0]  pwdata       = '0;
  logic         pwr_pbb_good = 1'b0;
  wire          desc_ready;
  wire          res_valid;
  wire  [79:0]  res_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          pwr_pbb_en;
  wire  [15:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;

  // pclk is asynchronous to clk, so its edges start off the clk grid
  initial begin
    #3.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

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

  `include "pbb_rail.svh"
  `include "macro_pins.svh"

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;
  int errors_shown = 0;

  function void fail(string text);
    errors++;
    errors_shown++;
    if (errors_shown <= ERROR_SHOWN)
      $display("FAIL %0d ns: %s", $time, text);
  endfunction

  function void note(string text);
    $display("note %0d ns: %s", $time, text);
  endfunction

  // ==========================================================================
  // Regulator
  // ==========================================================================

  // The rail is off from the start. When it comes back every switched flop,
  // latch and SRAM word starts unknown, and rail-good follows later.
  bit rail_up    = 0;
  int rail_downs = 0;
  int rail_ups   = 0;

  initial begin
    rail_force();
    forever begin
      wait (pwr_pbb_en === 1'b1);
      #(RAIL_UP_NS);
      rail_corrupt();
      rail_release();
      rail_up = 1;
      rail_ups++;
      #(RAIL_GOOD_NS);
      pwr_pbb_good = 1'b1;
      wait (pwr_pbb_en === 1'b0);
      #(RAIL_DOWN_NS);
      rail_force();
      rail_up = 0;
      rail_downs++;
      #(rail_low_ns);
      pwr_pbb_good = 1'b0;
    end
  end

  // ==========================================================================
  // Unknown values at the ports
  // ==========================================================================

  localparam int PORTS_CHECKED = 8;

  bit          monitor_on   = 0;
  int          clk_samples  = 0;
  int          pclk_samples = 0;
  int          unknown_count [PORTS_CHECKED];
  logic [15:0] scan_out_unknown = '0;
  string       port_name [PORTS_CHECKED] = '{"desc_ready", "res_valid", "res_data", "scan_out", "prdata",
                                             "pready", "pslverr", "pwr_pbb_en"};

  // Each port reports its first three unknown samples and counts the rest
  function void unknown_seen(int port, string value);
    unknown_count[port]++;
    if (unknown_count[port] <= 3)
      fail($sformatf("unknown %s %s", port_name[port], value));
    else
      errors++;
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      clk_samples++;
      if ($isunknown(desc_ready))
        unknown_seen(0, $sformatf("%b", desc_ready));
      if ($isunknown(res_valid))
        unknown_seen(1, $sformatf("%b", res_valid));
      if ($isunknown(res_data))
        unknown_seen(2, $sformatf("%h", res_data));
      if ($isunknown(scan_out)) begin
        unknown_seen(3, $sformatf("%b", scan_out));
        for (int chain = 0; chain < 16; chain++)
          if ($isunknown(scan_out[chain]))
            scan_out_unknown[chain] = 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    if (monitor_on) begin
      pclk_samples++;
      if ($isunknown(prdata))
        unknown_seen(4, $sformatf("%h", prdata));
      if ($isunknown(pready))
        unknown_seen(5, $sformatf("%b", pready));
      if ($isunknown(pslverr))
        unknown_seen(6, $sformatf("%b", pslverr));
      if ($isunknown(pwr_pbb_en))
        unknown_seen(7, $sformatf("%b", pwr_pbb_en));
    end
  end

  // Outputs between the edges, 10 ps after every change
  int unknown_between = 0;

  always @(desc_ready, res_valid, res_data, scan_out, prdata, pready, pslverr, pwr_pbb_en) begin
    bit [PORTS_CHECKED-1:0] unknown;
    #0.01;
    unknown = {$isunknown(pwr_pbb_en), $isunknown(pslverr), $isunknown(pready), $isunknown(prdata),
               $isunknown(scan_out), $isunknown(res_data), $isunknown(res_valid), $isunknown(desc_ready)};
    if (monitor_on && unknown != 0) begin
      unknown_between++;
      for (int port = 0; port < PORTS_CHECKED; port++)
        if (unknown[port] && unknown_between <= 3)
          fail($sformatf("unknown %s between edges", port_name[port]));
      if (unknown_between > 3)
        errors++;
    end
  end

  // ==========================================================================
  // Quiet edges at the macro pins
  // ==========================================================================

  // A_MEN and A_BIST_MEN must be low at the last edge before A_BIST_EN
  // changes and at the first edge after. Switched macros count only while
  // their rail is up.
  logic macro_last_enable [MACROS];
  bit   macro_seen        [MACROS];
  int   macro_quiet_run   [MACROS];
  int   macro_quiet_after [MACROS];
  int   macro_changes     [MACROS];
  int   quiet_before_least = 1 << 30;
  int   quiet_after_least  = 1 << 30;

  initial
    for (int macro = 0; macro < MACROS; macro++)
      macro_quiet_after[macro] = -1;

  function void macro_edge(int macro, logic men, logic bist_men, logic bist_enable);
    bit quiet;
    if (!monitor_on || (macro_switched[macro] && !rail_up)) begin
      macro_seen[macro] = 0;
      return;
    end
    quiet = (men === 1'b0 && bist_men === 1'b0);
    if (macro_seen[macro] && bist_enable !== macro_last_enable[macro]) begin
      macro_changes[macro]++;
      if ($isunknown(bist_enable))
        fail($sformatf("%s: A_BIST_EN unknown", macro_name[macro]));
      else if (macro_quiet_run[macro] == 0)
        fail($sformatf("%s: A_MEN or A_BIST_MEN high at the edge before A_BIST_EN went to %b",
                       macro_name[macro], bist_enable));
      else if (!quiet)
        fail($sformatf("%s: A_MEN %b A_BIST_MEN %b at the first edge with A_BIST_EN %b", macro_name[macro],
                       men, bist_men, bist_enable));
      if (macro_quiet_run[macro] < quiet_before_least)
        quiet_before_least = macro_quiet_run[macro];
      macro_quiet_after[macro] = 0;
    end
    if (macro_quiet_after[macro] >= 0) begin
      if (quiet)
        macro_quiet_after[macro]++;
      else begin
        if (macro_quiet_after[macro] < quiet_after_least)
          quiet_after_least = macro_quiet_after[macro];
        macro_quiet_after[macro] = -1;
      end
    end
    macro_quiet_run[macro]   = quiet ? macro_quiet_run[macro] + 1 : 0;
    macro_last_enable[macro] = bist_enable;
    macro_seen[macro]        = 1;
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================

  function string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  function string ending(bit error);
    return error ? "with pslverr" : "without pslverr";
  endfunction

  task apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                  output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'd0;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > APB_LIMIT) begin
        fail($sformatf("APB %s of %03h did not end within %0d cycles", access_name(write), address,
                       APB_LIMIT));
        break;
      end
    end
    read_data = prdata;
    error     = (pslverr !== 1'b0);
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    apb_access(address, 1, data, unused, error);
    if (error != expect_error)
      fail($sformatf("APB write of %03h ended %s", address, ending(error)));
  endtask

  task apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(address, 0, 32'd0, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of %03h ended %s", address, ending(error)));
  endtask

  task apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", what, value, expected, mask));
  endtask

  task wait_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int limit,
                     string what);
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      apb_read(address, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: register %03h still reads %08h after %0d reads", what, address, value, limit));
  endtask

  task clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic logic [15:0] crc16(logic [63:0] data, int bits);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'd0;
    for (int bit_index = bits - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ data[bit_index];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic int customer_index(int service, logic [47:0] mac);
    return int'(crc16({7'd0, 9'(service), mac}, 57) & 16'h01FF);
  endfunction

  function automatic int backbone_index(logic [47:0] mac);
    return int'(crc16({16'd0, mac}, 48) & 16'h00FF);
  endfunction

  // The check values of the interface datasheet
  task check_hash();
    if (crc16({7'd0, 9'd5, 48'h020000000001}, 57) !== 16'hE2C6
        || crc16({7'd0, 9'd511, 48'hFFFFFFFFFFFF}, 57) !== 16'h757D
        || crc16({16'd0, 48'h001B21000A0B}, 48) !== 16'hF7FF)
      fail("bench hash disagrees with the check values");
  endtask

  // ==========================================================================
  // Table contents known to the bench
  // ==========================================================================

  logic [31:0] flood [512];

  `include "ple_lookup_rule.svh"

  bit          entry_valid   [ENTRIES];
  logic [47:0] entry_mac     [ENTRIES];
  int          entry_service [ENTRIES];
  int          entry_way     [ENTRIES];

  bit          peer_valid  [2];
  logic [47:0] peer_mac    [2];
  int          peer_index  [2];
  bit          peer_uplink [2];

  task forget_tables();
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_valid[entry] = 0;
    for (int peer = 0; peer < 2; peer++)
      peer_valid[peer] = 0;
    rule_clear();
  endtask

  task forget_flood();
    for (int service = 0; service < 512; service++)
      flood[service] = 32'd0;
  endtask

  function automatic int free_entry();
    for (int entry = 0; entry < ENTRIES; entry++)
      if (!entry_valid[entry])
        return entry;
    return -1;
  endfunction

  // ==========================================================================
  // Table access over APB
  // ==========================================================================

  function automatic logic [31:0] table_command(bit backbone, int way, int index, bit write);
    return {18'd0, write, backbone, 1'b0, 2'(way), 9'(index)};
  endfunction

  function automatic logic [63:0] customer_key_word(int service, logic [47:0] mac);
    return {3'd0, 2'd0, 1'b0, 1'b1, 9'(service), mac};
  endfunction

  task table_write(bit backbone, int way, int index, logic [63:0] word, logic [15:0] result);
    apb_write(REG_TBL_DATA0, word[31:0]);
    apb_write(REG_TBL_DATA1, word[63:32]);
    apb_write(REG_TBL_DATA2, {16'd0, result});
    apb_write(REG_TBL_CMD, table_command(backbone, way, index, 1));
  endtask

  task table_expect(bit backbone, int way, int index, logic [63:0] word, logic [15:0] result, string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] extra;
    apb_write(REG_TBL_CMD, table_command(backbone, way, index, 0));
    apb_read(REG_TBL_DATA0, low);
    apb_read(REG_TBL_DATA1, high);
    apb_read(REG_TBL_DATA2, extra);
    if ({high, low} !== word || extra[15:0] !== result)
      fail($sformatf("%s: table %0d way %0d index %0d reads %h %h, expected %h %h", what, backbone, way, index,
                     {high, low}, extra[15:0], word, result));
  endtask

  // Peer in backbone way 'peer' at its hashed index
  task load_peer(int peer, logic [47:0] mac, bit uplink);
    int          index;
    logic [63:0] word;
    index = backbone_index(mac);
    word  = {7'd0, 1'b0, 3'd0, 2'd0, 1'b0, 1'b1, uplink, mac};
    table_write(1, peer, index, word, 16'd0);
    rule_write_backbone(peer, index, word);
    peer_valid[peer]  = 1;
    peer_mac[peer]    = mac;
    peer_index[peer]  = index;
    peer_uplink[peer] = uplink;
  endtask

  // Customer entry with a local port, or with a peer when peer >= 0
  task load_customer(int way, int service, logic [47:0] mac, int port, int peer = -1);
    int          entry;
    int          index;
    logic [15:0] result;
    index = customer_index(service, mac);
    for (int other = 0; other < ENTRIES; other++)
      if (entry_valid[other] && entry_way[other] == way
          && customer_index(entry_service[other], entry_mac[other]) == index)
        fail("bench loads two customer entries into one location");
    if (peer >= 0)
      result = {3'd0, rule_backbone[peer][peer_index[peer]][55:53], 1'(peer), 8'(peer_index[peer]), 1'b1};
    else
      result = {11'd0, 4'(port), 1'b0};
    table_write(0, way, index, customer_key_word(service, mac), result);
    rule_write_customer(way, index, customer_key_word(service, mac), result);
    entry = free_entry();
    entry_valid[entry]   = 1;
    entry_mac[entry]     = mac;
    entry_service[entry] = service;
    entry_way[entry]     = way;
  endtask

  // Entry written by the learn engine
  task learned_customer(logic [47:0] mac, int service, int port, bit decap, logic [47:0] bsa);
    int entry;
    if (rule_learn_customer(mac, 9'(service), 4'(port), decap, bsa) < 0)
      fail($sformatf("the lookup rule refuses the learn of %012h", mac));
    entry = free_entry();
    entry_valid[entry]   = 1;
    entry_mac[entry]     = mac;
    entry_service[entry] = service;
    entry_way[entry]     = -1;
  endtask

  task write_flood(int service, logic [31:0] bitmap);
    apb_write(REG_FLOOD_LIST + 12'(4 * service), bitmap);
    flood[service] = bitmap;
  endtask

  // ==========================================================================
  // Expected results
  // ==========================================================================

  function automatic logic [79:0] expected_result(logic [189:0] d, bit ready);
    return rule_lookup(d, flood[d[13:5]], ready);
  endfunction

  // ==========================================================================
  // Descriptors and results
  // ==========================================================================

  longint      edge_count  = 0;
  int          ready_state = READY_NO;
  bit          learn_next  = 0;
  bit          ready_forbidden = 0;
  bit          learn_flags_free = 0;

  // A rail-good left over from the last power-up must never be taken
  longint enable_fall_edge = 0;

  always @(posedge pwr_pbb_en)
    if (monitor_on && pwr_pbb_good !== 1'b0)
      fail("pwr_pbb_en rose while pwr_pbb_good was still high");

  always @(negedge pwr_pbb_en)
    enable_fall_edge = edge_count;

  longint      flight_edge  [$];
  logic [79:0] flight_on    [$];
  logic [79:0] flight_off   [$];
  int          flight_state [$];
  logic [79:0] flight_flags [$];
  bit          flight_free  [$];

  int results       = 0;
  int results_ready = 0;
  int results_off   = 0;
  int count_action [4];
  int count_sa_hit  = 0;
  int count_learned = 0;

  // Ports are sampled at the rising edge, 100 ps before the outputs move
  always @(posedge clk) begin
    edge_count++;

    // Acceptance edge E0, result sampled at E9
    if (monitor_on && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      if (ready_forbidden)
        fail("descriptor accepted while lookups are held off");
      flight_edge.push_back(edge_count + 9);
      flight_on.push_back(expected_result(desc_data, 1));
      flight_off.push_back(expected_result(desc_data, 0));
      flight_state.push_back(ready_state);
      flight_flags.push_back(learn_next ? {2'b01, 78'd0} : 80'd0);
      flight_free.push_back(learn_flags_free);
    end

    if (monitor_on && res_valid === 1'b1)
      check_result();
    else if (flight_edge.size() > 0 && flight_edge[0] <= edge_count) begin
      fail($sformatf("no result at edge %0d", flight_edge[0]));
      void'(flight_edge.pop_front());
      void'(flight_on.pop_front());
      void'(flight_off.pop_front());
      void'(flight_state.pop_front());
      void'(flight_flags.pop_front());
      void'(flight_free.pop_front());
    end
  end

  task check_result();
    longint      due;
    logic [79:0] on;
    logic [79:0] off;
    int          state;
    logic [79:0] flags;
    bit          matches_on;
    bit          matches_off;
    if (flight_edge.size() == 0) begin
      fail($sformatf("result %h with no descriptor in flight", res_data));
      return;
    end
    due   = flight_edge.pop_front();
    on    = flight_on.pop_front();
    off   = flight_off.pop_front();
    state = flight_state.pop_front();
    flags = flight_flags.pop_front();
    on    = on | flags;
    if (flight_free.pop_front())
      on[79:78] = res_data[79:78];
    results++;
    if (due != edge_count)
      fail($sformatf("result at edge %0d, expected at edge %0d", edge_count, due));
    if (state != ready_state)
      state = READY_EITHER;
    matches_on  = (res_data === on);
    matches_off = (res_data === off);
    if (state == READY_YES && !matches_on)
      fail($sformatf("result %h, expected %h with the switched domain ready", res_data, on));
    else if (state == READY_NO && !matches_off)
      fail($sformatf("result %h, expected %h with the switched domain not ready", res_data, off));
    else if (state == READY_EITHER && !matches_on && !matches_off)
      fail($sformatf("result %h, expected %h (ready) or %h (not ready)", res_data, on, off));
    results_ready += (state == READY_YES);
    results_off   += (state == READY_NO);
    count_action[res_data[9:8]]++;
    count_sa_hit  += res_data[77];
    count_learned += res_data[78];
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit          traffic_on = 0;
  int          traffic_sent = 0;
  int          service_first = 16;
  int          service_count = 4;
  int          decap_percent = 30;
  logic [7:0]  tag = 8'd0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  function automatic logic [47:0] unknown_mac();
    return {8'h0A, 8'(random_below(256)), 16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // A MAC of the given service from the loaded entries, or an unknown one
  function automatic logic [47:0] pick_mac(int service, int known_percent);
    int choice;
    if (random_below(100) < known_percent) begin
      choice = random_below(ENTRIES);
      for (int step = 0; step < ENTRIES; step++) begin
        if (entry_valid[(choice + step) % ENTRIES] && entry_service[(choice + step) % ENTRIES] == service)
          return entry_mac[(choice + step) % ENTRIES];
      end
    end
    return unknown_mac();
  endfunction

  function automatic logic [189:0] make_desc(bit decap, int port, int service, logic [47:0] da,
                                             logic [47:0] sa, logic [47:0] bsa);
    tag++;
    return {tag, bsa, sa, da, 24'(random_below(1 << 24)), 9'(service), 4'(port), decap};
  endfunction

  function automatic logic [189:0] random_desc();
    int          service;
    bit          decap;
    int          port;
    logic [47:0] bsa;
    int          peer;
    service = service_first + random_below(service_count);
    decap   = random_below(100) < decap_percent;
    port    = decap ? 12 + random_below(2) : random_below(12);
    bsa     = 48'd0;
    if (decap) begin
      peer = random_below(3);
      bsa  = (peer < 2 && peer_valid[peer]) ? peer_mac[peer] : unknown_mac();
    end
    return make_desc(decap, port, service, pick_mac(service, 70), pick_mac(service, 50), bsa);
  endfunction

  // One descriptor, held until accepted
  task send(logic [189:0] d);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data  = d;
    do
      @(posedge clk);
    while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    traffic_sent++;
  endtask

  initial begin
    forever begin
      if (traffic_on) begin
        send(random_desc());
        repeat (random_below(4))
          @(negedge clk);
      end else
        @(negedge clk);
    end
  end

  // Traffic off and every result delivered
  task drain();
    traffic_on = 0;
    wait (desc_valid === 1'b0);
    while (flight_edge.size() > 0)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Start and summary
  // ==========================================================================

  task reset_all();
    check_hash();
    forget_tables();
    forget_flood();
    rst_n   = 1'b0;
    presetn = 1'b0;
    clk_cycles(20);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1;

    // The flood list is cleared after rst_n before desc_ready rises
    wait (desc_ready === 1'b1);
    note($sformatf("desc_ready rose %0d cycles after rst_n", edge_count - 21));
  endtask

  task power_up(string what);
    forget_tables();
    ready_state = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    power_up_wait(what);
  endtask

  task power_up_wait(string what);
    wait_register(REG_PWR_STATUS, 32'h74, 32'h77, 400, what);
    wait_register(REG_STATUS, 32'h2, 32'h2, 20, what);
    clk_cycles(16);
    ready_state = READY_YES;
  endtask

  task power_down(string what);
    ready_state = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd0);
    wait_register(REG_PWR_STATUS, 32'h00, 32'h67, 400, what);
    wait (rail_up == 0);
    clk_cycles(16);
    ready_state = READY_NO;
  endtask

  // presetn alone in mid-traffic. The clamps close within four clk cycles of
  // its fall, so a descriptor accepted six edges later must see a miss.
  // Until then the clk copy of CTRL may already be back at its reset value,
  // with learning on, so the learn flags of those results are free.
  task presetn_pulse(string what);
    longint fall_edge;
    ready_state      = READY_EITHER;
    learn_flags_free = 1;
    @(negedge pclk);
    #(0.5 + random_below(19));
    presetn   = 1'b0;
    fall_edge = edge_count;
    clk_cycles(6);
    ready_state      = READY_NO;
    learn_flags_free = 0;
    repeat (5)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    for (int cycle = 0; cycle < 400 && rail_up; cycle++)
      @(posedge clk);
    if (rail_up)
      fail($sformatf("%s: rail still on 400 cycles after presetn", what));
    else
      note($sformatf("%s: pwr_pbb_en fell %0d clk edges after presetn", what, enable_fall_edge - fall_edge));
    apb_expect(REG_PWR_STATUS, 32'h00, 32'h67, {what, ": PWR_STATUS after presetn"});
    apb_expect(REG_PWR_CTRL, 32'h0, 32'h1, {what, ": PWR_CTRL after presetn"});
    apb_expect(REG_CTRL, 32'h3, 32'h7, {what, ": CTRL after presetn"});
  endtask

  function void summary(string bench, int minimum_results, int minimum_off);
    $display("%s: %0d results, %0d of them with the switched domain ready, %0d with it off or clamped",
             bench, results, results_ready, results_off);
    $display("%s: filter %0d, local %0d, backbone %0d, flood %0d, sa_hit %0d, learn_queued %0d", bench,
             count_action[0], count_action[1], count_action[2], count_action[3], count_sa_hit, count_learned);
    $display("%s: %0d clk and %0d pclk samples of the outputs, rail up %0d times, down %0d times", bench,
             clk_samples, pclk_samples, rail_ups, rail_downs);
    for (int port = 0; port < PORTS_CHECKED; port++)
      if (unknown_count[port] > 0)
        $display("%s: %0d samples of %s unknown", bench, unknown_count[port], port_name[port]);
    if (unknown_count[3] > 0)
      $display("%s: scan_out unknown on chains %b", bench, scan_out_unknown);
    if (unknown_between > 0)
      $display("%s: %0d changes of the outputs to an unknown value between edges", bench, unknown_between);
    if (results < minimum_results)
      fail($sformatf("only %0d results, at least %0d expected", results, minimum_results));
    if (results_off < minimum_off)
      fail($sformatf("only %0d results with the switched domain off, at least %0d expected", results_off,
                     minimum_off));
    for (int action = 0; action < 4; action++)
      if (count_action[action] == 0)
        fail($sformatf("no result with action %0d", action));
    if (count_sa_hit == 0)
      fail("no result with sa_hit");
    if (errors == 0)
      $display("%s: PASS", bench);
    else
      $display("%s: FAIL, %0d errors", bench, errors);
  endfunction

endmodule
