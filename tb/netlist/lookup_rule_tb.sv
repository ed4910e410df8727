// ============================================================================
// lookup_rule_tb.sv -- netlist lookup rule against the reference model
// ============================================================================

module lookup_rule_tb;

  import ple_model_pkg::*;

  localparam int ROUNDS      = 40;
  localparam int WRITES      = 60;
  localparam int LEARNS      = 20;
  localparam int LOOKUPS     = 2000;
  localparam int ERROR_SHOWN = 20;

  `include "ple_lookup_rule.svh"

  ple_tables model;

  int          errors  = 0;
  int          checked = 0;
  int          count_action [4];
  int          count_sa_hit = 0;
  int unsigned random_state = 32'h0BAD_5EED;

  logic [47:0] customer_pool [32];
  logic [47:0] backbone_pool [8];

  function automatic int random_below(int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= ERROR_SHOWN)
      $display("FAIL lookup rule: %s", text);
  endfunction

  // ==========================================================================
  // Random operations on both tables
  // ==========================================================================

  function automatic int pool_service();
    return 16 + random_below(3);
  endfunction

  // Customer word at the key's own index, or at a random one
  function void write_customer();
    logic [47:0] mac;
    logic [8:0]  service;
    int          way;
    int          index;
    logic [63:0] key;
    logic [15:0] result;
    int          peer;
    mac     = customer_pool[random_below(32)];
    service = 9'(pool_service());
    way     = random_below(4);
    index   = random_below(8) == 0 ? random_below(512) : rule_customer_index(service, mac);
    key     = {3'd0, 2'(random_below(4)), 1'(random_below(5) == 0), 1'(random_below(8) != 0), service, mac};
    if (random_below(2) == 0)
      result = {11'd0, 4'(random_below(14)), 1'b0};
    else begin
      peer   = rule_backbone_index(backbone_pool[random_below(8)]);
      result = {3'd0, 3'(random_below(8) == 0 ? random_below(8) : 0), 1'(random_below(2)), 8'(peer), 1'b1};
    end
    model.write_customer(way, index, key, result);
    rule_write_customer(way, index, key, result);
  endfunction

  function void write_backbone();
    logic [47:0] mac;
    int          way;
    int          index;
    logic [63:0] word;
    mac   = backbone_pool[random_below(8)];
    way   = random_below(2);
    index = rule_backbone_index(backbone_pool[random_below(8)]);
    word  = {random_word(), random_word()};
    word[47:0] = mac;
    word[49]   = random_below(8) != 0;
    model.write_backbone(way, index, word);
    rule_write_backbone(way, index, word);
  endfunction

  function void learn_customer();
    learn_op_t op;
    int        model_way;
    int        rule_way;
    op               = '{default: 0};
    op.decap         = random_below(2);
    op.mac           = customer_pool[random_below(32)];
    op.service       = 9'(pool_service());
    op.port          = op.decap ? 4'(12 + random_below(2)) : 4'(random_below(12));
    op.backbone_sa   = backbone_pool[random_below(8)];
    op.index         = int'(customer_index(op.service, op.mac));
    model_way = model.customer_learn(op);
    rule_way  = rule_learn_customer(op.mac, op.service, op.port, op.decap, op.backbone_sa);
    if (model_way != rule_way)
      fail($sformatf("learn of %012h writes way %0d, the model way %0d", op.mac, rule_way, model_way));
  endfunction

  function void compare_tables();
    for (int way = 0; way < 4; way++)
      for (int index = 0; index < 512; index++)
        if (model.customer_key[way][index] !== rule_key[way][index]
            || model.customer_result[way][index] !== rule_result[way][index])
          fail($sformatf("customer way %0d index %0d differs", way, index));
    for (int way = 0; way < 2; way++)
      for (int index = 0; index < 256; index++)
        if (model.backbone[way][index] !== rule_backbone[way][index])
          fail($sformatf("backbone way %0d index %0d differs", way, index));
  endfunction

  // ==========================================================================
  // Lookups
  // ==========================================================================

  function automatic logic [47:0] pick(logic [47:0] known);
    return random_below(5) == 0 ? {16'h0A00, random_word()} : known;
  endfunction

  function void lookup_one();
    desc_t       d;
    lookup_t     expected;
    result_t     off;
    logic [31:0] list;
    logic [79:0] rule_on;
    logic [79:0] rule_off;
    d.direction   = random_below(2);
    d.port        = d.direction ? 4'(12 + random_below(2)) : 4'(random_below(random_below(8) == 0 ? 16 : 12));
    d.service     = 9'(pool_service());
    d.isid        = 24'(random_word());
    d.customer_da = pick(customer_pool[random_below(32)]);
    d.customer_sa = pick(customer_pool[random_below(32)]);
    d.backbone_sa = pick(backbone_pool[random_below(8)]);
    d.tag         = 8'(random_below(256));
    list          = random_word();
    expected = model.lookup(d, list, 1'b0, 1'b0);
    off      = model.miss_result(d, list);
    rule_on  = rule_lookup(d, list, 1'b1);
    rule_off = rule_lookup(d, list, 1'b0);
    checked++;
    count_action[expected.result.action]++;
    count_sa_hit += expected.result.sa_hit;
    if (rule_on !== expected.result)
      fail($sformatf("%s: rule %h, model %h", desc_text(d), rule_on, expected.result));
    if (rule_off !== off)
      fail($sformatf("%s not ready: rule %h, model %h", desc_text(d), rule_off, off));
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    model = new();
    rule_clear();
    for (int mac = 0; mac < 32; mac++)
      customer_pool[mac] = {16'h0200, random_word()};
    for (int mac = 0; mac < 8; mac++)
      backbone_pool[mac] = {16'h001B, random_word()};
    for (int round = 0; round < ROUNDS; round++) begin
      if (round % 10 == 0) begin
        model.clear();
        rule_clear();
      end
      for (int write = 0; write < WRITES; write++)
        if (random_below(4) == 0)
          write_backbone();
        else
          write_customer();
      for (int learn = 0; learn < LEARNS; learn++)
        learn_customer();
      compare_tables();
      for (int lookup = 0; lookup < LOOKUPS; lookup++)
        lookup_one();
    end
    $display("lookup rule: %0d lookups, filter %0d, local %0d, backbone %0d, flood %0d, sa_hit %0d", checked,
             count_action[0], count_action[1], count_action[2], count_action[3], count_sa_hit);
    for (int action = 0; action < 4; action++)
      if (count_action[action] < 100)
        fail($sformatf("only %0d lookups with action %0d", count_action[action], action));
    if (count_sa_hit < 100)
      fail($sformatf("only %0d lookups with sa_hit", count_sa_hit));
    if (errors == 0)
      $display("lookup rule: PASS");
    else
      $display("lookup rule: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
