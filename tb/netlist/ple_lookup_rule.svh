// ============================================================================
// ple_lookup_rule.svh -- table contents and lookup rule for netlist benches
// ============================================================================

// The reference model's class does not compile in Icarus, so its lookup,
// table writes and customer learn are restated here on plain arrays.
// lookup_rule_tb compares the two on random tables.

logic [63:0] rule_key      [4][512];
logic [15:0] rule_result   [4][512];
logic [63:0] rule_backbone [2][256];

function automatic logic [15:0] rule_crc16(logic [63:0] data, int bits);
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

function automatic int rule_customer_index(logic [8:0] service, logic [47:0] mac);
  logic [15:0] crc;
  crc = rule_crc16({7'd0, service, mac}, 57);
  return int'(crc[8:0]);
endfunction

function automatic int rule_backbone_index(logic [47:0] mac);
  logic [15:0] crc;
  crc = rule_crc16({16'd0, mac}, 48);
  return int'(crc[7:0]);
endfunction

// ----------------------------------------------------------------------------
// Writes
// ----------------------------------------------------------------------------

function automatic void rule_clear();
  for (int way = 0; way < 4; way++)
    for (int index = 0; index < 512; index++) begin
      rule_key[way][index]    = 64'd0;
      rule_result[way][index] = 16'd0;
    end
  for (int way = 0; way < 2; way++)
    for (int index = 0; index < 256; index++)
      rule_backbone[way][index] = 64'd0;
endfunction

function automatic void rule_write_customer(int way, int index, logic [63:0] key, logic [15:0] result);
  rule_key[way][index]    = key;
  rule_result[way][index] = result;
endfunction

// Used and generation are kept by the hardware. A new MAC in a used location
// steps the generation and invalidates the customer entries of the old one.
function automatic void rule_write_backbone(int way, int index, logic [63:0] word);
  logic [63:0] old_word;
  logic [2:0]  generation;
  logic [8:0]  location;
  old_word   = rule_backbone[way][index];
  generation = old_word[55:53];
  if (old_word[56] && old_word[47:0] != word[47:0])
    generation = generation + 3'd1;
  rule_backbone[way][index] = {word[63:57], old_word[56] | word[49], generation, word[52:0]};
  if (generation != old_word[55:53]) begin
    location = {way[0], index[7:0]};
    for (int customer_way = 0; customer_way < 4; customer_way++)
      for (int customer = 0; customer < 512; customer++)
        if (rule_key[customer_way][customer][57] && rule_result[customer_way][customer][0]
            && rule_result[customer_way][customer][9:1] == location
            && rule_result[customer_way][customer][12:10] != generation)
          rule_key[customer_way][customer][57] = 1'b0;
  end
endfunction

// ----------------------------------------------------------------------------
// Searches
// ----------------------------------------------------------------------------

function automatic int rule_customer_way(logic [8:0] service, logic [47:0] mac, int index);
  for (int way = 0; way < 4; way++)
    if (rule_key[way][index][57] && rule_key[way][index][47:0] == mac && rule_key[way][index][56:48] == service)
      return way;
  return -1;
endfunction

function automatic int rule_backbone_way(logic [47:0] mac, int index);
  for (int way = 0; way < 2; way++)
    if (rule_backbone[way][index][49] && rule_backbone[way][index][47:0] == mac)
      return way;
  return -1;
endfunction

// Customer learn of a new or moved source, returns the way written or -1
function automatic int rule_learn_customer(logic [47:0] mac, logic [8:0] service, logic [3:0] port, bit decap,
                                           logic [47:0] bsa);
  logic [15:0] result;
  int          index;
  int          way;
  int          peer_index;
  int          peer_way;
  if (decap) begin
    peer_index = rule_backbone_index(bsa);
    peer_way   = rule_backbone_way(bsa, peer_index);
    if (peer_way < 0)
      return -1;
    result = {3'd0, rule_backbone[peer_way][peer_index][55:53], peer_way[0], peer_index[7:0], 1'b1};
  end else
    result = {11'd0, port, 1'b0};
  index = rule_customer_index(service, mac);
  way   = rule_customer_way(service, mac, index);
  if (way >= 0) begin
    if (rule_key[way][index][58])
      return -1;
    rule_result[way][index]        = result;
    rule_key[way][index][60:59]    = 2'd0;
    return way;
  end
  for (int free = 0; free < 4; free++)
    if (!rule_key[free][index][57]) begin
      rule_key[free][index]    = {3'd0, 2'd0, 1'b0, 1'b1, service, mac};
      rule_result[free][index] = result;
      return free;
    end
  return -1;
endfunction

// Result of one descriptor without learn flags. With the switched domain not
// ready every search misses.
function automatic logic [79:0] rule_lookup(logic [189:0] d, logic [31:0] list, bit ready);
  bit          decap;
  logic [3:0]  port;
  logic [8:0]  service;
  logic [23:0] isid;
  logic [47:0] da;
  logic [47:0] sa;
  logic [47:0] bsa;
  logic [1:0]  action;
  logic [3:0]  egress;
  logic [13:0] bitmap;
  logic [47:0] backbone_da;
  bit          da_hit;
  bit          sa_hit;
  bit          flood_action;
  bit          same_result;
  int          da_index;
  int          da_way;
  logic [15:0] da_result;
  logic [63:0] peer;
  int          sa_index;
  int          sa_way;
  int          bsa_index;
  int          bsa_way;
  logic [63:0] bsa_word;
  decap   = d[0];
  port    = d[4:1];
  service = d[13:5];
  isid    = d[37:14];
  da      = d[85:38];
  sa      = d[133:86];
  bsa     = d[181:134];
  action       = 2'd3;
  egress       = 4'd0;
  bitmap       = 14'd0;
  backbone_da  = 48'd0;
  da_hit       = 0;
  sa_hit       = 0;
  flood_action = 1;

  // Destination
  da_index  = rule_customer_index(service, da);
  da_way    = ready ? rule_customer_way(service, da, da_index) : -1;
  da_result = (da_way >= 0) ? rule_result[da_way][da_index] : 16'd0;
  if (da_way >= 0 && !da_result[0]) begin
    da_hit       = 1;
    flood_action = 0;
    if (!decap && da_result[4:1] == port)
      action = 2'd0;
    else begin
      action = 2'd1;
      egress = da_result[4:1];
    end
  end else if (da_way >= 0 && decap) begin
    da_hit       = 1;
    flood_action = 0;
    action       = 2'd0;
  end else if (da_way >= 0) begin
    peer = rule_backbone[da_result[9]][da_result[8:1]];
    if (peer[49] && peer[55:53] == da_result[12:10]) begin
      da_hit       = 1;
      flood_action = 0;
      action       = 2'd2;
      egress       = 4'd12 + {3'd0, peer[48]};
      backbone_da  = peer[47:0];
    end
  end
  if (flood_action && !decap) begin
    bitmap      = list[13:0] & ~(14'd1 << port);
    backbone_da = {24'h011E83, isid};
  end else if (flood_action)
    bitmap = {2'b00, list[11:0]};

  // Sources
  bsa_way   = -1;
  bsa_word  = 64'd0;
  bsa_index = rule_backbone_index(bsa);
  if (ready && decap) begin
    bsa_way = rule_backbone_way(bsa, bsa_index);
    if (bsa_way >= 0)
      bsa_word = rule_backbone[bsa_way][bsa_index];
  end
  sa_index = rule_customer_index(service, sa);
  sa_way   = ready ? rule_customer_way(service, sa, sa_index) : -1;
  if (sa_way >= 0) begin
    if (!decap)
      same_result = !rule_result[sa_way][sa_index][0] && rule_result[sa_way][sa_index][4:1] == port;
    else
      same_result = bsa_way >= 0 && rule_result[sa_way][sa_index][0]
                    && rule_result[sa_way][sa_index][9:1] == {bsa_way[0], bsa_index[7:0]}
                    && rule_result[sa_way][sa_index][12:10] == bsa_word[55:53];
    sa_hit = rule_key[sa_way][sa_index][58] || same_result;
  end
  return {1'b0, 1'b0, sa_hit, da_hit, backbone_da, bitmap, egress, action, d[189:182]};
endfunction
