// ============================================================================
// brolga_ple_tb.sv -- Self-checking top-level testbench of Brolga-PLE
// ============================================================================

`timescale 1ns/1ps

import ple_model_pkg::*;

// ============================================================================
// Ports of the block, as the bench class sees them
// ============================================================================

interface brolga_ple_ports;

  logic         clk;
  logic         rst_n        = 1'b0;
  logic         desc_valid   = 1'b0;
  logic         desc_ready;
  logic [189:0] desc_data    = '0;
  logic         res_valid;
  logic [79:0]  res_data;
  logic         pclk;
  logic         presetn      = 1'b0;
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

endinterface

// ============================================================================
// Bench: stimulus, monitors, scoreboard and tests
// ============================================================================

class ple_bench;

  virtual brolga_ple_ports port;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name    = "";
  int          seed         = 1;
  int unsigned random_state = 32'h1234_5678;
  int          errors       = 0;
  real         clk_period_ns = 8.0;
  real         pclk_half_ns  = 10.006;
  real         pclk_start_ns = 3.0;
  ple_model    model;

  function void fail(string message);
    errors++;
    if (errors <= 25)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= 25) begin
      $display("[%0.1f ns] stopping after %0d errors", $realtime, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  longint edge_count = 0;
  task count_edges();
    forever begin
      @(posedge port.clk);
      edge_count++;
    end
  endtask

  longint pclk_count = 0;
  task count_pclk();
    forever begin
      @(posedge port.pclk);
      pclk_count++;
    end
  endtask

  task clk_cycles(int count);
    repeat (count) @(negedge port.clk);
  endtask

  task pclk_cycles(int count);
    repeat (count) @(negedge port.pclk);
  endtask

  // Port changes from the test thread happen 2 ns after a rising edge
  task after_clk_edge();
    @(posedge port.clk);
    #2;
  endtask

  task after_pclk_edge();
    @(posedge port.pclk);
    #2;
  endtask

  // ==========================================================================
  // Regulator of VDD_PBB
  // ==========================================================================

  typedef enum int {RAIL_FOLLOW, RAIL_STUCK_LOW, RAIL_STUCK_HIGH} rail_mode_e;

  rail_mode_e rail_mode       = RAIL_FOLLOW;
  bit         rail_dip        = 0;
  real        rail_rise_ns    = 400.0;
  real        rail_fall_ns    = 200.0;
  logic       rail_enable_seen = 1'b0;
  real        rail_change_ns  = 0.0;

  task regulator();
    forever begin
      @(negedge port.clk);
      begin : regulator_cycle
      if (port.pwr_pbb_en !== rail_enable_seen) begin
        rail_enable_seen = port.pwr_pbb_en;
        rail_change_ns   = $realtime;
      end
      case (rail_mode)
        RAIL_STUCK_LOW:  port.pwr_pbb_good = 1'b0;
        RAIL_STUCK_HIGH: port.pwr_pbb_good = 1'b1;
        default:
          if (rail_dip)
            port.pwr_pbb_good = 1'b0;
          else if (rail_enable_seen === 1'b1 && $realtime - rail_change_ns >= rail_rise_ns)
            port.pwr_pbb_good = 1'b1;
          else if (rail_enable_seen !== 1'b1 && $realtime - rail_change_ns >= rail_fall_ns)
            port.pwr_pbb_good = 1'b0;
      endcase
      end
    end
  endtask

  // A sequencer must see rail-good low before it raises the enable again
  bit   rail_low_needed = 0;
  logic rail_enable_last = 1'b0;
  task rail_order();
    forever begin
      @(negedge port.clk);
      begin : rail_order_cycle
      if (monitor_on) begin
        if (rail_enable_last === 1'b1 && port.pwr_pbb_en === 1'b0)
          rail_low_needed = 1;
        if (port.pwr_pbb_good === 1'b0)
          rail_low_needed = 0;
        if (rail_enable_last === 1'b0 && port.pwr_pbb_en === 1'b1 && rail_low_needed)
          fail("pwr_pbb_en rose again before pwr_pbb_good had fallen");
      end
      rail_enable_last = port.pwr_pbb_en;
      end
    end
  endtask

  // ==========================================================================
  // Descriptor source, result monitor and scoreboard
  // ==========================================================================

  typedef struct {
    int          action;
    int          egress;
    int          bitmap;
    int          da_hit;
    int          sa_hit;
    int          queued;
    int          dropped;
    bit          check_bda;
    logic [47:0] bda;
  } expect_t;

  typedef struct {
    desc_t   desc;
    longint  not_before;
    expect_t expected;
  } offer_t;

  typedef struct {
    desc_t   desc;
    longint  accept_edge;
    expect_t expected;
  } flight_t;

  offer_t  source_queue [$];
  flight_t flight [$];
  longint  source_clock  = 0;
  logic [7:0] next_tag   = 8'd0;
  bit      monitor_on    = 0;
  bit      strict_offer  = 0;
  int      bench_ready   = READY_NO;
  bit      phase_known   = 0;
  int      phase0_parity = 0;
  logic    ready_last    = 1'b0;
  int      max_latency   = 0;
  longint  accepted_total = 0;
  longint  results_total  = 0;
  longint  strict_misses  = 0;

  bit      ring_accepted [64];
  bit      ring_decap [64];
  longint  ring_customer_free [64];
  longint  ring_backbone_free [64];
  int      ring_ready [64];
  longint  customer_free_total = 0;
  longint  backbone_free_total = 0;

  // rst_n release watch and pwr_pbb_en fall for the clamp order
  bit      ready_watch    = 0;
  longint  release_edge   = 0;
  int      ready_cycle    = 0;
  longint  enable_low_edge = -1;
  logic    enable_seen    = 1'b0;
  bit      rst_n_held     = 0;

  // Statistics of desc_ready over a window
  longint  window_start   = 0;
  longint  window_accepts = 0;
  longint  window_closed  = 0;
  bit      window_on      = 0;

  function expect_t no_expect();
    expect_t e;
    e.action    = -1;
    e.egress    = -1;
    e.bitmap    = -1;
    e.da_hit    = -1;
    e.sa_hit    = -1;
    e.queued    = -1;
    e.dropped   = -1;
    e.check_bda = 0;
    e.bda       = 48'd0;
    return e;
  endfunction

  function int ready_over(longint accept_edge);
    int yes;
    int no;
    yes = 0;
    no  = 0;
    for (longint e = accept_edge; e <= accept_edge + LATENCY; e++)
      case (ring_ready[e % 64])
        READY_YES: yes++;
        READY_NO:  no++;
        default: begin yes++; no++; end
      endcase
    if (no == 0)
      return READY_YES;
    if (yes == 0)
      return READY_NO;
    return READY_EITHER;
  endfunction

  function void check_expected(flight_t f, result_t r);
    expect_t e;
    e = f.expected;
    if ((e.action >= 0 && r.action != e.action[1:0]) ||
        (e.egress >= 0 && r.egress_port != e.egress[3:0]) ||
        (e.bitmap >= 0 && r.flood_bitmap != e.bitmap[13:0]) ||
        (e.da_hit >= 0 && r.da_hit != e.da_hit[0]) ||
        (e.sa_hit >= 0 && r.sa_hit != e.sa_hit[0]) ||
        (e.queued >= 0 && r.learn_queued != e.queued[0]) ||
        (e.dropped >= 0 && r.learn_dropped != e.dropped[0]) ||
        (e.check_bda && r.backbone_da != e.bda))
      fail($sformatf("directed check of %s\n    seen     %s\n    expected action %0d egress %0d bitmap %0d da_hit %0d sa_hit %0d queued %0d dropped %0d bda %s",
                     desc_text(f.desc), result_text(r), e.action, e.egress, e.bitmap, e.da_hit,
                     e.sa_hit, e.queued, e.dropped,
                     e.check_bda ? $sformatf("%012h", e.bda) : "-"));
  endfunction

  function void check_one(flight_t f, result_t r);
    desc_timing_t timing;
    string        report;
    bit           switched;
    longint       e;
    e = f.accept_edge;
    timing.accept_edge    = e;
    timing.customer_free0 = ring_customer_free[e % 64];
    timing.customer_free5 = ring_customer_free[(e + 5) % 64];
    timing.customer_free6 = ring_customer_free[(e + 6) % 64];
    timing.backbone_free0 = ring_backbone_free[e % 64];
    timing.backbone_free5 = ring_backbone_free[(e + 5) % 64];
    timing.backbone_free6 = ring_backbone_free[(e + 6) % 64];
    timing.ready          = ready_over(e);
    if (!model.check_result(f.desc, r, timing, report, switched))
      fail({"result differs from the model: ", report});
    check_expected(f, r);
    if (switched && enable_low_edge >= 0 && e + LATENCY >= enable_low_edge)
      fail($sformatf("result of %s came from the switched domain after pwr_pbb_en fell at edge %0d",
                     desc_text(f.desc), enable_low_edge));
  endfunction

  task cycle();
    forever begin
      @(negedge port.clk);
      begin : cycle_cycle
      longint  n;
      bit      accepted;
      bit      customer_busy;
      bit      backbone_busy;
      flight_t f;
      result_t r;
      int      latency;
      offer_t  o;

      n = edge_count + 1;

      // Results sampled at edge n
      if (monitor_on && port.rst_n === 1'b1) begin
        if (port.res_valid === 1'b1) begin
          if (flight.size() == 0)
            fail($sformatf("res_valid at edge %0d with no descriptor in flight", n));
          else begin
            f       = flight.pop_front();
            r       = result_t'(port.res_data);
            latency = int'(n - f.accept_edge - 1);
            results_total++;
            if (latency > max_latency)
              max_latency = latency;
            if (latency != LATENCY)
              fail($sformatf("result of tag %02h after %0d cycles, not %0d", f.desc.tag, latency, LATENCY));
            check_one(f, r);
          end
        end else if (port.res_valid !== 1'b0)
          fail("res_valid is unknown");
        if (flight.size() > 0 && n > flight[0].accept_edge + LATENCY + 1) begin
          f = flight.pop_front();
          fail($sformatf("no result for %s accepted at edge %0d", desc_text(f.desc), f.accept_edge));
        end
      end

      // Nothing leaves a block in reset
      if (monitor_on && port.rst_n === 1'b0 && rst_n_held) begin
        if (port.desc_ready !== 1'b0)
          fail("desc_ready is not 0 while rst_n is low");
        if (port.res_valid !== 1'b0)
          fail("res_valid is not 0 while rst_n is low");
      end

      // Descriptor offered for edge n
      accepted = 0;
      if (source_queue.size() > 0 && source_queue[0].not_before <= n && port.rst_n === 1'b1) begin
        port.desc_valid = 1'b1;
        port.desc_data  = source_queue[0].desc;
      end else
        port.desc_valid = 1'b0;

      if (monitor_on && port.rst_n === 1'b1) begin
        if (port.desc_ready === 1'b1 && ready_last === 1'b1)
          fail($sformatf("desc_ready is 1 in two consecutive cycles at edge %0d, %0d edges after the rst_n release", n, n - release_edge));
        if (port.desc_ready === 1'b1) begin
          phase_known   = 1;
          phase0_parity = int'(n % 2);
        end
        if (strict_offer && port.desc_valid && phase_known && int'(n % 2) == phase0_parity && port.desc_ready !== 1'b1) begin
          strict_misses++;
          fail($sformatf("descriptor offered in the phase-0 cycle before edge %0d was not accepted", n));
        end
        if (ready_watch) begin
          if (port.desc_ready === 1'b1) begin
            ready_watch = 0;
            ready_cycle = int'(n - release_edge);
            if (ready_cycle < READY_AFTER_RESET - 1 || ready_cycle > READY_AFTER_RESET + 1)
              fail($sformatf("desc_ready rose in cycle %0d after the rst_n release edge, not %0d",
                             ready_cycle, READY_AFTER_RESET));
          end else if (n - release_edge > READY_AFTER_RESET + 1) begin
            ready_watch = 0;
            ready_cycle = -1;
            fail($sformatf("desc_ready did not rise by cycle %0d after the rst_n release edge",
                           READY_AFTER_RESET + 1));
          end
        end
        if (window_on && int'(n % 2) == phase0_parity) begin
          if (port.desc_ready === 1'b1 && port.desc_valid)
            window_accepts++;
          if (port.desc_ready !== 1'b1)
            window_closed++;
        end
        if (port.desc_valid && port.desc_ready === 1'b1) begin
          o        = source_queue.pop_front();
          accepted = 1;
            flight.push_back('{desc: o.desc, accept_edge: n, expected: o.expected});
          accepted_total++;
          model.count_desc++;
        end
      end
      ready_last = (port.rst_n === 1'b1) ? port.desc_ready : 1'b0;

      // Free table slots at edge n
      ring_accepted[n % 64] = accepted;
      ring_decap[n % 64]    = accepted && port.desc_data[0];
      customer_busy = ring_accepted[(n - 2) % 64] || ring_accepted[(n - 3) % 64];
      backbone_busy = ring_decap[(n - 2) % 64];
      if (!customer_busy)
        customer_free_total++;
      if (!backbone_busy)
        backbone_free_total++;
      ring_customer_free[n % 64] = customer_free_total;
      ring_backbone_free[n % 64] = backbone_free_total;
      ring_ready[n % 64]         = bench_ready;

      // pwr_pbb_en fall, for the clamp order of results
      if (port.pwr_pbb_en === 1'b1)
        enable_low_edge = -1;
      else if (enable_seen === 1'b1)
        enable_low_edge = n;
      enable_seen = port.pwr_pbb_en;
    rst_n_held  = port.rst_n === 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function desc_t encap(int port, int service, logic [47:0] da, logic [47:0] sa);
    desc_t d;
    d             = '0;
    d.direction   = 1'b0;
    d.port        = port[3:0];
    d.service     = service[8:0];
    d.isid        = 24'hA00000 + service[23:0] * 24'd3;
    d.customer_da = da;
    d.customer_sa = sa;
    d.backbone_sa = {16'hBEEF, random_next()};
    return d;
  endfunction

  function desc_t decap(int uplink, int service, logic [47:0] da, logic [47:0] sa,
                                  logic [47:0] bsa);
    desc_t d;
    d             = '0;
    d.direction   = 1'b1;
    d.port        = uplink[3:0];
    d.service     = service[8:0];
    d.isid        = 24'hA00000 + service[23:0] * 24'd3;
    d.customer_da = da;
    d.customer_sa = sa;
    d.backbone_sa = bsa;
    return d;
  endfunction

  function logic [47:0] customer_mac(int group, int number);
    return {8'h02, group[7:0], 16'h0000, number[15:0]};
  endfunction

  function logic [47:0] peer_mac(int number);
    return {24'h001B21, 8'h00, number[15:0]};
  endfunction

  function logic [47:0] customer_mac_at(int service, int index, logic [47:0] start);
    logic [47:0] mac;
    mac = start;
    while (int'(customer_index(service[8:0], mac)) != index)
      mac = mac + 48'd1;
    return mac;
  endfunction

  // First index from start on, wrapping, whose ways the model holds empty
  function int free_customer_index(int start);
    int index;
    for (int k = 0; k < CUSTOMER_INDICES; k++) begin
      index = (start + k) % CUSTOMER_INDICES;
      if (!model.committed.customer_key[0][index][57] && !model.committed.customer_key[1][index][57] &&
          !model.committed.customer_key[2][index][57] && !model.committed.customer_key[3][index][57])
        return index;
    end
    fail("no customer index with four empty ways");
    return 0;
  endfunction

  // Never used since the last clear, so a write changes no generation
  function int free_backbone_index(int start);
    int index;
    for (int k = 0; k < BACKBONE_INDICES; k++) begin
      index = (start + k) % BACKBONE_INDICES;
      if (!model.committed.backbone[0][index][49] && !model.committed.backbone[0][index][56] &&
          !model.committed.backbone[1][index][49] && !model.committed.backbone[1][index][56])
        return index;
    end
    fail("no unused backbone index");
    return 0;
  endfunction

  function logic [47:0] peer_mac_at(int index, logic [47:0] start);
    logic [47:0] mac;
    mac = start;
    while (int'(backbone_index(mac)) != index)
      mac = mac + 48'd1;
    return mac;
  endfunction

  // Queue a descriptor; gap() spaces the next one
  task push(desc_t d, expect_t e = no_expect());
    offer_t o;
    d.tag        = next_tag;
    next_tag     = next_tag + 8'd1;
    o.desc       = d;
    o.not_before = source_clock;
    o.expected   = e;
    source_queue.push_back(o);
  endtask

  function void gap(int cycles);
    if (source_clock < edge_count)
      source_clock = edge_count;
    source_clock = source_clock + cycles;
  endfunction

  function expect_t expect_fields(int action, int egress = -1, int da_hit = -1,
                                            int sa_hit = -1, int queued = -1, int dropped = -1);
    expect_t e;
    e         = no_expect();
    e.action  = action;
    e.egress  = egress;
    e.da_hit  = da_hit;
    e.sa_hit  = sa_hit;
    e.queued  = queued;
    e.dropped = dropped;
    return e;
  endfunction

  task drain();
    while (source_queue.size() > 0 || flight.size() > 0)
      @(negedge port.clk);
  endtask

  // Idle long enough for every queued learn, then commit them in the model
  task settle(int cycles = 400);
    drain();
    clk_cycles(cycles);
    model.retire_all(edge_count);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_after_reset = 0;

  // One process drives the bus, so that the transfer is written once
  logic [11:0] apb_request_address = '0;
  bit          apb_request_write   = 0;
  logic [31:0] apb_request_data    = '0;
  int          apb_request_count   = 0;
  int          apb_done_count      = 0;
  logic [31:0] apb_reply_data      = '0;
  bit          apb_reply_error     = 0;
  int          apb_reply_waits     = 0;
  bit          apb_reply_completed = 0;

  // A read that follows the next transfer back to back, with psel held
  bit          apb_chain_pending   = 0;
  bit          apb_chain_busy      = 0;
  logic [11:0] apb_chain_address   = '0;
  logic [31:0] apb_chain_data      = '0;
  bit          apb_chain_error     = 0;
  int          apb_chain_waits     = 0;
  bit          apb_chain_completed = 0;

  // Setup phase from this falling edge, then the access phase until pready
  task apb_chained_read();
    port.penable = 1'b0;
    port.paddr   = apb_chain_address;
    port.pwrite  = 1'b0;
    port.pwdata  = 32'd0;
    @(negedge port.pclk);
    if (port.presetn !== 1'b1)
      return;
    port.penable = 1'b1;
    forever begin
      #(pclk_half_ns - 1.0);
      if (port.presetn !== 1'b1)
        break;
      if (port.pready === 1'b1) begin
        apb_chain_completed = 1;
        apb_chain_data      = port.prdata;
        apb_chain_error     = (port.pslverr === 1'b1);
        break;
      end
      apb_chain_waits++;
      if (apb_chain_waits >= APB_LIMIT)
        break;
      @(negedge port.pclk);
    end
    if (port.presetn === 1'b1)
      @(negedge port.pclk);
  endtask

  task apb_master();
    bit chained;
    begin : apb_master_body
    forever begin
      @(negedge port.pclk);
      chained = 0;
      if (apb_request_count != apb_done_count) begin
        apb_reply_data      = 32'd0;
        apb_reply_error     = 0;
        apb_reply_waits     = 0;
        apb_reply_completed = 0;
        if (port.presetn === 1'b1) begin
          port.psel    = 1'b1;
          port.penable = 1'b0;
          port.paddr   = apb_request_address;
          port.pwrite  = apb_request_write;
          port.pwdata  = apb_request_write ? apb_request_data : 32'd0;
          @(negedge port.pclk);
          if (port.presetn === 1'b1) begin
            port.penable = 1'b1;
            forever begin
              #(pclk_half_ns - 1.0);
              if (port.presetn !== 1'b1)
                break;
              if (port.pready === 1'b1) begin
                apb_reply_completed = 1;
                apb_reply_data      = port.prdata;
                apb_reply_error     = (port.pslverr === 1'b1);
                break;
              end
              apb_reply_waits++;
              if (apb_reply_waits >= APB_LIMIT)
                break;
              @(negedge port.pclk);
            end
            if (port.presetn === 1'b1)
              @(negedge port.pclk);
            if (apb_chain_pending && apb_reply_completed && port.presetn === 1'b1) begin
              chained        = 1;
              apb_chain_busy = 1;
              apb_done_count++;
              apb_chained_read();
            end
          end
          port.psel    = 1'b0;
          port.penable = 1'b0;
          port.pwrite  = 1'b0;
        end
        if (!chained)
          apb_done_count++;
        apb_chain_pending = 0;
        apb_chain_busy    = 0;
      end
    end
    end
  endtask

  task apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              output bit completed);
    while (apb_chain_busy)
      @(negedge port.pclk);
    if (apb_request_count != apb_done_count)
      fail("two APB requests at once");
    apb_request_address = address;
    apb_request_write   = write;
    apb_request_data    = data;
    apb_request_count++;
    while (apb_done_count != apb_request_count)
      @(negedge port.pclk);
    read_data = apb_reply_data;
    error     = apb_reply_error;
    waits     = apb_reply_waits;
    completed = apb_reply_completed;
  endtask

  function void apb_judge(logic [11:0] address, bit write, bit error, int waits,
                                    bit completed, bit expect_error);
    access_kind_e kind;
    kind = access_kind(address, write);
    if (!completed) begin
      if (port.presetn === 1'b1)
        fail($sformatf("APB %s of %03h did not end within %0d pclk cycles", write ? "write" : "read",
                       address, APB_LIMIT));
      return;
    end
    if (error != expect_error)
      fail($sformatf("APB %s of %03h ended %s, expected %s", write ? "write" : "read", address,
                     error ? "with pslverr" : "without pslverr", expect_error ? "pslverr" : "no error"));
    if (kind == ACCESS_PLAIN && waits != 0 && !apb_after_reset)
      fail($sformatf("APB %s of register %03h took %0d wait states", write ? "write" : "read",
                     address, waits));
  endfunction

  task apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          completed;
    apb_transfer(address, 1, data, unused, error, waits, completed);
    apb_judge(address, 1, error, waits, completed, expect_error);
  endtask

  task apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    int waits;
    bit completed;
    apb_transfer(address, 0, 32'd0, data, error, waits, completed);
    apb_judge(address, 0, error, waits, completed, expect_error);
  endtask

  // A write followed back to back by a read; the read is judged by apb_chain_judge
  task apb_write_then_read(logic [11:0] address, logic [31:0] data, logic [11:0] read_address);
    apb_chain_address   = read_address;
    apb_chain_data      = 32'd0;
    apb_chain_error     = 0;
    apb_chain_waits     = 0;
    apb_chain_completed = 0;
    apb_chain_pending   = 1;
    apb_write(address, data);
  endtask

  task apb_chain_judge(logic [31:0] expected, logic [31:0] mask, string what);
    while (apb_chain_busy)
      @(negedge port.pclk);
    apb_judge(apb_chain_address, 0, apb_chain_error, apb_chain_waits, apb_chain_completed, 0);
    if (apb_chain_completed && (apb_chain_data & mask) != (expected & mask))
      fail($sformatf("register %03h %s reads %08h, expected %08h under mask %08h", apb_chain_address, what,
                     apb_chain_data, expected, mask));
  endtask

  task apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %03h %s reads %08h, expected %08h under mask %08h", address, what,
                     value, expected, mask));
  endtask

  // ==========================================================================
  // Register-level helpers
  // ==========================================================================

  logic [31:0] ctrl_value = 32'h3;

  task write_ctrl(bit lookup, bit learn, bit aging);
    ctrl_value = {29'd0, aging, learn, lookup};
    apb_write(REG_CTRL, ctrl_value);
    // The clk domain takes its copy a few cycles after the write
    clk_cycles(24);
    model.learn_enable = learn;
    model.set_aging(aging, model.age_interval, edge_count);
  endtask

  task write_age_interval(int interval);
    apb_write(REG_AGE_INTERVAL, interval);
    clk_cycles(24);
    model.set_aging(model.aging_enable, interval, edge_count);
  endtask

  task flood_write(int service, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          completed;
    model.flood_write_start(service, value, edge_count);
    apb_transfer(REG_FLOOD_LIST + 12'(4 * service), 1, value, unused, error, waits, completed);
    apb_judge(REG_FLOOD_LIST + 12'(4 * service), 1, error, waits, completed, expect_error);
    model.flood_write_end(service, edge_count + 1, completed && !error);
  endtask

  task flood_check(int service);
    logic [31:0] value;
    apb_read(REG_FLOOD_LIST + 12'(4 * service), value);
    if (value != model.flood[service])
      fail($sformatf("flood list entry %0d reads %08h, model holds %08h", service, value, model.flood[service]));
  endtask

  task table_read(bit backbone, int way, int index, output logic [63:0] word,
                            output logic [15:0] result, output bit error);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] extra;
    logic [31:0] unused;
    int          waits;
    bit          completed;
    word   = 64'd0;
    result = 16'd0;
    apb_transfer(REG_TBL_CMD, 1, table_command(backbone, way, index, 0), unused, error, waits, completed);
    if (!completed) begin
      if (port.presetn === 1'b1)
        fail($sformatf("table read of %s way %0d index %0d did not end within %0d pclk cycles",
                       backbone ? "backbone" : "customer", way, index, APB_LIMIT));
      error = 1;
      return;
    end
    if (error)
      return;
    apb_read(REG_TBL_DATA0, low);
    apb_read(REG_TBL_DATA1, high);
    apb_read(REG_TBL_DATA2, extra);
    word   = {high, low};
    result = extra[15:0];
    if (backbone && extra != 32'd0)
      fail($sformatf("TBL_DATA2 reads %08h after a backbone read", extra));
  endtask

  task table_write(bit backbone, int way, int index, logic [63:0] word, logic [15:0] result,
                             output bit error);
    logic [31:0] unused;
    int          waits;
    bit          completed;
    apb_write(REG_TBL_DATA0, word[31:0]);
    apb_write(REG_TBL_DATA1, word[63:32]);
    apb_write(REG_TBL_DATA2, {16'd0, result});
    apb_transfer(REG_TBL_CMD, 1, table_command(backbone, way, index, 1), unused, error, waits, completed);
    if (!completed) begin
      if (port.presetn === 1'b1)
        fail($sformatf("table write of %s way %0d index %0d did not end within %0d pclk cycles",
                       backbone ? "backbone" : "customer", way, index, APB_LIMIT));
      error = 1;
      return;
    end
    if (!error) begin
      if (backbone)
        model.apb_backbone_write(way, index, word, edge_count);
      else
        model.apb_customer_write(way, index, word, result, edge_count);
    end
  endtask

  // Table write that must succeed
  task table_store(bit backbone, int way, int index, logic [63:0] word, logic [15:0] result = 16'd0);
    bit error;
    table_write(backbone, way, index, word, result, error);
    if (error)
      fail($sformatf("table write of %s way %0d index %0d ended with pslverr",
                     backbone ? "backbone" : "customer", way, index));
  endtask

  // Compares one entry with the model; only the valid bit of an invalid entry
  // counts unless whole is set
  task entry_check(bit backbone, int way, int index, bit whole = 0, string what = "");
    string       prefix;
    logic [63:0] word;
    logic [15:0] result;
    logic [63:0] expected;
    logic [15:0] expected_result;
    logic [63:0] mask;
    bit          error;
    prefix = (what == "") ? "" : {what, ": "};
    table_read(backbone, way, index, word, result, error);
    if (error) begin
      fail($sformatf("%stable read of %s way %0d index %0d ended with pslverr", prefix,
                     backbone ? "backbone" : "customer", way, index));
      return;
    end
    if (backbone) begin
      expected = model.committed.backbone[way][index];
      mask     = (expected[49] || whole) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h01E2_FFFF_FFFF_FFFF;
      if (model.ages_unknown)
        mask[52:51] = 2'b00;
      if ((word & mask) != (expected & mask))
        fail($sformatf("%sbackbone way %0d index %0d reads %016h, model holds %016h", prefix, way, index,
                       word, expected));
    end else begin
      expected        = model.committed.customer_key[way][index];
      expected_result = model.committed.customer_result[way][index];
      mask            = (expected[57] || whole) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0200_0000_0000_0000;
      if (model.ages_unknown)
        mask[60:59] = 2'b00;
      if ((word & mask) != (expected & mask) || ((expected[57] || whole) && result != expected_result))
        fail($sformatf("%scustomer way %0d index %0d reads %016h/%04h, model holds %016h/%04h", prefix, way,
                       index, word, result, expected, expected_result));
    end
  endtask

  task check_counters(string label);
    logic [31:0] value;
    range_t      expected;
    logic [11:0] address;
    apb_write(REG_CNT_SNAPSHOT, 32'd1);
    for (int k = 0; k < 10; k++) begin
      address  = REG_CNT_DESC + 12'(4 * k);
      expected = model.expected_counter(address);
      apb_read(address, value);
      if (longint'(value) < expected.low || longint'(value) > expected.high)
        fail($sformatf("%s: counter %03h reads %0d, expected %0d to %0d", label, address, value,
                       expected.low, expected.high));
    end
  endtask

  // ==========================================================================
  // Resets and power
  // ==========================================================================

  bit          powered          = 0;
  logic [10:0] bist_tested_last = '0;

  task wait_status(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int limit,
                             string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    forever begin
      apb_read(address, value);
      if ((value & mask) == (expected & mask))
        return;
      polls++;
      if (polls >= limit) begin
        fail($sformatf("%s: register %03h still reads %08h after %0d polls", what, address, value, polls));
        return;
      end
    end
  endtask

  task power_up();
    model.domain_cleared();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h0000_0074, 32'h0000_0077, 400, "power-up");
    wait_status(REG_STATUS, 32'h2, 32'h2, 20, "power-up");
    clk_cycles(16);
    bench_ready = READY_YES;
    powered     = 1;
  endtask

  task power_down();
    model.domain_stopping();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd0);
    wait_status(REG_PWR_STATUS, 32'h0000_0000, 32'h0000_0067, 400, "power-down");
    clk_cycles(16);
    bench_ready = READY_NO;
    powered     = 0;
  endtask

  // rst_n low for a number of clk cycles; the clk domain forgets its flight
  task pulse_rst_n(int cycles, bit watch_ready = 1);
    after_clk_edge();
    port.rst_n = 1'b0;
    flight.delete();
    model.domain_cleared();
    model.reset_counts();
    model.flood_cleared();
    bench_ready = READY_NO;
    phase_known = 0;
    bist_tested_last = '0;
    repeat (cycles)
      @(posedge port.clk);
    #2;
    port.rst_n        = 1'b1;
    release_edge = edge_count + 1;
    ready_watch  = watch_ready;
    if (powered)
      bench_ready = READY_EITHER;
  endtask

  // Wait for the switched domain to come back after a reset of the clk domain
  task recover_after_rst_n();
    if (powered) begin
      wait_status(REG_STATUS, 32'h2, 32'h2, 400, "switched domain after rst_n");
      clk_cycles(16);
      bench_ready = READY_YES;
    end
  endtask

  // presetn low for a number of pclk cycles; the sequencer powers down
  task pulse_presetn(int cycles);
    after_pclk_edge();
    port.presetn = 1'b0;
    port.psel    = 1'b0;
    port.penable = 1'b0;
    if (powered) begin
      model.domain_stopping();
      bench_ready = READY_EITHER;
    end
    repeat (cycles)
      @(posedge port.pclk);
    #2;
    port.presetn = 1'b1;
    ctrl_value = 32'h3;
    model.learn_enable = 1;
    model.set_aging(0, 32'h1000, edge_count);
  endtask

  task after_presetn_settled();
    pclk_cycles(4);
    if (powered) begin
      wait_status(REG_PWR_STATUS, 32'h0, 32'h67, 400, "power-down after presetn");
      clk_cycles(16);
      bench_ready = READY_NO;
      powered     = 0;
    end
  endtask

  // Both resets from the start of a run
  task reset_all();
    port.rst_n   = 1'b0;
    port.presetn = 1'b0;
    clk_cycles(24);
    monitor_on = 1;
    clk_cycles(4);
    after_pclk_edge();
    port.presetn = 1'b1;
    after_clk_edge();
    port.rst_n        = 1'b1;
    release_edge = edge_count + 1;
    ready_watch  = 1;
    model.flood_cleared();
    while (ready_watch)
      @(negedge port.clk);
    gap(0);
  endtask

  // ==========================================================================
  // Address pools and traffic
  // ==========================================================================

  typedef struct {
    logic [47:0] mac;
    int          service;
    int          port;
  } station_t;

  typedef struct {
    logic [47:0] mac;
    int          uplink;
  } peer_t;


  station_t locals [$];
  station_t remotes [$];
  peer_t    peers [$];
  int       fresh_count = 0;

  function logic [47:0] fresh_mac();
    fresh_count++;
    return customer_mac(8'h55 + seed[7:0], fresh_count);
  endfunction

  function logic [47:0] unknown_mac();
    return customer_mac(8'h77, int'(random_next() & 32'hFFFF));
  endfunction

  // Peers on distinct backbone indices unless told otherwise
  task make_pool(int services_first, int services_count, int local_count, int peer_count,
                           int remote_count);
    station_t s;
    peer_t    p;
    bit       used [BACKBONE_INDICES];
    logic [47:0] mac;
    foreach (used[i])
      used[i] = 0;
    foreach (peers[k])
      used[backbone_index(peers[k].mac)] = 1;
    for (int k = 0; k < local_count; k++) begin
      s.mac     = customer_mac(8'h10 + seed[7:0], locals.size() + 1);
      s.service = services_first + (k % services_count);
      s.port    = k % 12;
      locals.push_back(s);
    end
    for (int k = 0; k < peer_count; k++) begin
      mac = peer_mac(peers.size() * 37 + 1 + seed * 256);
      while (used[backbone_index(mac)])
        mac = mac + 48'd1;
      used[backbone_index(mac)] = 1;
      p.mac    = mac;
      p.uplink = 12 + (peers.size() % 2);
      peers.push_back(p);
    end
    for (int k = 0; k < remote_count; k++) begin
      s.mac     = customer_mac(8'h20 + seed[7:0], remotes.size() + 1);
      s.service = services_first + (k % services_count);
      s.port    = peers.size() - peer_count + (k % peer_count);
      remotes.push_back(s);
    end
  endtask

  // Every station sends once, spaced so that the engines keep up
  task learn_pool();
    foreach (locals[k]) begin
      push(encap(locals[k].port, locals[k].service, BROADCAST, locals[k].mac));
      gap(8);
    end
    foreach (remotes[k]) begin
      push(decap(peers[remotes[k].port].uplink, remotes[k].service, BROADCAST, remotes[k].mac,
                 peers[remotes[k].port].mac));
      gap(8);
    end
    settle(400);
  endtask

  function logic [47:0] destination(int service, int unknown_percent, int remote_percent);
    station_t candidates [$];
    int       pick;
    pick = random_range(0, 99);
    if (pick < unknown_percent)
      return unknown_mac();
    candidates.delete();
    if (pick < unknown_percent + remote_percent) begin
      foreach (remotes[k])
        if (remotes[k].service == service)
          candidates.push_back(remotes[k]);
    end else begin
      foreach (locals[k])
        if (locals[k].service == service)
          candidates.push_back(locals[k]);
    end
    if (candidates.size() == 0)
      return unknown_mac();
    return candidates[random_range(0, candidates.size() - 1)].mac;
  endfunction

  // A descriptor from the pools; the source is known unless new_source is set
  function desc_t pool_desc(int decap_percent, int unknown_percent, bit new_source);
    station_t s;
    peer_t    p;
    if (remotes.size() > 0 && random_range(0, 99) < decap_percent) begin
      s = remotes[random_range(0, remotes.size() - 1)];
      p = peers[s.port];
      return decap(p.uplink, s.service, destination(s.service, unknown_percent, 15),
                   new_source ? fresh_mac() : s.mac, p.mac);
    end
    s = locals[random_range(0, locals.size() - 1)];
    return encap(s.port, s.service, destination(s.service, unknown_percent, 35),
                 new_source ? fresh_mac() : s.mac);
  endfunction

  task push_traffic(int count, int spacing, int decap_percent, int unknown_percent,
                              bit new_source = 0);
    for (int k = 0; k < count; k++) begin
      if (spacing > 0)
        gap(spacing);
      push(pool_desc(decap_percent, unknown_percent, new_source));
    end
  endtask

  task program_floods(int first, int count);
    for (int s = first; s < first + count; s++)
      flood_write(s, {random_next()} & 32'hFFFF_FFFF);
  endtask

  // Random traffic with APB activity beside it
  task random_activity(int cycles);
    longint stop;
    logic [31:0] value;
    int          pick;
    stop = edge_count + cycles;
    fork
      begin
        while (edge_count < stop) begin
          if (random_range(0, 3) == 0)
            gap(random_range(0, 12));
          push(pool_desc(30, 20, random_range(0, 4) == 0));
          while (source_queue.size() > 8)
            @(negedge port.clk);
        end
      end
      begin
        while (edge_count < stop) begin
          pick = random_range(0, 3);
          case (pick)
            0: flood_write(locals[random_range(0, locals.size() - 1)].service, random_next());
            1: apb_expect(REG_ID, ID_VALUE);
            2: apb_read(REG_STATUS, value);
            default: apb_read(REG_CNT_DESC, value);
          endcase
          pclk_cycles(random_range(1, 6));
        end
      end
    join
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Forwarding decision
  // --------------------------------------------------------------------------

  task test_forwarding();
    logic [47:0] local_mac [12];
    logic [47:0] peer [2];
    logic [47:0] remote [2];
    logic [47:0] unknown;
    expect_t     e;
    int          bidx;
    int          bway;
    logic [63:0] word;

    power_up();
    flood_write(5, 32'hFFFF_FFFF);
    flood_write(6, 32'h0000_2A5A);
    flood_write(7, 32'h0000_3FFF);
    flood_write(9, 32'h0000_0000);
    flood_check(5);
    for (int p = 0; p < 12; p++)
      local_mac[p] = customer_mac(8'h31, p);
    peer[0]   = peer_mac(1);
    peer[1]   = peer_mac_at(int'(backbone_index(peer[0])) ^ 1, peer_mac(100));
    remote[0] = customer_mac(8'h32, 1);
    remote[1] = customer_mac(8'h32, 2);
    unknown   = customer_mac(8'h33, 99);

    // Learning
    gap(0);
    for (int p = 0; p < 12; p++) begin
      push(encap(p, 5, BROADCAST, local_mac[p]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
      gap(8);
    end
    push(decap(12, 5, BROADCAST, remote[0], peer[0]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    gap(8);
    push(decap(13, 5, BROADCAST, remote[1], peer[1]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);

    // Encapsulation
    gap(0);
    push(encap(2, 5, local_mac[3], local_mac[2]), expect_fields(ACTION_LOCAL, 3, 1, 1, 0, 0));
    push(encap(3, 5, local_mac[3], local_mac[3]), expect_fields(ACTION_FILTER, 0, 1, 1, 0, 0));
    push(encap(0, 5, local_mac[11], local_mac[0]), expect_fields(ACTION_LOCAL, 11, 1, 1, 0, 0));
    push(encap(11, 5, local_mac[0], local_mac[11]), expect_fields(ACTION_LOCAL, 0, 1, 1, 0, 0));
    e = expect_fields(ACTION_BACKBONE, 12, 1, 1, 0, 0);
    e.check_bda = 1;
    e.bda       = peer[0];
    push(encap(4, 5, remote[0], local_mac[4]), e);
    e.egress = 13;
    e.bda    = peer[1];
    push(encap(4, 5, remote[1], local_mac[4]), e);
    e = expect_fields(ACTION_FLOOD, 0, 0, 1, 0, 0);
    e.bitmap    = 14'h3FBF;
    e.check_bda = 1;
    e.bda       = {24'h011E83, 24'hA00000 + 24'd15};
    push(encap(6, 5, unknown, local_mac[6]), e);
    push(encap(6, 5, BROADCAST, local_mac[6]), e);
    for (int p = 0; p < 12; p++) begin
      e        = expect_fields(ACTION_FLOOD, 0, 0);
      e.bitmap = 14'h3FFF & ~(14'd1 << p);
      push(encap(p, 7, unknown, local_mac[p]), e);
    end
    e        = expect_fields(ACTION_FLOOD, 0, 0);
    e.bitmap = 14'h2A5A & ~(14'd1 << 2);
    push(encap(2, 6, local_mac[3], local_mac[2]), e);
    e.bitmap = 0;
    push(encap(2, 9, unknown, local_mac[2]), e);

    // Decapsulation
    push(decap(12, 5, local_mac[7], remote[0], peer[0]), expect_fields(ACTION_LOCAL, 7, 1, 1, 0, 0));
    push(decap(13, 5, remote[0], remote[1], peer[1]), expect_fields(ACTION_FILTER, 0, 1, 1, 0, 0));
    e = expect_fields(ACTION_FLOOD, 0, 0, 1, 0, 0);
    e.bitmap    = 14'h0FFF;
    e.check_bda = 1;
    e.bda       = 48'd0;
    push(decap(12, 5, unknown, remote[0], peer[0]), e);
    e.bitmap  = 14'h0A5A;
    e.sa_hit  = -1;
    e.queued  = -1;
    e.dropped = -1;
    push(decap(13, 6, unknown, remote[1], peer[1]), e);
    settle(400);

    // A peer that is not valid floods
    bidx = int'(backbone_index(peer[1]));
    bway = model.committed.backbone_way(peer[1], bidx);
    word = model.committed.backbone[bway][bidx];
    word[49] = 1'b0;
    table_store(1, bway, bidx, word);
    clk_cycles(16);
    gap(0);
    push(encap(4, 5, remote[1], local_mac[4]), expect_fields(ACTION_FLOOD, 0, 0, 1, 0, 0));
    settle(200);

    // It returns to its location with its generation
    push(decap(13, 5, BROADCAST, remote[1], peer[1]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);
    e = expect_fields(ACTION_BACKBONE, 13, 1, 1, 0, 0);
    e.check_bda = 1;
    e.bda       = peer[1];
    push(encap(4, 5, remote[1], local_mac[4]), e);
    settle(200);

    entry_check(1, bway, bidx);
    bidx = int'(customer_index(9'd5, remote[1]));
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, bidx);
    check_counters("forwarding");
  endtask

  // --------------------------------------------------------------------------
  // Learning, moves, queues and backbone eviction
  // --------------------------------------------------------------------------

  result_t result_log [$];
  bit      log_results = 0;

  task log_monitor();
    forever begin
      @(negedge port.clk);
      if (log_results && monitor_on && port.rst_n === 1'b1 && port.res_valid === 1'b1)
        result_log.push_back(result_t'(port.res_data));
    end
  endtask

  task test_learning();
    logic [47:0] known [16];
    logic [47:0] fresh [24];
    int          depth;
    desc_t       d;
    desc_t       burst [$];
    expect_t     e;
    int          queued;
    int          first_drop;
    logic [47:0] peer_a;
    logic [47:0] roamer;
    int          index;
    logic [47:0] same_index [5];
    logic [47:0] peer_set [5];
    logic [47:0] behind [5];
    int          bidx;
    logic [63:0] word;
    logic [2:0]  generation;
    logic [47:0] peer_p;
    logic [47:0] peer_q;
    logic [47:0] guarded;
    int          way;
    int          crowded;
    logic [47:0] crowded_mac [4];

    power_up();
    flood_write(20, 32'h0000_3FFF);
    flood_write(21, 32'h0000_0FF0);
    flood_write(22, 32'h0000_1111);

    // R1: learned sources at full rate, index of each SA unlike the next DA
    for (int k = 0; k < 16; k++) begin
      known[k] = customer_mac(8'h41, k);
      push(encap(k % 12, 20, BROADCAST, known[k]));
      gap(8);
    end
    settle(400);
    burst.delete();
    for (int k = 0; k < 16; k++)
      burst.push_back(encap(k % 12, 20, known[(k + 5) % 16], known[k]));
    for (int k = 0; k + 1 < 16; k++)
      if (customer_index(9'd20, burst[k].customer_sa) == customer_index(9'd20, burst[k + 1].customer_da))
        burst[k + 1].customer_da = known[(k + 9) % 16];
    gap(0);
    foreach (burst[k]) begin
      e = expect_fields(-1, -1, 1, 1, 0, 0);
      push(burst[k], e);
    end
    drain();
    note("R1 burst of learned sources done");

    settle(100);
    // Full learn queue: 24 new sources at full rate
    result_log.delete();
    log_results = 1;
    gap(0);
    for (int k = 0; k < 24; k++) begin
      fresh[k] = customer_mac(8'h43, k);
      if (k < DEPTH_MIN)
        e = expect_fields(-1, -1, -1, 0, 1, 0);
      else if (k > DEPTH_MAX)
        e = expect_fields(-1, -1, -1, 0, 0, 1);
      else
        e = expect_fields(-1, -1, -1, 0);
      push(encap(4, 20, known[1], fresh[k]), e);
    end
    drain();
    log_results = 0;
    queued     = 0;
    first_drop = -1;
    foreach (result_log[k]) begin
      if (result_log[k].learn_queued) begin
        queued++;
        if (first_drop >= 0)
          fail($sformatf("full queue: descriptor %0d queued after descriptor %0d was dropped", k, first_drop));
      end else if (result_log[k].learn_dropped && first_drop < 0)
        first_drop = k;
    end
    if (queued < DEPTH_MIN || queued > DEPTH_MAX + 1)
      fail($sformatf("full queue: %0d of 24 new sources queued, expected %0d to %0d", queued,
                     DEPTH_MIN, DEPTH_MAX + 1));
    note($sformatf("full learn queue: %0d queued, %0d dropped, so LEARN_DEPTH is %0d to %0d", queued,
                   24 - queued, model.depth_low, model.depth_high));
    settle(600);
    for (int k = 0; k < 24; k++)
      push(encap(4, 20, known[2], fresh[k]), expect_fields(-1, -1, -1, k < queued ? 1 : 0));
    settle(600);

    // R5: LEARN_DEPTH new sources, each twice back-to-back, with the depth just measured
    settle(100);
    gap(0);
    depth = model.depth_high;
    for (int k = 0; k < depth; k++) begin
      fresh[k] = customer_mac(8'h42, k);
      push(encap(3, 20, known[0], fresh[k]), expect_fields(ACTION_LOCAL, 0, 1, 0, 1, 0));
      push(encap(3, 20, known[0], fresh[k]), expect_fields(ACTION_LOCAL, 0, 1, 0, 0, 0));
    end
    settle(400);
    for (int k = 0; k < depth; k++) begin
      push(encap(3, 20, known[1], fresh[k]), expect_fields(ACTION_LOCAL, 1, 1, 1, 0, 0));
      push(encap(5, 20, fresh[k], known[5]), expect_fields(ACTION_LOCAL, 3, 1, 1, 0, 0));
    end
    settle(100);
    note($sformatf("R5 burst of %0d learned", depth));

    // R2: backbone move to the other uplink, then customer moves
    peer_a = peer_mac(500);
    roamer = customer_mac(8'h44, 1);
    push(decap(12, 20, BROADCAST, roamer, peer_a), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);
    e = expect_fields(ACTION_BACKBONE, 12, 1, 1, 0, 0);
    e.check_bda = 1;
    e.bda       = peer_a;
    push(encap(1, 20, roamer, known[1]), e);
    push(decap(13, 20, known[6], roamer, peer_a), expect_fields(ACTION_LOCAL, 6, 1, 1, 1, 0));
    settle(400);
    e.egress = 13;
    push(encap(1, 20, roamer, known[1]), e);
    push(encap(5, 20, known[0], known[2]), expect_fields(ACTION_LOCAL, 0, 1, 0, 1, 0));
    settle(400);
    push(encap(7, 20, known[2], known[7]), expect_fields(ACTION_LOCAL, 5, 1, 1, 0, 0));
    push(encap(6, 20, known[0], roamer), expect_fields(ACTION_LOCAL, 0, 1, 0, 1, 0));
    settle(400);
    push(encap(1, 20, roamer, known[1]), expect_fields(ACTION_LOCAL, 6, 1, 1, 0, 0));
    push(decap(13, 20, known[6], known[3], peer_a), expect_fields(ACTION_LOCAL, 6, 1, 0, 1, 0));
    settle(400);
    e = expect_fields(ACTION_BACKBONE, 13, 1, 1, 0, 0);
    e.check_bda = 1;
    e.bda       = peer_a;
    push(encap(1, 20, known[3], known[1]), e);
    settle(100);

    // Full customer index: the fifth key is dropped
    index = 0;
    while (model.committed.customer_key[0][index][57] || model.committed.customer_key[1][index][57])
      index++;
    same_index[0] = customer_mac_at(20, index, customer_mac(8'h45, 0));
    for (int k = 1; k < 5; k++)
      same_index[k] = customer_mac_at(20, index, same_index[k - 1] + 48'd1);
    for (int k = 0; k < 5; k++) begin
      push(encap(8, 20, known[0], same_index[k]), expect_fields(-1, -1, -1, 0, 1, 0));
      gap(16);
    end
    settle(400);
    for (int k = 0; k < 5; k++)
      push(encap(9, 20, same_index[k], known[9]),
           expect_fields(k < 4 ? ACTION_LOCAL : ACTION_FLOOD, k < 4 ? 8 : 0, k < 4 ? 1 : 0, 1, 0, 0));
    settle(100);
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, index);

    // R6: three peers on one backbone index, the older non-static way is evicted
    bidx = 0;
    while (model.committed.backbone[0][bidx][49] || model.committed.backbone[1][bidx][49] ||
           model.committed.backbone[0][bidx][56])
      bidx++;
    peer_set[0] = peer_mac_at(bidx, peer_mac(1000));
    for (int k = 1; k < 5; k++)
      peer_set[k] = peer_mac_at(bidx, peer_set[k - 1] + 48'd1);
    for (int k = 0; k < 5; k++)
      behind[k] = customer_mac(8'h46, k);
    push(decap(12, 21, BROADCAST, behind[0], peer_set[0]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);
    push(decap(12, 21, BROADCAST, behind[1], peer_set[1]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);
    for (int k = 0; k < 2; k++) begin
      e = expect_fields(ACTION_BACKBONE, 12, 1);
      e.check_bda = 1;
      e.bda       = peer_set[k];
      push(encap(2, 21, behind[k], known[2]), e);
    end
    settle(100);
    if (model.committed.backbone_way(peer_set[1], bidx) != 1)
      fail("model: second peer is not in backbone way 1");
    push(decap(12, 21, BROADCAST, behind[1], peer_set[1]), expect_fields(ACTION_FLOOD, 0, 0, 1, 0, 0));
    settle(100);
    generation = model.committed.backbone[0][bidx][55:53];
    push(decap(13, 21, BROADCAST, behind[2], peer_set[2]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(4000);
    if (model.committed.backbone[0][bidx][47:0] != peer_set[2] ||
        model.committed.backbone[0][bidx][55:53] != generation + 3'd1)
      fail("model: third peer did not take way 0 with the next generation");
    push(encap(2, 21, behind[0], known[2]), expect_fields(ACTION_FLOOD, 0, 0));
    e = expect_fields(ACTION_BACKBONE, 12, 1);
    e.check_bda = 1;
    e.bda       = peer_set[1];
    push(encap(2, 21, behind[1], known[2]), e);
    e = expect_fields(ACTION_BACKBONE, 13, 1);
    e.check_bda = 1;
    e.bda       = peer_set[2];
    push(encap(2, 21, behind[2], known[2]), e);
    settle(100);
    entry_check(1, 0, bidx);
    entry_check(1, 1, bidx);
    index = int'(customer_index(9'd21, behind[0]));
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, index);

    // The way with the greater age goes first
    word = model.committed.backbone[1][bidx];
    word[52:51] = 2'd2;
    table_store(1, 1, bidx, word);
    push(decap(12, 21, BROADCAST, behind[3], peer_set[3]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(4000);
    push(encap(2, 21, behind[1], known[2]), expect_fields(ACTION_FLOOD, 0, 0));
    e = expect_fields(ACTION_BACKBONE, 13, 1);
    e.check_bda = 1;
    e.bda       = peer_set[2];
    push(encap(2, 21, behind[2], known[2]), e);
    e = expect_fields(ACTION_BACKBONE, 12, 1);
    e.check_bda = 1;
    e.bda       = peer_set[3];
    push(encap(2, 21, behind[3], known[2]), e);
    settle(100);
    entry_check(1, 1, bidx);

    // Both ways static: the new peer and its customer are dropped
    for (int w = 0; w < 2; w++) begin
      word = model.committed.backbone[w][bidx];
      word[50] = 1'b1;
      table_store(1, w, bidx, word);
    end
    push(decap(12, 21, BROADCAST, behind[4], peer_set[4]), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);
    push(encap(2, 21, behind[4], known[2]), expect_fields(ACTION_FLOOD, 0, 0));
    e = expect_fields(ACTION_BACKBONE, 13, 1);
    e.check_bda = 1;
    e.bda       = peer_set[2];
    push(encap(2, 21, behind[2], known[2]), e);
    settle(100);
    entry_check(1, 0, bidx);
    entry_check(1, 1, bidx);

    // Generation reuse: a static customer of a deleted peer never reaches its successor
    bidx = 0;
    while (model.committed.backbone[0][bidx][49] || model.committed.backbone[1][bidx][49] ||
           model.committed.backbone[0][bidx][56] || model.committed.backbone[1][bidx][56])
      bidx++;
    peer_p  = peer_mac_at(bidx, peer_mac(2000));
    peer_q  = peer_mac_at(bidx, peer_p + 48'd1);
    guarded = customer_mac(8'h47, 1);
    push(decap(12, 22, BROADCAST, customer_mac(8'h47, 2), peer_p), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(400);
    generation = model.committed.backbone[0][bidx][55:53];
    index = int'(customer_index(9'd22, guarded));
    way = 0;
    while (model.committed.customer_key[way][index][57])
      way++;
    table_store(0, way, index, customer_key_word(guarded, 9'd22, 1'b1, 1'b1, 2'd0),
                remote_result({1'b0, bidx[7:0]}, generation));

    // One index full: ways 1 (static) and 2 belong to peer_p and go with the
    // purge, way 0 is local and way 3 names the other way of the location
    crowded = free_customer_index(index + 1);
    crowded_mac[0] = customer_mac_at(22, crowded, customer_mac(8'h49, 0));
    for (int k = 1; k < 4; k++)
      crowded_mac[k] = customer_mac_at(22, crowded, crowded_mac[k - 1] + 48'd1);
    table_store(0, 0, crowded, customer_key_word(crowded_mac[0], 9'd22, 1'b1, 1'b0, 2'd0), local_result(4'd6));
    table_store(0, 1, crowded, customer_key_word(crowded_mac[1], 9'd22, 1'b1, 1'b1, 2'd2),
                remote_result({1'b0, bidx[7:0]}, generation));
    table_store(0, 2, crowded, customer_key_word(crowded_mac[2], 9'd22, 1'b1, 1'b0, 2'd1),
                remote_result({1'b0, bidx[7:0]}, generation));
    table_store(0, 3, crowded, customer_key_word(crowded_mac[3], 9'd22, 1'b1, 1'b0, 2'd0),
                remote_result({1'b1, bidx[7:0]}, generation));

    e = expect_fields(ACTION_BACKBONE, 12, 1);
    e.check_bda = 1;
    e.bda       = peer_p;
    push(encap(3, 22, guarded, known[3]), e);
    push(encap(3, 22, crowded_mac[2], known[3]), e);
    settle(100);
    word = model.committed.backbone[0][bidx];
    word[49] = 1'b0;
    table_store(1, 0, bidx, word);
    push(encap(3, 22, guarded, known[3]), expect_fields(ACTION_FLOOD, 0, 0));
    settle(100);
    push(decap(13, 22, BROADCAST, customer_mac(8'h47, 3), peer_q), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    settle(4000);
    push(encap(3, 22, guarded, known[3]), expect_fields(ACTION_FLOOD, 0, 0));
    e = expect_fields(ACTION_BACKBONE, 13, 1);
    e.check_bda = 1;
    e.bda       = peer_q;
    push(encap(3, 22, customer_mac(8'h47, 3), known[3]), e);
    settle(100);
    entry_check(1, 0, bidx);
    entry_check(0, way, index);
    // A purge clears the valid bit and nothing else
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, crowded, 1);
    if (model.committed.customer_key[1][crowded][57] || model.committed.customer_key[2][crowded][57] ||
        !model.committed.customer_key[0][crowded][57] || !model.committed.customer_key[3][crowded][57])
      fail("model: the purge did not clear exactly ways 1 and 2 of the full index");

    // A static source hits whatever its result and asks for nothing
    index = int'(customer_index(9'd20, customer_mac(8'h48, 1)));
    way = 0;
    while (model.committed.customer_key[way][index][57])
      way++;
    table_store(0, way, index, customer_key_word(customer_mac(8'h48, 1), 9'd20, 1'b1, 1'b1, 2'd0),
                local_result(4'd9));
    push(encap(4, 20, known[0], customer_mac(8'h48, 1)), expect_fields(ACTION_LOCAL, 0, 1, 1, 0, 0));
    push(encap(1, 20, customer_mac(8'h48, 1), known[1]), expect_fields(ACTION_LOCAL, 9, 1, 1, 0, 0));
    settle(100);

    // Learning disabled
    write_ctrl(1, 0, 0);
    push(encap(2, 20, known[0], customer_mac(8'h48, 2)), expect_fields(ACTION_LOCAL, 0, 1, 0, 0, 0));
    push(decap(12, 20, known[0], customer_mac(8'h48, 3), peer_mac(3000)), expect_fields(ACTION_LOCAL, 0, 1, 0, 0, 0));
    settle(200);
    push(encap(2, 20, known[0], customer_mac(8'h48, 2)), expect_fields(ACTION_LOCAL, 0, 1, 0, 0, 0));
    settle(100);
    write_ctrl(1, 1, 0);

    check_counters("learning");
    if (model.committed.eviction_by_unknown_age)
      fail("model: an eviction depended on an unknown age");
  endtask

  // --------------------------------------------------------------------------
  // Aging
  // --------------------------------------------------------------------------

  // Two entries of age 3 at customer indices 5 and 6 leave at their next
  // visit. Lookups of each every 8 cycles, with steps 32 cycles apart, must
  // see index 5 go first and index 6 still there after it.
  task aging_order();
    logic [47:0] station [2];
    logic [47:0] source;
    int          kind [$];
    int          gone [2];
    bit          second_after_first;
    int          seen;
    longint      limit;
    result_t     r;
    bit          enabled;

    station[0] = customer_mac_at(30, 5, customer_mac(8'h52, 0));
    station[1] = customer_mac_at(30, 6, customer_mac(8'h52, 0));
    source     = customer_mac(8'h53, 1);
    table_store(0, 0, 5, customer_key_word(station[0], 9'd30, 1'b1, 1'b0, 2'd3), local_result(4'd1));
    table_store(0, 0, 6, customer_key_word(station[1], 9'd30, 1'b1, 1'b0, 2'd3), local_result(4'd2));
    write_age_interval(32);
    write_ctrl(1, 0, 0);
    drain();

    result_log.delete();
    log_results        = 1;
    gone               = '{-1, -1};
    second_after_first = 0;
    seen               = 0;
    limit              = edge_count + 512 * 32 + 2048;
    enabled            = 0;
    fork
      begin
        write_ctrl(1, 0, 1);
        enabled = 1;
      end
    join_none
    gap(0);
    while (seen < kind.size() || source_queue.size() > 0 || flight.size() > 0 ||
           ((gone[0] < 0 || gone[1] < 0) && edge_count < limit)) begin
      if ((gone[0] < 0 || gone[1] < 0) && edge_count < limit && source_queue.size() < 4) begin
        gap(4);
        push(encap(3, 30, station[kind.size() % 2], source));
        kind.push_back(kind.size() % 2);
      end
      while (seen < result_log.size()) begin
        r = result_log[seen];
        if (r.da_hit && gone[kind[seen]] >= 0)
          fail($sformatf("aging order: the entry at index %0d was found again after it had left", 5 + kind[seen]));
        if (r.da_hit && kind[seen] == 1 && gone[0] >= 0)
          second_after_first = 1;
        if (!r.da_hit && gone[kind[seen]] < 0) begin
          gone[kind[seen]] = seen;
          if (kind[seen] == 1 && !second_after_first)
            fail("aging order: the entry at index 6 left before or with the entry at index 5");
        end
        seen++;
      end
      @(negedge port.clk);
    end
    log_results = 0;
    wait (enabled);
    if (gone[0] < 0 || gone[1] < 0)
      fail("aging order: the entries of age 3 did not leave within one sweep");
    else
      note($sformatf("aging order: index 5 left after %0d lookups, index 6 after %0d", gone[0], gone[1]));
    model.customer_aged_out(0, 5);
    model.customer_aged_out(0, 6);
    write_ctrl(1, 1, 0);
  endtask

  // AGE_INTERVAL 0 reads back as 0 and is used as 1, so each step follows
  // the last as soon as it ends. Two entries of age 3, half a sweep apart,
  // leave at their next visits 256 steps apart, wherever the pointer stands.
  task aging_interval_zero();
    int          index [2];
    logic [47:0] station [2];
    int          previous;
    int          steps;
    int          aged_before;
    logic [31:0] aged;
    range_t      period;
    longint      window;
    longint      limit;
    longint      poll_start;
    longint      poll_end;
    longint      last_start;
    longint      left_after [2];
    longint      left_by [2];
    longint      span_low;
    longint      span_high;

    index    = '{128, 384};
    steps    = index[1] - index[0];
    previous = model.age_interval;
    write_age_interval(0);
    apb_expect(REG_AGE_INTERVAL, 32'h0, 32'hFF_FFFF, "written as 0");

    for (int k = 0; k < 2; k++) begin
      station[k] = customer_mac_at(30, index[k], customer_mac(8'h54, 0));
      table_store(0, 0, index[k], customer_key_word(station[k], 9'd30, 1'b1, 1'b0, 2'd3),
                  local_result(4'(k + 1)));
    end

    // Departures between one counter snapshot and the next
    apb_write(REG_CNT_SNAPSHOT, 32'd1);
    apb_read(REG_CNT_AGED, aged);
    aged_before = int'(aged);
    period      = model.step_period(0);
    window      = 2 * CUSTOMER_INDICES * period.high + 1024;
    last_start  = edge_count;
    left_by     = '{-1, -1};
    write_ctrl(1, 1, 1);
    limit = edge_count + window;
    while (left_by[1] < 0 && edge_count < limit) begin
      poll_start = edge_count;
      apb_write(REG_CNT_SNAPSHOT, 32'd1);
      poll_end = edge_count;
      apb_read(REG_CNT_AGED, aged);
      for (int k = 0; k < 2; k++)
        if (left_by[k] < 0 && int'(aged) - aged_before > k) begin
          left_after[k] = last_start;
          left_by[k]    = poll_end;
        end
      last_start = poll_start;
    end
    write_ctrl(1, 1, 0);

    // Time between the departures against the model's steps
    if (left_by[1] < 0)
      fail($sformatf("AGE_INTERVAL 0: CNT_AGED rose by %0d, not 2, within %0d cycles of aging with entries of age 3 at customer indices %0d and %0d",
                     int'(aged) - aged_before, window, index[0], index[1]));
    else begin
      span_low  = left_after[1] - left_by[0];
      span_high = left_by[1] - left_after[0];
      note($sformatf("AGE_INTERVAL 0: %0d steps took %0d to %0d cycles, the model gives %0d to %0d", steps,
                     span_low, span_high, steps * period.low, steps * period.high));
      if (span_high < steps * period.low || span_low > steps * period.high)
        fail($sformatf("AGE_INTERVAL 0: %0d steps took %0d to %0d cycles, but the model's steps of %0d to %0d cycles give %0d to %0d",
                       steps, span_low, span_high, period.low, period.high, steps * period.low,
                       steps * period.high));

      // Both entries now miss
      for (int k = 0; k < 2; k++)
        model.customer_aged_out(0, index[k]);
      gap(0);
      for (int k = 0; k < 2; k++)
        push(encap(3, 30, station[k], customer_mac(8'h53, 1)), expect_fields(ACTION_FLOOD, 0, 0));
      drain();
    end
    write_age_interval(previous);
  endtask

  // Entries at the given indices that a run of consecutive aging steps
  // visits, least and most over every start index
  function range_t entries_visited(int indices [$], longint steps, int size);
    range_t visited;
    int     count;
    visited = '{indices.size(), 0};
    for (int start = 0; start < size; start++) begin
      count = 0;
      foreach (indices[k])
        if (steps >= size || longint'((indices[k] - start + size) % size) < steps)
          count++;
      if (count < visited.low)
        visited.low = count;
      if (count > visited.high)
        visited.high = count;
    end
    return visited;
  endfunction

  // AGE_INTERVAL lowered below the count that the running interval has
  // reached. Entries of age 3, spread over both tables, leave at the first
  // step that visits them, so CNT_AGED counts the indices that the steps of
  // the new interval reach.
  task aging_interval_lowered();
    int          customer_list [$];
    int          backbone_list [$];
    int          index;
    logic [31:0] aged;
    int          aged_before;
    longint      start;
    longint      window;
    range_t      period;
    range_t      customer_steps;
    range_t      backbone_steps;
    range_t      customer_seen;
    range_t      backbone_seen;

    write_ctrl(1, 1, 0);
    power_down();
    power_up();
    for (int k = 0; k < 8; k++) begin
      index = 64 * k + 32;
      customer_list.push_back(index);
      table_store(0, 0, index, customer_key_word(customer_mac_at(31, index, customer_mac(8'h56, 0)), 9'd31,
                  1'b1, 1'b0, 2'd3), local_result(4'd2));
      index = 32 * k + 16;
      backbone_list.push_back(index);
      table_store(1, 0, index, backbone_word(peer_mac_at(index, peer_mac(16'h7000)), 1'b0, 1'b1, 1'b0, 2'd3,
                  3'd0, 1'b0));
    end

    // 2,000 cycles into an interval of 3,000, then an interval of 10
    write_age_interval(3000);
    write_ctrl(1, 1, 1);
    clk_cycles(2000);
    apb_write(REG_CNT_SNAPSHOT, 32'd1);
    apb_read(REG_CNT_AGED, aged);
    aged_before = int'(aged);
    apb_write(REG_AGE_INTERVAL, 32'd10);
    start = edge_count;
    model.set_aging(1, 10, edge_count);
    clk_cycles(3000);
    apb_write(REG_CNT_SNAPSHOT, 32'd1);
    window = edge_count - start;
    apb_read(REG_CNT_AGED, aged);
    write_ctrl(1, 1, 0);

    // The copy and the snapshot each cross between the clocks, which can
    // cost the window up to 48 cycles
    period         = model.step_period(0);
    customer_steps = '{(window - 48) / period.high, window / period.low + 1};
    period         = model.step_period(1);
    backbone_steps = '{(window - 48) / period.high, window / period.low + 1};
    customer_seen  = entries_visited(customer_list, customer_steps.low, CUSTOMER_INDICES);
    backbone_seen  = entries_visited(backbone_list, backbone_steps.low, BACKBONE_INDICES);
    customer_seen.high = entries_visited(customer_list, customer_steps.high, CUSTOMER_INDICES).high;
    backbone_seen.high = entries_visited(backbone_list, backbone_steps.high, BACKBONE_INDICES).high;
    note($sformatf("AGE_INTERVAL lowered from 3000 to 10: CNT_AGED rose by %0d in %0d cycles", int'(aged) - aged_before,
                   window));
    if (int'(aged) - aged_before < customer_seen.low + backbone_seen.low ||
        int'(aged) - aged_before > customer_seen.high + backbone_seen.high)
      fail($sformatf("AGE_INTERVAL lowered from 3000 to 10 after 2000 cycles of aging: CNT_AGED rose by %0d in %0d cycles, expected %0d to %0d from %0d to %0d customer and %0d to %0d backbone steps",
                     int'(aged) - aged_before, window, customer_seen.low + backbone_seen.low,
                     customer_seen.high + backbone_seen.high, customer_steps.low, customer_steps.high,
                     backbone_steps.low, backbone_steps.high));
  endtask

  // Backbone learning and aging in turn. With AGE_INTERVAL 0 a backbone
  // step is due whenever the engine is free, and peers that move between
  // the uplinks keep the backbone learn queue from emptying, so the engine
  // alternates. Way 1 of every index holds an entry of age 3, so every step
  // counts once in CNT_AGED, and every move once in CNT_LEARNED. The
  // customer sources are static, so they make no customer request. Two
  // mixes of decapsulations (even backbone slots) and encapsulations with a
  // peer read (odd slots) make the operations end in either slot phase.
  task learning_and_aging_in_turn();
    logic [47:0] peer [24];
    logic [47:0] source;
    logic [47:0] station;
    logic [63:0] word;
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    int          decaps;
    int          mix_length;
    logic [31:0] aged [4];
    logic [31:0] learned [4];
    longint      taken [4];
    int          aged_delta;
    int          learned_delta;

    write_ctrl(1, 1, 0);
    power_down();
    power_up();
    write_age_interval(0);

    // Static customer entries, and peers in way 0 at every eighth index
    source  = customer_mac(8'h57, 1);
    station = customer_mac(8'h57, 2);
    for (int k = 0; k < 24; k++) begin
      peer[k] = peer_mac_at(8 * k + 2, peer_mac(16'h7400));
      table_store(1, 0, 8 * k + 2, backbone_word(peer[k], 1'b0, 1'b1, 1'b0, 2'd0, 3'd0, 1'b0));
    end
    table_store(0, 0, int'(customer_index(9'd33, source)), customer_key_word(source, 9'd33, 1'b1, 1'b1, 2'd0),
                local_result(4'd3));
    table_store(0, 0, int'(customer_index(9'd33, station)), customer_key_word(station, 9'd33, 1'b1, 1'b1, 2'd0),
                remote_result(9'd2, 3'd0));

    // Only the low MAC bits differ between the entries of way 1
    word = backbone_word({16'h0B0B, 32'd0}, 1'b0, 1'b1, 1'b0, 2'd3, 3'd0, 1'b0);
    apb_write(REG_TBL_DATA1, word[63:32]);
    apb_write(REG_TBL_DATA2, 32'd0);
    for (int index = 0; index < BACKBONE_INDICES; index++) begin
      word[31:0] = 32'(index);
      apb_write(REG_TBL_DATA0, word[31:0]);
      apb_transfer(REG_TBL_CMD, 1, table_command(1, 1, index, 1), value, error, waits, completed);
      if (!completed || error)
        fail($sformatf("backbone write of way 1 index %0d failed", index));
      model.apb_backbone_write(1, index, word, edge_count);
    end

    // Two encapsulations and a decapsulation, then the reverse, each peer
    // on the other uplink at each turn
    mix_length = 450;
    decaps     = 0;
    gap(0);
    for (int k = 0; k < 2 * mix_length; k++)
      if ((k % 3 == 2) == (k >= mix_length))
        push(encap(3, 33, station, source));
      else begin
        push(decap(12 + (decaps / 24) % 2, 33, BROADCAST, source, peer[decaps % 24]));
        decaps++;
      end
    clk_cycles(120);
    write_ctrl(1, 1, 1);
    clk_cycles(60);

    // Snapshots at both ends of each mix
    for (int k = 0; k < 4; k++) begin
      case (k)
        0: ;
        1: while (source_queue.size() > mix_length + 20) @(negedge port.clk);
        2: while (source_queue.size() > mix_length - 90) @(negedge port.clk);
        default: while (source_queue.size() > 20) @(negedge port.clk);
      endcase
      apb_write(REG_CNT_SNAPSHOT, 32'd1);
      taken[k] = edge_count;
      apb_read(REG_CNT_AGED, aged[k]);
      apb_read(REG_CNT_LEARNED, learned[k]);
    end
    write_ctrl(1, 1, 0);
    stop_traffic();
    settle(400);

    for (int k = 0; k < 4; k += 2) begin
      aged_delta    = int'(aged[k + 1] - aged[k]);
      learned_delta = int'(learned[k + 1] - learned[k]);
      note($sformatf("learning and aging in turn, mix %0d: %0d backbone learns and %0d aging steps in %0d cycles",
                     k / 2, learned_delta, aged_delta, taken[k + 1] - taken[k]));
      if (aged_delta < 8 || learned_delta < 8 || aged_delta > learned_delta + 2 || learned_delta > aged_delta + 2)
        fail($sformatf("learning and aging in turn, mix %0d: CNT_LEARNED rose by %0d and CNT_AGED by %0d in %0d cycles, not alternately",
                       k / 2, learned_delta, aged_delta, taken[k + 1] - taken[k]));
    end
  endtask

  task test_aging();
    logic [47:0] idle_local;
    logic [47:0] busy_local;
    logic [47:0] idle_peer;
    logic [47:0] busy_peer;
    logic [47:0] idle_remote;
    logic [47:0] busy_remote;
    logic [47:0] guarded;
    logic [47:0] probe;
    expect_t     e;
    longint      start;
    longint      sweep;
    int          bidx;
    int          bway;
    int          index;
    int          way;
    bit          early_done;
    bit          late_done;

    power_up();
    flood_write(30, 32'h0000_3FFF);
    idle_local  = customer_mac(8'h51, 1);
    busy_local  = customer_mac(8'h51, 2);
    idle_peer   = peer_mac(4000);
    busy_peer   = peer_mac_at(int'(backbone_index(idle_peer)) ^ 8'h55, peer_mac(4100));
    idle_remote = customer_mac(8'h51, 3);
    busy_remote = customer_mac(8'h51, 4);
    guarded     = customer_mac(8'h51, 5);
    probe     = customer_mac(8'h51, 7);

    aging_order();
    aging_interval_zero();

    write_age_interval(16);
    sweep = 512 * 16;
    push(encap(1, 30, BROADCAST, idle_local));
    gap(8);
    push(encap(2, 30, BROADCAST, busy_local));
    gap(8);
    push(decap(12, 30, BROADCAST, idle_remote, idle_peer));
    gap(8);
    push(decap(12, 30, BROADCAST, busy_remote, busy_peer));
    settle(400);

    // A static customer behind the idle peer
    bidx  = int'(backbone_index(idle_peer));
    bway  = model.committed.backbone_way(idle_peer, bidx);
    index = int'(customer_index(9'd30, guarded));
    way   = 0;
    while (model.committed.customer_key[way][index][57])
      way++;
    table_store(0, way, index, customer_key_word(guarded, 9'd30, 1'b1, 1'b1, 2'd0),
                remote_result({bway[0], bidx[7:0]}, model.committed.backbone[bway][bidx][55:53]));

    write_ctrl(1, 1, 1);
    start = edge_count;
    early_done = 0;
    late_done  = 0;
    while (edge_count < start + 5 * sweep + 1024) begin
      // The busy peer and its customers send all the time
      gap(128);
      push(decap(12, 30, busy_local, busy_remote, busy_peer), expect_fields(ACTION_LOCAL, 2, 1, 1, -1, 0));
      gap(4);
      e = expect_fields(ACTION_BACKBONE, 12, 1, 1, -1, 0);
      e.check_bda = 1;
      e.bda       = busy_peer;
      push(encap(2, 30, busy_remote, busy_local), e);

      // Idle entries stay for three sweeps and leave before the end of the fourth
      if (!early_done && edge_count > start + 5 * sweep / 2) begin
        early_done = 1;
        gap(4);
        push(encap(3, 30, idle_local, probe), expect_fields(ACTION_LOCAL, 1, 1));
        e = expect_fields(ACTION_BACKBONE, 12, 1);
        e.check_bda = 1;
        e.bda       = idle_peer;
        gap(4);
        push(encap(3, 30, idle_remote, probe), e);
        gap(4);
        push(encap(3, 30, guarded, probe), e);
        note("aging: idle entries present after 2.5 sweeps");
      end
      if (!late_done && edge_count > start + 4 * sweep + 2 * AGING_SLACK + 256) begin
        late_done = 1;
        gap(4);
        push(encap(3, 30, idle_local, probe), expect_fields(ACTION_FLOOD, 0, 0));
        gap(4);
        push(encap(3, 30, idle_remote, probe), expect_fields(ACTION_FLOOD, 0, 0));
        gap(4);
        push(encap(3, 30, guarded, probe), expect_fields(ACTION_FLOOD, 0, 0));
        note("aging: idle entries gone after 4 sweeps");
      end
      while (source_queue.size() > 0)
        @(negedge port.clk);
    end

    // The idle peer returns to its own location, and its static customer with it
    push(decap(12, 30, BROADCAST, customer_mac(8'h51, 6), idle_peer), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    gap(200);
    e = expect_fields(ACTION_BACKBONE, 12, 1);
    e.check_bda = 1;
    e.bda       = idle_peer;
    push(encap(3, 30, guarded, probe), e);
    drain();
    write_ctrl(1, 1, 0);
    settle(400);
    entry_check(1, bway, bidx);
    entry_check(0, way, index);
    check_counters("aging");

    // A lowered interval
    aging_interval_lowered();

    // Learning and aging against each other
    learning_and_aging_in_turn();
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload: capacity phase and peak phase
  // --------------------------------------------------------------------------

  task test_workload();
    longint first_accept;
    longint last_accept;
    longint accepted_before;
    longint count;
    longint base;
    real    rate;
    real    capacity_start_ns;
    real    capacity_end_ns;
    real    peak_start_ns;
    real    peak_end_ns;
    int     slot;
    int     offered;

    power_up();
    program_floods(1, 8);
    make_pool(1, 8, 48, 4, 16);
    learn_pool();
    // A short burst of new sources shows how deep the learn queues are
    push_traffic(24, 0, 0, 0, 1);
    settle(600);
    note($sformatf("learn queue depth seen as %0d to %0d", model.depth_low, model.depth_high));

    write_age_interval(16);
    write_ctrl(1, 1, 1);

    // Capacity: offered in every cycle, every address learned
    count = 1000;
    push_traffic(int'(count), 0, 40, 0);
    capacity_start_ns = $realtime;
    accepted_before = accepted_total;
    strict_offer = 1;
    while (accepted_total == accepted_before)
      @(negedge port.clk);
    first_accept = edge_count;
    while (accepted_total < accepted_before + count)
      @(negedge port.clk);
    last_accept  = edge_count;
    strict_offer = 0;
    rate = real'(count) / (real'(last_accept - first_accept + 2) * clk_period_ns / 1000.0);
    note($sformatf("capacity phase: %0d descriptors accepted from edge %0d to %0d", count,
                   first_accept, last_accept));
    $display("FIGURE descriptors_per_us %0.3f", rate);
    if (rate < 62.5)
      fail($sformatf("capacity phase accepted %0.3f descriptors per us", rate));
    drain();
    capacity_end_ns = $realtime;
    $display("FIGURE capacity_start_ns %0.1f", capacity_start_ns);
    $display("FIGURE capacity_end_ns %0.1f", capacity_end_ns);

    // Peak: 16 descriptors in every 21 slot pairs (47.62 Mpps), every source new
    gap(0);
    base = edge_count + 8;
    if (int'(base % 2) != phase0_parity)
      base++;
    offered = 0;
    for (int block = 0; block < 105; block++)
      for (int s = 0; s < 21; s++)
        if (((s + 1) * 16) / 21 != (s * 16) / 21) begin
          slot         = block * 21 + s;
          source_clock = base + 2 * slot;
          push(pool_desc(30, 0, 1));
          offered++;
        end
    peak_start_ns = $realtime;
    accepted_before = accepted_total;
    strict_offer  = 1;
    while (accepted_total == accepted_before)
      @(negedge port.clk);
    first_accept = edge_count;
    while (accepted_total < accepted_before + offered)
      @(negedge port.clk);
    last_accept   = edge_count;
    strict_offer  = 0;
    drain();
    peak_end_ns   = $realtime;
    note($sformatf("peak phase: %0d descriptors accepted from edge %0d to %0d, %0.2f Mpps", offered,
                   first_accept, last_accept,
                   real'(offered - 1) / (real'(last_accept - first_accept) * clk_period_ns / 1000.0)));
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
    if (strict_misses != 0)
      fail($sformatf("%0d descriptors were not accepted when offered", strict_misses));

    write_ctrl(1, 1, 0);
    settle(2000);
    check_counters("workload");
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // --------------------------------------------------------------------------
  // Power sequencing
  // --------------------------------------------------------------------------

  task traffic_during(int spacing);
    fork
      push_traffic(400, spacing, 40, 20);
    join_none
  endtask

  // The source clock is brought back to now, or the next traffic would wait
  // for the last offer of the traffic cancelled here.
  task stop_traffic();
    source_queue.delete();
    drain();
    source_clock = edge_count;
  endtask

  task test_power();
    logic [31:0] value;
    logic [7:0]  states_seen;
    longint      loss_time;

    // Rail off: misses with the flood list, latency unchanged
    make_pool(40, 4, 16, 2, 6);
    program_floods(40, 4);
    push_traffic(40, 3, 40, 20);
    drain();

    // Power-up under traffic
    push_traffic(300, 4, 40, 20);
    power_up();
    stop_traffic();
    learn_pool();

    // Power-down under traffic: hits, then complete misses
    push_traffic(300, 2, 40, 10);
    clk_cycles(100);
    power_down();
    stop_traffic();
    apb_expect(REG_STATUS, 32'h0, 32'h2, "pbb_ready");

    // Quick power-down and power-up: the sequencer waits for rail-good low
    model.domain_cleared();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h74, 32'h77, 400, "power-up");
    apb_write(REG_PWR_CTRL, 32'd0);
    apb_write(REG_PWR_CTRL, 32'd1);
    states_seen = 0;
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(REG_PWR_STATUS, value);
      states_seen[value[2:0]] = 1'b1;
      if ((value & 32'h77) == 32'h74)
        break;
    end
    note($sformatf("quick power cycle passed through states %b (bit per state)", states_seen));
    wait_status(REG_PWR_STATUS, 32'h74, 32'h77, 400, "quick power-down and power-up");
    apb_expect(REG_PWR_FAULT, 32'h0, 32'h7, "after a quick power cycle");
    clk_cycles(16);
    bench_ready = READY_YES;
    powered     = 1;
    learn_pool();
    push_traffic(60, 4, 40, 10);
    drain();

    // Rail-good dip in STARTING is rail_lost
    power_down();
    model.domain_cleared();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h03, 32'h07, 400, "STARTING");
    rail_dip = 1;
    #(100);
    rail_dip = 0;
    wait_status(REG_PWR_STATUS, 32'h00, 32'h47, 400, "off after a dip");
    apb_expect(REG_PWR_FAULT, 32'h1, 32'h7, "rail_lost after a dip in STARTING");
    apb_expect(REG_PWR_CTRL, 32'h0, 32'h1, "power_on cleared by the fault");
    clk_cycles(16);
    bench_ready = READY_NO;
    push_traffic(30, 3, 40, 20);
    drain();
    apb_write(REG_PWR_FAULT, 32'h7);
    apb_expect(REG_PWR_FAULT, 32'h0, 32'h7, "cleared");

    // Rail lost while on, under traffic
    power_up();
    learn_pool();
    push_traffic(300, 2, 40, 10);
    clk_cycles(60);
    @(negedge port.clk);
    model.domain_stopping();
    bench_ready  = READY_EITHER;
    rail_mode    = RAIL_STUCK_LOW;
    port.pwr_pbb_good = 1'b0;
    loss_time    = edge_count;
    fork
      begin
        // Clamped within 4 pclk and 4 clk cycles, plus the result register
        #(4.0 * 2.0 * pclk_half_ns + 6.0 * clk_period_ns);
        bench_ready = READY_NO;
      end
    join_none
    wait_status(REG_PWR_STATUS, 32'h00, 32'h27, 400, "off after rail loss");
    apb_expect(REG_PWR_FAULT, 32'h1, 32'h7, "rail_lost while on");
    apb_expect(REG_PWR_CTRL, 32'h0, 32'h1, "power_on cleared by rail loss");
    stop_traffic();
    powered = 0;
    rail_mode = RAIL_FOLLOW;
    apb_write(REG_PWR_FAULT, 32'h1);

    // Rail-good never rises
    apb_write(REG_PWR_TIMEOUT, 32'd40);
    rail_mode = RAIL_STUCK_LOW;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h00, 32'h27, 400, "off after good_timeout");
    apb_expect(REG_PWR_FAULT, 32'h2, 32'h7, "good_timeout");
    apb_expect(REG_PWR_CTRL, 32'h0, 32'h1, "power_on cleared by good_timeout");
    apb_write(REG_PWR_FAULT, 32'h2);

    // Rail-good never falls
    rail_mode = RAIL_STUCK_HIGH;
    clk_cycles(8);
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h00, 32'h27, 400, "off after low_timeout");
    apb_expect(REG_PWR_FAULT, 32'h4, 32'h7, "low_timeout");
    apb_expect(REG_PWR_CTRL, 32'h0, 32'h1, "power_on cleared by low_timeout");
    apb_write(REG_PWR_FAULT, 32'h4);
    rail_mode = RAIL_FOLLOW;
    apb_write(REG_PWR_TIMEOUT, 32'd50000);
    clk_cycles(60);

    // Power-down requested during power-up
    model.domain_cleared();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h03, 32'h07, 400, "STARTING");
    apb_write(REG_PWR_CTRL, 32'd0);
    wait_status(REG_PWR_STATUS, 32'h00, 32'h67, 400, "off after a request during power-up");
    apb_expect(REG_PWR_FAULT, 32'h0, 32'h7, "no fault");
    clk_cycles(16);
    bench_ready = READY_NO;

    // Power-down in test mode, rail on
    // The clamps follow rail-good and the switched reset follows rst_n, so
    // the switched logic stays clocked and out of reset while the rest of
    // the power-down runs. Lookups must still miss. pwr_pbb_en holds, so the
    // sequencer stays in STOPPING until test mode ends.
    power_up();
    learn_pool();
    port.test_mode = 1'b1;
    push_traffic(300, 2, 40, 10);
    clk_cycles(100);
    model.domain_stopping();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd0);
    wait_status(REG_PWR_STATUS, 32'h25, 32'h67, 400, "STOPPING in test mode");
    clk_cycles(16);
    bench_ready = READY_NO;
    clk_cycles(200);
    stop_traffic();
    if (port.pwr_pbb_en !== 1'b1 || port.pwr_pbb_good !== 1'b1)
      fail("pwr_pbb_en did not hold in test mode");
    apb_expect(REG_STATUS, 32'h0, 32'h2, "pbb_ready in test mode");
    port.test_mode = 1'b0;
    wait_status(REG_PWR_STATUS, 32'h00, 32'h67, 400, "off after test mode");
    clk_cycles(16);
    powered = 0;

    // Normal again
    power_up();
    learn_pool();
    push_traffic(100, 2, 40, 10);
    settle(400);
    apb_read(REG_PWR_STATUS, value);
    check_counters("power");
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone and both together, in mid-traffic
  // --------------------------------------------------------------------------

  task check_config(logic [31:0] wait_limit, logic [31:0] interval, logic [31:0] timeout,
                              string what);
    apb_expect(REG_CTRL, ctrl_value, 32'h7, {what, ": CTRL"});
    apb_expect(REG_TBL_WAIT_LIMIT, wait_limit, 32'hFF, {what, ": TBL_WAIT_LIMIT"});
    apb_expect(REG_AGE_INTERVAL, interval, 32'hFF_FFFF, {what, ": AGE_INTERVAL"});
    apb_expect(REG_PWR_TIMEOUT, timeout, 32'hFF_FFFF, {what, ": PWR_TIMEOUT"});
  endtask

  task wait_ready_watch();
    while (ready_watch)
      @(negedge port.clk);
  endtask

  // presetn for a number of pclk cycles, then one access whose setup phase
  // begins in the first pclk cycle after the release. A register without
  // wait states then takes two, while the slave leaves reset through its
  // two-stage synchronizer.
  task access_after_presetn(int cycles, logic [11:0] address, bit write, logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input string what);
    int waits;
    bit completed;
    pulse_presetn(cycles);
    apb_transfer(address, write, data, read_data, error, waits, completed);
    note($sformatf("%s after %0d pclk cycles of presetn: %0d wait states", what, cycles, waits));
    if (!completed) begin
      fail($sformatf("%s as the first access after presetn did not end", what));
      error = 1;
    end else if (error)
      fail($sformatf("%s as the first access after presetn ended with pslverr", what));
    else if (access_kind(address, write) == ACCESS_PLAIN && waits > 2)
      fail($sformatf("%s as the first access after presetn took %0d wait states, more than two", what, waits));
    after_presetn_settled();
  endtask

  // Every kind of access to the clk side as the first transfer after
  // presetn, with the rail off and no traffic. presetn leaves the flood list,
  // the counters and the BIST registers alone, and does not stop a run.
  task accesses_after_presetn();
    logic [31:0] value;
    logic [31:0] held;
    bit          error;

    if (powered)
      power_down();
    stop_traffic();
    settle(100);

    // A BIST run in progress
    apb_write(REG_BIST_CTRL, 32'd1);
    pclk_cycles(40);
    access_after_presetn(5, REG_STATUS, 0, 32'd0, value, error, "STATUS read during BIST");
    if (!error && value[3] !== 1'b1)
      fail($sformatf("STATUS read as the first access after presetn during BIST reads %08h, bist_busy is not 1",
                     value));
    pclk_cycles(20);
    access_after_presetn(7, REG_BIST_STATUS, 0, 32'd0, value, error, "BIST_STATUS read during BIST");
    if (!error && value[1:0] !== 2'b01)
      fail($sformatf("BIST_STATUS read as the first access after presetn during BIST reads %08h, not busy 1 and done 0",
                     value));
    wait_status(REG_BIST_STATUS, 32'h2, 32'h3, 3000, "BIST end after presetn");
    apb_expect(REG_BIST_TESTED, {21'd0, BIST_ALWAYS_ON}, 32'h7FF, "after a BIST run that met presetn");
    bist_tested_last = BIST_ALWAYS_ON;
    model.flood_cleared();
    wait_status(REG_STATUS, 32'h0, 32'h4, 100, "flood clear after BIST");
    write_ctrl(1, 1, 0);

    // A loaded flood list and a counter snapshot
    flood_write(90, 32'h2D2D_1A1A);
    push_traffic(6, 2, 40, 10);
    drain();
    apb_write(REG_CNT_SNAPSHOT, 32'd1);
    apb_read(REG_CNT_DESC, held);

    access_after_presetn(4, REG_FLOOD_LIST + 12'(4 * 90), 0, 32'd0, value, error, "FLOOD_LIST read");
    if (!error && value != model.flood[90])
      fail($sformatf("FLOOD_LIST read of entry 90 as the first access after presetn returned %08h, not %08h",
                     value, model.flood[90]));
    model.flood_write_start(91, 32'h0000_1357, edge_count);
    access_after_presetn(5, REG_FLOOD_LIST + 12'(4 * 91), 1, 32'h0000_1357, value, error, "FLOOD_LIST write");
    model.flood_write_end(91, edge_count + 1, !error);
    flood_check(91);
    access_after_presetn(6, REG_CNT_DESC, 0, 32'd0, value, error, "CNT_DESC read");
    if (!error && value != held)
      fail($sformatf("CNT_DESC read as the first access after presetn returned %08h, not the snapshot %08h",
                     value, held));
    access_after_presetn(7, REG_BIST_TESTED, 0, 32'd0, value, error, "BIST_TESTED read");
    if (!error && value[10:0] != BIST_ALWAYS_ON)
      fail($sformatf("BIST_TESTED read as the first access after presetn returned %08h, not %08h", value,
                     {21'd0, BIST_ALWAYS_ON}));
    access_after_presetn(8, REG_CNT_SNAPSHOT, 1, 32'd1, value, error, "CNT_SNAPSHOT write");
    apb_expect(REG_CNT_DESC, held, 32'hFFFF_FFFF, "snapshot taken as the first access after presetn");
    access_after_presetn(9, REG_STATUS, 0, 32'd0, value, error, "STATUS read");
    if (!error && value[3:0] !== 4'b0001)
      fail($sformatf("STATUS read as the first access after presetn reads %08h, not desc_open 1 alone", value));
    check_counters("accesses after presetn");
  endtask

  // A counter read whose setup phase falls near the fall of rst_n, from
  // before it to past the cycles in which the pclk side has not yet seen
  // it. The read ends with pslverr or returns the word that the snapshot
  // register held.
  task counter_reads_against_rst_n();
    logic [31:0] held;
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    real         fall_ns;
    real         setup_ns;

    for (int offset = -4; offset <= 5; offset++) begin
      push_traffic(4, 2, 40, 10);
      drain();
      apb_write(REG_CNT_SNAPSHOT, 32'd1);
      apb_read(REG_CNT_DESC, held);
      fork
        begin
          clk_cycles(offset < 0 ? 0 : offset);
          pulse_rst_n(24);
        end
        begin
          clk_cycles(offset < 0 ? -offset : 0);
          apb_transfer(REG_CNT_DESC, 0, 32'd0, value, error, waits, completed);
        end
        begin
          @(negedge port.rst_n);
          fall_ns = $realtime;
        end
        begin
          @(posedge port.psel);
          @(posedge port.pclk);
          setup_ns = $realtime;
        end
      join
      if (!completed)
        fail($sformatf("CNT_DESC read set up %0.1f ns after rst_n fell did not end", setup_ns - fall_ns));
      else if (!error && value != held)
        fail($sformatf("CNT_DESC read set up %0.1f ns after rst_n fell ended without pslverr and returned %08h, not the held %08h",
                       setup_ns - fall_ns, value, held));
      wait_ready_watch();
      recover_after_rst_n();
    end
    check_counters("counter reads against rst_n");
  endtask

  task test_resets();
    logic [31:0] value;
    logic [63:0] word;
    logic [15:0] result;
    bit          error;
    int          kind;
    int          index;
    int          way;

    power_up();
    make_pool(50, 4, 24, 2, 8);
    program_floods(50, 4);
    learn_pool();
    apb_write(REG_TBL_WAIT_LIMIT, 32'd7);
    apb_write(REG_AGE_INTERVAL, 32'h0000_0321);
    apb_write(REG_PWR_TIMEOUT, 32'd45000);
    random_activity(600);
    drain();

    // rst_n alone, rail on, with the first accesses right after it
    push_traffic(400, 0, 40, 10);
    clk_cycles(61);
    pulse_rst_n(4);
    table_read(0, 0, 5, word, result, error);
    if (!error)
      fail("table read right after rst_n ended without pslverr");
    apb_read(REG_FLOOD_LIST + 12'(4 * 50), value, 1);
    apb_expect(REG_STATUS, 32'h4, 32'h4, "flood_clearing after rst_n");
    apb_write(REG_CNT_SNAPSHOT, 32'd1);
    wait_ready_watch();
    note($sformatf("rst_n with the rail on: desc_ready rose in cycle %0d", ready_cycle));
    recover_after_rst_n();
    apb_expect(REG_PWR_STATUS, 32'h74, 32'h77, "sequencer still on after rst_n");
    apb_expect(REG_PWR_CTRL, 32'h1, 32'h1, "power_on kept by rst_n");
    check_config(32'd7, 32'h321, 32'd45000, "after rst_n");
    flood_check(50);
    index = int'(customer_index(locals[0].service[8:0], locals[0].mac));
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, index);
    stop_traffic();
    settle(400);
    check_counters("rst_n with the rail on");

    // rst_n alone, rail off
    power_down();
    program_floods(50, 4);
    push_traffic(300, 0, 40, 10);
    clk_cycles(43);
    pulse_rst_n(4);
    flood_write(51, 32'h1234, 1);
    wait_ready_watch();
    note($sformatf("rst_n with the rail off: desc_ready rose in cycle %0d", ready_cycle));
    apb_expect(REG_PWR_STATUS, 32'h00, 32'h67, "sequencer still off after rst_n");
    apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after rst_n with the rail off");
    check_config(32'd7, 32'h321, 32'd45000, "after rst_n");
    flood_check(51);
    stop_traffic();
    check_counters("rst_n with the rail off");

    // presetn alone, rail on: results stay whole and desc_ready is untouched
    program_floods(50, 4);
    power_up();
    learn_pool();
    push_traffic(500, 0, 40, 10);
    clk_cycles(80);
    strict_offer = 1;
    pulse_presetn(4);
    apb_after_reset = 1;
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after presetn");
    apb_after_reset = 0;
    after_presetn_settled();
    check_config(32'd16, 32'h1000, 32'd50000, "after presetn");
    apb_expect(REG_PWR_CTRL, 32'h0, 32'h1, "power_on after presetn");
    apb_expect(REG_PWR_FAULT, 32'h0, 32'h7, "faults after presetn");
    for (int s = 50; s < 54; s++)
      flood_check(s);
    clk_cycles(100);
    strict_offer = 0;
    stop_traffic();
    check_counters("presetn with the rail on");

    // presetn alone, rail off
    apb_write(REG_TBL_WAIT_LIMIT, 32'd9);
    push_traffic(300, 0, 40, 10);
    clk_cycles(37);
    strict_offer = 1;
    pulse_presetn(4);
    apb_after_reset = 1;
    apb_expect(REG_CTRL, 32'h3, 32'h7, "first access after presetn");
    apb_after_reset = 0;
    check_config(32'd16, 32'h1000, 32'd50000, "after presetn");
    for (int s = 50; s < 54; s++)
      flood_check(s);
    clk_cycles(100);
    strict_offer = 0;
    stop_traffic();
    check_counters("presetn with the rail off");

    // Minimum lengths, alone and together, from a random state
    for (int round = 0; round < 6; round++) begin
      kind = (round + seed) % 3;
      if (!powered && random_range(0, 2) != 0) begin
        power_up();
        learn_pool();
      end
      program_floods(50, 2);
      random_activity(400);
      push_traffic(200, 0, 40, 10);
      clk_cycles(random_range(0, 30));
      case (kind)
        0: begin
          pulse_rst_n(4);
          wait_ready_watch();
          recover_after_rst_n();
        end
        1: begin
          pulse_presetn(4);
          apb_after_reset = 1;
          apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after presetn");
          apb_after_reset = 0;
          after_presetn_settled();
          check_config(32'd16, 32'h1000, 32'd50000, "after presetn");
        end
        default: begin
          fork
            pulse_rst_n(4);
            pulse_presetn(4);
          join
          apb_after_reset = 1;
          apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after both resets");
          apb_after_reset = 0;
          wait_ready_watch();
          after_presetn_settled();
          check_config(32'd16, 32'h1000, 32'd50000, "after both resets");
          flood_check(50);
        end
      endcase
      note($sformatf("reset round %0d (%s) done", round, kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both"));
      stop_traffic();
      if (powered)
        settle(400);
      check_counters($sformatf("reset round %0d", round));
    end

    // First accesses after presetn, and counter reads that meet rst_n
    accesses_after_presetn();
    counter_reads_against_rst_n();
  endtask

  // --------------------------------------------------------------------------
  // Resets across every cycle of a transfer between the clocks
  // --------------------------------------------------------------------------

  int          cross_index;
  int          cross_way;
  int          cross_service;
  logic [63:0] cross_word;
  logic [31:0] cross_flood;
  bit          cross_completed;
  bit          cross_error;
  logic [31:0] cross_data;

  function string kind_name(int kind);
    case (kind)
      0:       return "table access";
      1:       return "flood-list access";
      default: return "counter snapshot";
    endcase
  endfunction

  task wait_setup();
    do
      @(posedge port.clk);
    while (port.psel !== 1'b1);
  endtask

  // Results go to members, because the access runs in a forked branch
  task cross_access(int kind);
    int          waits;
    bit          completed;
    bit          error;
    logic [31:0] data;
    case (kind)
      0:       apb_transfer(REG_TBL_CMD, 1, table_command(0, cross_way, cross_index, 0), data, error,
                            waits, completed);
      1:       apb_transfer(REG_FLOOD_LIST + 12'(4 * cross_service), 0, 32'd0, data, error, waits, completed);
      default: apb_transfer(REG_CNT_SNAPSHOT, 1, 32'd1, data, error, waits, completed);
    endcase
    cross_completed = completed;
    cross_error     = error;
    cross_data      = data;
  endtask

  // State that the transfer needs, rebuilt after each reset
  task cross_prepare(int kind);
    if (kind == 0 && !powered)
      power_up();
    if (kind == 0)
      table_store(0, cross_way, cross_index, cross_word, local_result(4'd5));
    if (kind == 1)
      flood_write(cross_service, cross_flood);
  endtask

  // The same transfer without a reset must work afterwards
  task cross_follow(int kind);
    logic [31:0] value;
    if (kind == 0) begin
      cross_prepare(0);
      entry_check(0, cross_way, cross_index);
    end else if (kind == 1) begin
      cross_flood = cross_flood + 32'h0001_0101;
      cross_prepare(1);
      flood_check(cross_service);
    end else begin
      drain();
      check_counters("after a reset during a snapshot");
    end
  endtask

  // TBL_DATA belongs to the pclk domain, so it is read back only after rst_n
  task cross_judge(int kind, bit completed, bit error, logic [31:0] data, string what,
                   bit table_data = 1);
    logic [31:0] low;
    logic [31:0] high;
    if (!completed)
      return;
    if (kind == 0 && !error && table_data) begin
      apb_read(REG_TBL_DATA0, low);
      apb_read(REG_TBL_DATA1, high);
      if ({high, low} != cross_word)
        fail($sformatf("%s: table read ended without error but returned %016h, not %016h", what,
                       {high, low}, cross_word));
    end
    if (kind == 1 && !error && data != cross_flood)
      fail($sformatf("%s: flood read ended without error but returned %08h, not %08h", what, data,
                     cross_flood));
  endtask

  // rst_n falls just as a table read ends, while the clk side still
  // acknowledges it. TBL_DATA belongs to the pclk domain and no request is
  // left, so a write of TBL_DATA2 while rst_n is still low completes
  // without error and reads back.
  task table_data_during_rst_n();
    logic [31:0] value;
    string       what;
    for (int round = 0; round < 2; round++) begin
      cross_prepare(0);
      value = 32'h0000_3C00 + 32'(round);
      fork
        cross_access(0);
        begin
          @(posedge port.pready);
          pulse_rst_n(48);
        end
        begin
          @(negedge port.rst_n);
          pclk_cycles(6);
          apb_write(REG_TBL_DATA2, value);
          apb_expect(REG_TBL_DATA2, value, 32'h0000_FFFF, "written while rst_n is low");
          if (port.rst_n !== 1'b0)
            fail("TBL_DATA2 write during rst_n: rst_n rose before the write and its read back ended");
        end
      join
      what = $sformatf("table read with rst_n at its end, round %0d", round);
      if (!cross_completed)
        fail($sformatf("%s did not end", what));
      cross_judge(0, cross_completed, cross_error, cross_data, what);
      wait_ready_watch();
      recover_after_rst_n();
      cross_follow(0);
    end
  endtask

  task test_reset_cross();
    bit          completed;
    bit          error;
    logic [31:0] data;
    longint      start_edge;
    longint      start_pclk;
    int          clk_length;
    int          pclk_length;
    string       what;

    power_up();
    make_pool(70, 4, 16, 2, 6);
    program_floods(70, 4);
    learn_pool();
    random_activity(500);
    settle(300);

    cross_service = 73;
    cross_flood   = 32'h0000_2BCD;
    cross_index   = 321;
    cross_way     = 2;
    cross_word    = customer_key_word(customer_mac(8'h61, 1), 9'd73, 1'b1, 1'b1, 2'd0);

    for (int kind = 0; kind < 3; kind++) begin
      cross_prepare(kind);
      start_edge = edge_count;
      start_pclk = pclk_count;
      cross_access(kind);
      completed = cross_completed;
      error     = cross_error;
      data      = cross_data;
      clk_length  = int'(edge_count - start_edge);
      pclk_length = int'(pclk_count - start_pclk);
      if (!completed || error)
        fail($sformatf("%s without a reset failed", kind_name(kind)));
      cross_judge(kind, completed, error, data, kind_name(kind));
      note($sformatf("%s takes %0d pclk cycles; sweeping resets across it", kind_name(kind), pclk_length));

      // rst_n in each clk cycle
      for (int k = 0; k <= clk_length + 2; k++) begin
        cross_prepare(kind);
        fork
          cross_access(kind);
          begin
            wait_setup();
            clk_cycles(k);
            pulse_rst_n(4);
          end
        join
        completed = cross_completed;
        error     = cross_error;
        data      = cross_data;
        what = $sformatf("%s with rst_n %0d clk cycles in", kind_name(kind), k);
        if (!completed)
          fail($sformatf("%s did not end", what));
        cross_judge(kind, completed, error, data, what);
        wait_ready_watch();
        recover_after_rst_n();
        cross_follow(kind);
      end

      // presetn in each pclk cycle
      for (int k = 0; k <= pclk_length + 2; k++) begin
        cross_prepare(kind);
        fork
          cross_access(kind);
          begin
            wait_setup();
            pclk_cycles(k);
            pulse_presetn(4);
          end
        join
        completed = cross_completed;
        error     = cross_error;
        data      = cross_data;
        what = $sformatf("%s with presetn %0d pclk cycles in", kind_name(kind), k);
        cross_judge(kind, completed, error, data, what, 0);
        after_presetn_settled();
        cross_follow(kind);
      end

      // Both resets in each pclk cycle
      for (int k = 0; k <= pclk_length + 2; k++) begin
        cross_prepare(kind);
        fork
          cross_access(kind);
          begin
            wait_setup();
            pclk_cycles(k);
            fork
              pulse_rst_n(4);
              pulse_presetn(4);
            join
          end
        join
        completed = cross_completed;
        error     = cross_error;
        data      = cross_data;
        what = $sformatf("%s with both resets %0d pclk cycles in", kind_name(kind), k);
        cross_judge(kind, completed, error, data, what, 0);
        wait_ready_watch();
        after_presetn_settled();
        cross_follow(kind);
      end
    end

    // A data write while rst_n holds a finished table access
    table_data_during_rst_n();
  endtask

  // --------------------------------------------------------------------------
  // APB registers and table access
  // --------------------------------------------------------------------------

  bit     ready_forbidden   = 0;
  longint closed_first_edge = -1;

  task closed_slots();
    forever begin
      @(negedge port.clk);
      begin : closed_slots_cycle
      if (monitor_on && ready_forbidden && port.desc_ready === 1'b1)
        fail("desc_ready is 1 while lookups are disabled");
      if (window_on && closed_first_edge < 0 && phase_known && int'((edge_count + 1) % 2) == phase0_parity &&
          port.desc_ready !== 1'b1)
        closed_first_edge = edge_count + 1;
      end
    end
  endtask

  // A table access against traffic offered in every cycle
  task starved_access(bit write, int limit);
    bit          error;
    logic [31:0] value;
    int          waits;
    bit          completed;
    longint      access_edge;
    longint      delay;
    apb_write(REG_TBL_WAIT_LIMIT, limit);
    push_traffic(600, 0, 40, 10);
    clk_cycles(40);
    window_closed     = 0;
    closed_first_edge = -1;
    window_on         = 1;
    if (write) begin
      apb_write(REG_TBL_DATA0, 32'h0000_0109);
      apb_write(REG_TBL_DATA1, 32'h023D_0262);
      apb_write(REG_TBL_DATA2, 32'h0000_0004);
    end
    access_edge = edge_count;
    apb_transfer(REG_TBL_CMD, 1, table_command(0, write ? 3 : 1, write ? 100 : 200, write), value, error,
                 waits, completed);
    if (!completed)
      fail("starved table access did not end");
    if (write && completed && !error)
      model.apb_customer_write(3, 100, 64'h023D_0262_0000_0109, 16'h0004, edge_count);
    clk_cycles(40);
    window_on = 0;
    if (error)
      fail("starved table access ended with pslverr");
    delay = closed_first_edge - access_edge;
    note($sformatf("starved table %s with TBL_WAIT_LIMIT %0d: %0d slot pairs closed, the first %0d cycles after the access began",
                   write ? "write" : "read", limit, window_closed, delay));
    if (window_closed != 1)
      fail($sformatf("starved table access closed %0d slot pairs, expected exactly one", window_closed));
    else if (delay < 2 * limit || delay > 2 * limit + 24)
      fail($sformatf("desc_ready was held low %0d cycles after the access began with TBL_WAIT_LIMIT %0d", delay, limit));
    stop_traffic();
  endtask

  // A table read that times out under traffic in every cycle is carried out
  // once the traffic stops, while the next command, a write, waits for it.
  // The late read leaves TBL_DATA alone, so the write stores what software
  // put there.
  task read_after_timeout();
    logic [63:0] key;
    logic [15:0] result;
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    int          index;

    index  = free_customer_index(450);
    key    = customer_key_word(customer_mac_at(63, index, customer_mac(8'h69, 0)), 9'd63, 1'b1, 1'b0, 2'd0);
    result = local_result(4'd9);
    apb_write(REG_TBL_WAIT_LIMIT, 32'd255);
    apb_write(REG_TBL_DATA0, key[31:0]);
    apb_write(REG_TBL_DATA1, key[63:32]);
    apb_write(REG_TBL_DATA2, {16'd0, result});

    // Read of way 3 index 100 without a free slot
    push_traffic(600, 0, 40, 10);
    clk_cycles(40);
    apb_transfer(REG_TBL_CMD, 1, table_command(0, 3, 100, 0), value, error, waits, completed);
    if (!completed || !error)
      fail($sformatf("table read with TBL_WAIT_LIMIT 255 under traffic in every cycle %s",
                     completed ? "ended without pslverr" : "did not end"));

    // Write of another entry behind it
    fork
      apb_transfer(REG_TBL_CMD, 1, table_command(0, 0, index, 1), value, error, waits, completed);
      begin
        pclk_cycles(8);
        stop_traffic();
      end
    join
    if (!completed || error)
      fail($sformatf("table write behind a timed-out read %s", completed ? "ended with pslverr" : "did not end"));
    else
      model.apb_customer_write(0, index, key, result, edge_count);
    note($sformatf("table write behind a timed-out read took %0d wait states", waits));

    apb_expect(REG_TBL_DATA0, key[31:0], 32'hFFFF_FFFF, "after a read carried out after its time-out");
    apb_expect(REG_TBL_DATA1, key[63:32], 32'hFFFF_FFFF, "after a read carried out after its time-out");
    apb_expect(REG_TBL_DATA2, {16'd0, result}, 32'h0000_FFFF, "after a read carried out after its time-out");
    entry_check(0, 0, index, 1, "write behind a timed-out read");
    entry_check(0, 3, 100, 1, "timed-out read");
  endtask

  // Two complementary words in each way, both valid, written and read back.
  // The way number in the low MAC bits keeps the keys of one index apart.
  task table_patterns();
    logic [63:0] pattern [2];
    logic [15:0] result_pattern [2];
    int          index;
    logic [63:0] word;

    pattern[0]        = 64'hA5A5_A5A5_A5A5_A5A5;
    pattern[1]        = 64'h5A5A_5A5A_5A5A_5A5A;
    result_pattern[0] = 16'hA5A5;
    result_pattern[1] = 16'h5A5A;
    for (int p = 0; p < 2; p++) begin
      index = free_customer_index(100 + 200 * p);
      for (int w = 0; w < CUSTOMER_WAYS; w++) begin
        word     = pattern[p] ^ 64'(w);
        word[57] = 1'b1;
        table_store(0, w, index, word, result_pattern[p]);
      end
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        entry_check(0, w, index);

      index = free_backbone_index(50 + 100 * p);
      for (int w = 0; w < BACKBONE_WAYS; w++) begin
        word     = pattern[p] ^ 64'(w);
        word[49] = 1'b1;
        table_store(1, w, index, word);
      end
      for (int w = 0; w < BACKBONE_WAYS; w++)
        entry_check(1, w, index);
    end
  endtask

  // The APB word of a way is taken from its read registers one edge after the
  // engine's read, and every read of the macro loads them again. The reads
  // here are placed so that the slot after them can carry a search of
  // another index, where a word taken one edge late differs from the entry.
  task reads_beside_lookups();
    logic [63:0] word;
    int          index;
    longint      pairs;

    // Backbone entries on an index of no peer
    index = free_backbone_index(180);
    for (int w = 0; w < BACKBONE_WAYS; w++) begin
      word        = backbone_word(peer_mac(16'h6000 + w), w[0], 1'b1, 1'b0, 2'd0, 3'd0, 1'b0);
      word[63:57] = 7'h2A ^ 7'(w);
      table_store(1, w, index, word);
    end

    // Decapsulations back to back take every even backbone slot, so the
    // engine reads in an odd slot and a search follows each read.
    push_traffic(300, 0, 100, 10);
    clk_cycles(40);
    window_start   = edge_count;
    window_accepts = 0;
    window_closed  = 0;
    window_on      = 1;
    for (int round = 0; round < 3; round++)
      for (int w = 0; w < BACKBONE_WAYS; w++)
        entry_check(1, w, index, 1, "backbone read beside searches");
    window_on = 0;
    pairs     = (edge_count - window_start) / 2;
    if (window_closed != 0 || window_accepts < pairs - 1)
      fail($sformatf("backbone reads beside searches: %0d descriptors accepted in %0d slot pairs, %0d pairs closed",
                     window_accepts, pairs, window_closed));
    stop_traffic();

    // Customer entries on an index of no station
    index = free_customer_index(300);
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      table_store(0, w, index, customer_key_word(customer_mac(8'h64, w + 1), 9'd61, 1'b1, 1'b0, 2'(w)),
                  local_result(4'(w + 3)));

    // With a descriptor every four cycles a read that starts in the odd free
    // slot is followed by a destination search. The start follows the pclk
    // phase, so random pclk gaps spread the reads over the four cycles.
    push_traffic(400, 4, 40, 10);
    clk_cycles(40);
    window_start   = edge_count;
    window_accepts = 0;
    window_on      = 1;
    for (int round = 0; round < 4; round++)
      for (int w = 0; w < CUSTOMER_WAYS; w++) begin
        pclk_cycles(random_range(0, 7));
        entry_check(0, w, index, 1, "customer read beside searches");
      end
    window_on = 0;
    pairs     = (edge_count - window_start) / 2;
    if (window_accepts < pairs / 2 - 1)
      fail($sformatf("customer reads beside searches: %0d descriptors accepted in %0d slot pairs, not one in two",
                     window_accepts, pairs));
    stop_traffic();
  endtask

  // Encapsulations in every cycle, each from a new source of a pool service,
  // so that every customer slot carries a search and the customer learn
  // queue stays full. No source falls on the avoided index.
  task push_new_sources(int count, int avoided_index);
    station_t    s;
    logic [47:0] mac;
    for (int k = 0; k < count; k++) begin
      s   = locals[random_range(0, locals.size() - 1)];
      mac = fresh_mac();
      while (int'(customer_index(s.service[8:0], mac)) == avoided_index)
        mac = fresh_mac();
      push(encap(s.port, s.service, destination(s.service, 10, 35), mac));
    end
  endtask

  // A customer table access while the engine has learn or aging work of its
  // own and no slot is free. The one hold that the access causes must serve
  // it, so exactly one slot pair closes and the access ends soon after.
  task access_beside_engine(bit write, int limit, int way, int index, logic [63:0] key,
                            logic [15:0] result, string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    longint      access_edge;
    longint      delay;
    int          wait_bound;

    apb_write(REG_TBL_WAIT_LIMIT, limit);
    window_closed     = 0;
    closed_first_edge = -1;
    window_on         = 1;
    if (write) begin
      apb_write(REG_TBL_DATA0, key[31:0]);
      apb_write(REG_TBL_DATA1, key[63:32]);
      apb_write(REG_TBL_DATA2, {16'd0, result});
    end
    access_edge = edge_count;
    apb_transfer(REG_TBL_CMD, 1, table_command(0, way, index, write), value, error, waits, completed);
    if (write && completed && !error)
      model.apb_customer_write(way, index, key, result, edge_count);
    clk_cycles(40);
    window_on = 0;
    delay     = closed_first_edge - access_edge;

    // The hold comes within 2 TBL_WAIT_LIMIT + 24 cycles, the operation
    // takes one slot pair after it, and the two crossings of the request
    // and the response add up to six pclk cycles.
    wait_bound = int'($ceil(real'(2 * limit + 24 + 8) * clk_period_ns / (2.0 * pclk_half_ns))) + 6;
    note($sformatf("%s with TBL_WAIT_LIMIT %0d: %0d wait states, %0d slot pairs closed, the first %0d cycles after the access began",
                   what, limit, waits, window_closed, delay));
    if (!completed)
      fail($sformatf("%s with TBL_WAIT_LIMIT %0d did not end", what, limit));
    else if (error)
      fail($sformatf("%s with TBL_WAIT_LIMIT %0d ended with pslverr after %0d wait states", what, limit,
                     waits));
    else if (waits > wait_bound)
      fail($sformatf("%s with TBL_WAIT_LIMIT %0d took %0d wait states, more than the %0d of one hold",
                     what, limit, waits, wait_bound));
    if (window_closed != 1)
      fail($sformatf("%s with TBL_WAIT_LIMIT %0d closed %0d slot pairs, expected exactly one", what, limit,
                     window_closed));
    else if (delay < 2 * limit || delay > 2 * limit + 24)
      fail($sformatf("%s: desc_ready was held low %0d cycles after the access began with TBL_WAIT_LIMIT %0d",
                     what, delay, limit));
  endtask

  // APB table accesses against learning and aging that wait for slots
  task accesses_beside_engine();
    int          index;
    logic [47:0] learned;
    logic [47:0] written;
    logic [63:0] written_key;
    logic [63:0] word;
    logic [15:0] result;
    bit          error;
    longint      accepted_before;

    // A write and a queued learn of one index: the write goes first, and the
    // learn re-reads the index and takes the next way
    settle(400);
    index       = free_customer_index(400);
    learned     = customer_mac_at(62, index, customer_mac(8'h68, 0));
    written     = customer_mac_at(62, index, learned + 48'd1);
    written_key = customer_key_word(written, 9'd62, 1'b1, 1'b0, 2'd0);
    gap(0);
    accepted_before = accepted_total;
    push(encap(4, 62, BROADCAST, learned), expect_fields(ACTION_FLOOD, 0, 0, 0, 1, 0));
    push_new_sources(800, index);
    while (accepted_total == accepted_before)
      @(negedge port.clk);
    clk_cycles(40);
    access_beside_engine(1, 16, 0, index, written_key, local_result(4'd7),
                         "customer table write against a queued learn of its index");
    stop_traffic();
    settle(800);
    table_read(0, 0, index, word, result, error);
    if (error || word != written_key || result != local_result(4'd7))
      fail($sformatf("APB write against a queued learn: way 0 of index %0d reads %016h/%04h, not the written %016h/%04h",
                     index, word, result, written_key, local_result(4'd7)));
    table_read(0, 1, index, word, result, error);
    if (error || word[57] !== 1'b1 || word[56:0] != {9'd62, learned})
      fail($sformatf("APB write against a queued learn: way 1 of index %0d reads %016h, not the learned %012h, so the learn did not follow the write",
                     index, word, learned));
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, index, 0, "APB write against a queued learn");

    // Reads while the learn queue is full
    push_new_sources(800, -1);
    clk_cycles(40);
    access_beside_engine(0, 16, 1, 200, 64'd0, 16'd0, "customer table read beside a full learn queue");
    stop_traffic();
    push_new_sources(800, -1);
    clk_cycles(40);
    access_beside_engine(0, 23, 1, 200, 64'd0, 16'd0, "customer table read beside a full learn queue");
    stop_traffic();
    settle(800);

    // A read while aging steps are due at every cycle, learning off. The
    // interval is set before aging starts, so that the first interval ends
    // at once.
    write_age_interval(1);
    write_ctrl(1, 0, 1);
    push_new_sources(800, -1);
    clk_cycles(40);
    access_beside_engine(0, 16, 1, 200, 64'd0, 16'd0, "customer table read beside aging steps");
    stop_traffic();
    write_ctrl(1, 1, 0);
    write_age_interval(32'h1000);
    apb_write(REG_TBL_WAIT_LIMIT, 32'd16);
    settle(400);
  endtask

  task test_apb();
    logic [31:0] value;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [63:0] word;
    logic [15:0] result;
    bit          error;
    logic [11:0] unmapped [12];
    logic [47:0] peer;
    int          bidx;
    int          bway;

    // Reset values
    for (int a = 0; a < 'h100; a += 4)
      if (reset_value(12'(a), reset, mask))
        apb_expect(12'(a), reset, mask, "reset value");
    apb_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after reset");
    apb_expect(REG_PWR_STATUS, 32'h0, 32'h77, "PWR_STATUS after reset");
    apb_expect(REG_BIST_TESTED, 32'h0, 32'h7FF, "BIST_TESTED after reset");
    for (int k = 0; k < 10; k++)
      apb_expect(REG_CNT_DESC + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, "counter after reset");
    flood_check(0);
    flood_check(511);
    apb_expect(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at byte 1");
    apb_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte 3");

    // Read-write registers and read-only registers
    apb_write(REG_AGE_INTERVAL, 32'hFFFF_FFFF);
    apb_expect(REG_AGE_INTERVAL, 32'h00FF_FFFF, 32'h00FF_FFFF, "AGE_INTERVAL");
    apb_write(REG_AGE_INTERVAL, 32'h1000);
    apb_write(REG_TBL_WAIT_LIMIT, 32'h0000_01A5);
    apb_expect(REG_TBL_WAIT_LIMIT, 32'hA5, 32'hFF, "TBL_WAIT_LIMIT");
    apb_write(REG_TBL_WAIT_LIMIT, 32'd16);
    apb_write(REG_PWR_TIMEOUT, 32'h0012_3456);
    apb_expect(REG_PWR_TIMEOUT, 32'h0012_3456, 32'h00FF_FFFF, "PWR_TIMEOUT");
    apb_write(REG_PWR_TIMEOUT, 32'd50000);
    apb_write(REG_TBL_DATA0, 32'hDEAD_BEEF);
    apb_write(REG_TBL_DATA1, 32'h0123_4567);
    apb_write(REG_TBL_DATA2, 32'h89AB_CDEF);
    apb_expect(REG_TBL_DATA0, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "TBL_DATA0");
    apb_expect(REG_TBL_DATA1, 32'h0123_4567, 32'hFFFF_FFFF, "TBL_DATA1");
    apb_expect(REG_TBL_DATA2, 32'h0000_CDEF, 32'h0000_FFFF, "TBL_DATA2");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_write(REG_CNT_DESC, 32'h55);
    apb_expect(REG_CNT_DESC, 32'h0, 32'hFFFF_FFFF, "CNT_DESC after a write");
    apb_write(REG_BIST_TESTED, 32'h7FF);
    apb_expect(REG_BIST_TESTED, 32'h0, 32'h7FF, "BIST_TESTED after a write");
    apb_write(REG_PWR_STATUS, 32'hFF);
    apb_expect(REG_PWR_STATUS, 32'h0, 32'h77, "PWR_STATUS after a write");
    apb_expect(REG_BIST_CTRL, 32'h0, 32'h1, "BIST_CTRL");

    // Unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h050, 12'h078, 12'h0A8,
                 12'h0BC, 12'h0D0, 12'h100, 12'h7FC};
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], value, 1);
      apb_write(unmapped[k], 32'hFFFF_FFFF, 1);
    end

    // Table access with the rail off ends with pslverr (E4)
    table_read(0, 0, 10, word, result, error);
    if (!error)
      fail("customer table read with the rail off ended without pslverr");
    table_write(0, 1, 11, 64'h0200_0000_0000_0001, 16'h2, error);
    if (!error)
      fail("customer table write with the rail off ended without pslverr");
    table_read(1, 0, 10, word, result, error);
    if (!error)
      fail("backbone table read with the rail off ended without pslverr");

    // Flood list with the rail off, and lookups of the service (R4)
    make_pool(60, 2, 12, 2, 4);
    flood_write(60, 32'h0000_0ABC);
    flood_write(61, 32'hFFFF_C3C3);
    flood_check(61);
    push_traffic(30, 2, 40, 20);
    drain();
    flood_write(60, 32'h0000_1555);
    push_traffic(30, 0, 40, 20);
    flood_write(61, 32'h0000_2AAA);
    drain();

    // Table access during the power-up clear
    model.domain_cleared();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h03, 32'h07, 400, "STARTING");
    table_read(0, 0, 10, word, result, error);
    if (!error)
      fail("table read during the power-up clear ended without pslverr");
    wait_status(REG_PWR_STATUS, 32'h74, 32'h77, 400, "power-up");
    wait_status(REG_STATUS, 32'h2, 32'h2, 20, "power-up");
    clk_cycles(16);
    bench_ready = READY_YES;
    powered     = 1;

    // Table writes and reads, and their effect on lookups
    learn_pool();
    table_store(0, 2, 77, customer_key_word(customer_mac(8'h63, 1), 9'd60, 1'b1, 1'b0, 2'd0),
                local_result(4'd7));
    entry_check(0, 2, 77);
    if (customer_index(9'd60, customer_mac(8'h63, 1)) == 77)
      note("table write landed at its own index");
    peer = peers[0].mac;
    bidx = int'(backbone_index(peer));
    bway = model.committed.backbone_way(peer, bidx);
    entry_check(1, bway, bidx);
    word = model.committed.backbone[bway][bidx];
    word[50]    = 1'b1;
    word[55:53] = word[55:53] + 3'd3;
    word[56]    = 1'b0;
    table_store(1, bway, bidx, word);
    entry_check(1, bway, bidx);
    push_traffic(40, 2, 40, 20);
    settle(300);

    // Backbone accesses outside the table
    table_read(1, 2, 10, word, result, error);
    if (!error)
      fail("backbone read of way 2 ended without pslverr");
    table_read(1, 3, 10, word, result, error);
    if (!error)
      fail("backbone read of way 3 ended without pslverr");
    table_read(1, 0, 300, word, result, error);
    if (!error)
      fail("backbone read of index 300 ended without pslverr");
    table_write(1, 2, 10, 64'h0002_0000_0000_0042, 16'd0, error);
    if (!error)
      fail("backbone write of way 2 ended without pslverr");
    table_write(1, 1, 256, 64'h0002_0000_0000_0042, 16'd0, error);
    if (!error)
      fail("backbone write of index 256 ended without pslverr");
    entry_check(1, 0, 10);
    entry_check(1, 1, 0);

    // Every stored bit of every way at 0 and at 1
    table_patterns();

    // Table access while rst_n is low (E4)
    after_clk_edge();
    port.rst_n = 1'b0;
    flight.delete();
    model.domain_cleared();
    model.reset_counts();
    model.flood_cleared();
    bench_ready = READY_NO;
    phase_known = 0;
    table_read(0, 0, 10, word, result, error);
    if (!error)
      fail("table read during rst_n ended without pslverr");
    apb_read(REG_FLOOD_LIST + 12'(4 * 60), value, 1);
    apb_write(REG_CNT_SNAPSHOT, 32'd1, 1);
    after_clk_edge();
    port.rst_n        = 1'b1;
    release_edge = edge_count + 1;
    ready_watch  = 1;
    bench_ready  = READY_EITHER;
    wait_ready_watch();
    recover_after_rst_n();
    program_floods(60, 2);
    learn_pool();

    // Counter snapshot
    push_traffic(200, 0, 40, 20);
    settle(400);
    check_counters("snapshot");

    // Starved table access under traffic in every cycle
    starved_access(0, 16);
    starved_access(1, 4);
    starved_access(0, 0);
    read_after_timeout();
    apb_write(REG_TBL_WAIT_LIMIT, 32'd16);

    // Table reads of learned entries under traffic with gaps
    for (int spacing = 1; spacing < 4; spacing++) begin
      push_traffic(400, spacing, 40, 10);
      clk_cycles(40);
      for (int k = 0; k < 4; k++)
        for (int w = 0; w < CUSTOMER_WAYS; w++)
          entry_check(0, w, int'(customer_index(locals[k].service[8:0], locals[k].mac)));
      for (int k = 0; k < 2; k++)
        for (int w = 0; w < 2; w++)
          entry_check(1, w, int'(backbone_index(peers[k].mac)));
      stop_traffic();
    end

    // Table reads in the slot before a search
    reads_beside_lookups();

    // The flood list uses the odd cycles and never closes desc_ready
    push_traffic(400, 0, 40, 10);
    clk_cycles(40);
    window_closed = 0;
    window_on     = 1;
    flood_write(60, 32'h0000_0F0F);
    flood_check(60);
    flood_write(61, 32'h0000_00FF);
    window_on = 0;
    if (window_closed != 0)
      fail($sformatf("flood-list access closed %0d slot pairs", window_closed));
    stop_traffic();

    // Lookups disabled
    write_ctrl(0, 1, 0);
    apb_expect(REG_STATUS, 32'h0, 32'h1, "desc_open with lookups disabled");
    ready_forbidden = 1;
    push_traffic(10, 0, 40, 10);
    clk_cycles(200);
    if (source_queue.size() != 10)
      fail("descriptors were accepted with lookups disabled");
    ready_forbidden = 0;
    write_ctrl(1, 1, 0);
    drain();
    settle(400);
    check_counters("apb");

    // Table accesses against a busy engine
    accesses_beside_engine();
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  task bist_run(logic [10:0] tested);
    longint start;
    logic [31:0] value;
    // busy covers the start while it crosses to the clk side
    apb_write_then_read(REG_BIST_CTRL, 32'd1, REG_BIST_STATUS);
    start = edge_count;
    fork
      apb_chain_judge(32'h1, 32'h3, "BIST_STATUS in the cycle after the start");
      clk_cycles(24);
    join
    ready_forbidden = 1;
    apb_expect(REG_CTRL, 32'h0, 32'h1, "lookup_enable cleared by BIST start");
    apb_expect(REG_STATUS, 32'h8, 32'h9, "STATUS during BIST");
    apb_expect(REG_BIST_STATUS, 32'h1, 32'h3, "BIST_STATUS during BIST");
    apb_expect(REG_BIST_TESTED, {21'd0, bist_tested_last}, 32'h7FF, "BIST_TESTED of the previous run during BIST");
    apb_expect(REG_BIST_FAIL, 32'h0, 32'h7FF, "BIST_FAIL of the previous run during BIST");
    wait_status(REG_BIST_STATUS, 32'h2, 32'h3, 3000, "BIST end");
    note($sformatf("BIST took about %0d cycles", edge_count - start));
    apb_expect(REG_BIST_FAIL, 32'h0, 32'h7FF, "BIST_FAIL");
    apb_expect(REG_BIST_TESTED, {21'd0, tested}, 32'h7FF, "BIST_TESTED");
    bist_tested_last = tested;
    drain_in_flight();
    model.domain_cleared();
    model.flood_cleared();
    wait_status(REG_STATUS, 32'h0, 32'h4, 100, "flood clear after BIST");
  endtask

  task drain_in_flight();
    while (flight.size() > 0)
      @(negedge port.clk);
  endtask

  task test_bist();
    int index;
    int way;

    power_up();
    make_pool(80, 4, 24, 2, 8);
    program_floods(80, 4);
    learn_pool();

    // BIST started during traffic, rail on (E5)
    push_traffic(300, 0, 40, 10);
    clk_cycles(101);
    bench_ready = READY_YES;
    bist_run(BIST_ALL_MACROS);
    if (powered) begin
      bench_ready = READY_EITHER;
      wait_status(REG_STATUS, 32'h2, 32'h2, 200, "switched domain after BIST");
      clk_cycles(16);
      bench_ready = READY_YES;
    end
    clk_cycles(100);
    for (int s = 80; s < 84; s++)
      flood_check(s);
    index = int'(customer_index(locals[0].service[8:0], locals[0].mac));
    for (int w = 0; w < CUSTOMER_WAYS; w++)
      entry_check(0, w, index);
    entry_check(1, 0, int'(backbone_index(peers[0].mac)));
    entry_check(1, 1, int'(backbone_index(peers[0].mac)));
    ready_forbidden = 0;
    write_ctrl(1, 1, 0);
    drain();
    settle(400);
    program_floods(80, 4);
    learn_pool();
    push_traffic(100, 2, 40, 10);
    settle(400);

    // BIST with the rail off tests the flood list alone
    power_down();
    program_floods(80, 4);
    push_traffic(100, 0, 40, 10);
    clk_cycles(61);
    bist_run(BIST_ALWAYS_ON);
    ready_forbidden = 0;
    write_ctrl(1, 1, 0);
    drain();
    for (int s = 80; s < 84; s++)
      flood_check(s);

    // A start during STARTING is ignored
    model.domain_cleared();
    bench_ready = READY_EITHER;
    apb_write(REG_PWR_CTRL, 32'd1);
    wait_status(REG_PWR_STATUS, 32'h03, 32'h07, 400, "STARTING");
    apb_write(REG_BIST_CTRL, 32'd1);
    apb_expect(REG_BIST_STATUS, 32'h0, 32'h1, "BIST start during STARTING");
    apb_expect(REG_CTRL, 32'h3, 32'h7, "CTRL after an ignored BIST start");
    wait_status(REG_PWR_STATUS, 32'h74, 32'h77, 400, "power-up");
    clk_cycles(16);
    bench_ready = READY_YES;
    powered     = 1;
    program_floods(80, 4);
    learn_pool();
    push_traffic(100, 2, 40, 10);
    settle(400);
    check_counters("bist");
  endtask

  // --------------------------------------------------------------------------
  // Random traffic, moves and APB activity
  // --------------------------------------------------------------------------

  task test_random();
    int          rounds;
    int          count;
    logic [31:0] value;
    station_t    s;
    int          index;
    int          way;

    power_up();
    make_pool(100, 6, 30, 5, 15);
    program_floods(100, 6);
    learn_pool();
    rounds = 14;
    for (int round = 0; round < rounds; round++) begin
      count = random_range(40, 140);
      fork
        begin
          for (int k = 0; k < count; k++) begin
            if (random_range(0, 9) < 3)
              gap(random_range(1, 10));
            if (random_range(0, 19) == 0) begin
              // A station moves to another port
              s = locals[random_range(0, locals.size() - 1)];
              s.port = random_range(0, 11);
              push(encap(s.port, s.service, destination(s.service, 20, 30), s.mac));
            end else
              push(pool_desc(35, 20, random_range(0, 5) == 0));
          end
        end
        begin
          if (random_range(0, 2) == 0)
            flood_write(100 + random_range(0, 5), random_next());
          if (random_range(0, 2) == 0)
            apb_read(REG_STATUS, value);
        end
      join
      if (round % 3 == 2) begin
        settle(500);
        s     = locals[random_range(0, locals.size() - 1)];
        index = int'(customer_index(s.service[8:0], s.mac));
        for (int w = 0; w < CUSTOMER_WAYS; w++)
          entry_check(0, w, index);
        index = int'(backbone_index(peers[random_range(0, peers.size() - 1)].mac));
        entry_check(1, 0, index);
        entry_check(1, 1, index);
        check_counters($sformatf("random round %0d", round));
      end
      if (round == 5) begin
        settle(400);
        write_ctrl(1, 0, 0);
      end
      if (round == 7) begin
        settle(400);
        write_ctrl(1, 1, 0);
        s     = locals[0];
        index = int'(customer_index(s.service[8:0], customer_mac(8'h66, seed)));
        way   = random_range(0, 3);
        table_store(0, way, index, customer_key_word(customer_mac(8'h66, seed), s.service[8:0], 1'b1,
                    1'b1, 2'd0), local_result(4'(random_range(0, 11))));
      end
    end
    settle(500);
    check_counters("random");
    note($sformatf("random: %0d ambiguous learn readings, %0d flood reads inside a write",
                   model.ambiguous_updates, model.flood_either));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task watchdog();
    #(3_000_000);
    fail($sformatf("watchdog: the run did not end within 3 ms of simulated time (test %s)", test_name));
    $display("BENCH FAIL");
    $finish;
  endtask

  task main();
    begin : main_body
    fork
      count_edges();
      count_pclk();
      regulator();
      rail_order();
      cycle();
      apb_master();
      log_monitor();
      closed_slots();
      watchdog();
    join_none
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234);
    for (int k = 0; k < 64; k++) begin
      ring_accepted[k]      = 0;
      ring_decap[k]         = 0;
      ring_customer_free[k] = 0;
      ring_backbone_free[k] = 0;
      ring_ready[k]         = READY_NO;
    end
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed,
                   clk_period_ns, 2.0 * pclk_half_ns, pclk_start_ns));

    reset_all();
    case (test_name)
      "workload":    test_workload();
      "forwarding":  test_forwarding();
      "learning":    test_learning();
      "aging":       test_aging();
      "power":       test_power();
      "resets":      test_resets();
      "reset_cross": test_reset_cross();
      "apb":         test_apb();
      "bist":        test_bist();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    clk_cycles(20);

    note($sformatf("%0d descriptors accepted, %0d results checked: %0d with one allowed result, %0d with one allowed result apart from the learn flags, %0d with readiness either way",
                   accepted_total, model.checked, model.checked_exact, model.checked_forwarding_exact,
                   model.checked_ready_either));
    note($sformatf("learn queue depth seen as %0d to %0d", model.depth_low, model.depth_high));
    note($sformatf("learn outcomes (customer, backbone): none/none %0d, queued/none %0d, duplicate/none %0d, dropped/none %0d, none/queued %0d, queued/queued %0d, none/duplicate %0d",
                   model.outcome_seen[0][0], model.outcome_seen[2][0], model.outcome_seen[1][0],
                   model.outcome_seen[3][0], model.outcome_seen[0][2], model.outcome_seen[2][2],
                   model.outcome_seen[0][1]));
    if (model.depth_low > model.depth_high)
      fail($sformatf("learn queues behaved as LEARN_DEPTH at least %0d and at most %0d", model.depth_low,
                     model.depth_high));
    if (errors == 0 && results_total > 0)
      $display("BENCH PASS");
    else begin
      if (results_total == 0)
        $display("no result was checked");
      $display("BENCH FAIL");
    end
    $finish;
    end
  endtask

  // pclk runs 0.06% slow, so its phase against clk drifts through a whole clk
  // period every 13 us and every crossing meets every phase relation. Its
  // edges fall on even picoseconds and the inputs change on odd ones.
  function new(virtual brolga_ple_ports ports);
    port  = ports;
    model = new();
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_start_ns = $floor((1.0 + seed * 7.3 - $floor(seed * 7.3 / 19.0) * 19.0) * 500.0) / 500.0;
  endfunction

endclass

// ============================================================================
// Bench top
// ============================================================================

module brolga_ple_tb;

  brolga_ple_ports port ();

  // ==========================================================================
  // Clocks and inputs of the block
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         pclk         = 1'b0;
  logic         rst_n        = 1'b0;
  logic         desc_valid   = 1'b0;
  logic [189:0] desc_data    = '0;
  // presetn starts high and falls at the first copy, so that the pclk
  // domain is reset by an edge before its first clock edge, as on a board
  logic         presetn      = 1'b1;
  logic [11:0]  paddr        = '0;
  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [31:0]  pwdata       = '0;
  logic         pwr_pbb_good = 1'b0;
  logic         test_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;

  assign port.clk  = clk;
  assign port.pclk = pclk;

  brolga_ple dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (port.desc_ready),
    .desc_data    (desc_data),
    .res_valid    (port.res_valid),
    .res_data     (port.res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (port.prdata),
    .pready       (port.pready),
    .pslverr      (port.pslverr),
    .pwr_pbb_en   (port.pwr_pbb_en),
    .pwr_pbb_good (pwr_pbb_good),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (port.scan_out)
  );

  ple_bench bench;

  // The bench class sets the inputs in the interface. They reach the block
  // through module variables, copied 101 ps after every clk edge, because
  // a Verilator build does not always re-evaluate logic behind a signal that
  // is written through a virtual interface.
  initial begin
    bench = new(port);
    fork
      forever begin
        #(bench.clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(bench.pclk_start_ns);
        forever begin
          #(bench.pclk_half_ns);
          pclk = ~pclk;
        end
      end
      forever begin
        @(clk);
        #0.101;
        rst_n        = port.rst_n;
        desc_valid   = port.desc_valid;
        desc_data    = port.desc_data;
        presetn      = port.presetn;
        paddr        = port.paddr;
        psel         = port.psel;
        penable      = port.penable;
        pwrite       = port.pwrite;
        pwdata       = port.pwdata;
        pwr_pbb_good = port.pwr_pbb_good;
        test_mode    = port.test_mode;
        scan_en      = port.scan_en;
        scan_in      = port.scan_in;
      end
    join_none
    bench.main();
  end

endmodule
