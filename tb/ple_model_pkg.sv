// ============================================================================
// ple_model_pkg.sv -- Reference model of the Brolga-PLE learning engine
// ============================================================================

package ple_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int CUSTOMER_WAYS     = 4;
  localparam int CUSTOMER_INDICES  = 512;
  localparam int BACKBONE_WAYS     = 2;
  localparam int BACKBONE_INDICES  = 256;
  localparam int SERVICES          = 512;
  localparam int DEPTH_MIN         = 4;
  localparam int DEPTH_MAX         = 16;
  localparam int LATENCY           = 8;
  localparam int READY_AFTER_RESET = 520;
  localparam int APB_LIMIT         = 64;

  localparam logic [23:0] GROUP_PREFIX = 24'h011E83;
  localparam logic [47:0] BROADCAST    = 48'hFFFF_FFFF_FFFF;

  localparam logic [1:0] ACTION_FILTER   = 2'd0;
  localparam logic [1:0] ACTION_LOCAL    = 2'd1;
  localparam logic [1:0] ACTION_BACKBONE = 2'd2;
  localparam logic [1:0] ACTION_FLOOD    = 2'd3;

  // A queued learn is certainly carried out once this many free slots per
  // outstanding request have passed. The arbiter serves learning in turn with
  // aging or purge behind APB, so a request needs far fewer.
  localparam int SLOTS_PER_REQUEST = 16;
  localparam int PURGE_SLOTS       = 8192;
  localparam int AGING_SLACK       = 256;
  localparam int AGING_STEP_MIN    = 6;
  localparam int AGING_STEP_MAX    = 7;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_AGE_INTERVAL   = 12'h008;
  localparam logic [11:0] REG_TBL_WAIT_LIMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS         = 12'h010;
  localparam logic [11:0] REG_PWR_CTRL       = 12'h020;
  localparam logic [11:0] REG_PWR_STATUS     = 12'h024;
  localparam logic [11:0] REG_PWR_FAULT      = 12'h028;
  localparam logic [11:0] REG_PWR_TIMEOUT    = 12'h02C;
  localparam logic [11:0] REG_TBL_CMD        = 12'h040;
  localparam logic [11:0] REG_TBL_DATA0      = 12'h044;
  localparam logic [11:0] REG_TBL_DATA1      = 12'h048;
  localparam logic [11:0] REG_TBL_DATA2      = 12'h04C;
  localparam logic [11:0] REG_CNT_SNAPSHOT   = 12'h07C;
  localparam logic [11:0] REG_CNT_DESC       = 12'h080;
  localparam logic [11:0] REG_CNT_DA_HIT     = 12'h084;
  localparam logic [11:0] REG_CNT_FLOOD      = 12'h088;
  localparam logic [11:0] REG_CNT_SA_HIT     = 12'h08C;
  localparam logic [11:0] REG_CNT_LEARNED    = 12'h090;
  localparam logic [11:0] REG_CNT_DROPPED    = 12'h094;
  localparam logic [11:0] REG_CNT_DUPLICATE  = 12'h098;
  localparam logic [11:0] REG_CNT_TABLE_FULL = 12'h09C;
  localparam logic [11:0] REG_CNT_AGED       = 12'h0A0;
  localparam logic [11:0] REG_CNT_EVICTED    = 12'h0A4;
  localparam logic [11:0] REG_BIST_CTRL      = 12'h0C0;
  localparam logic [11:0] REG_BIST_STATUS    = 12'h0C4;
  localparam logic [11:0] REG_BIST_FAIL      = 12'h0C8;
  localparam logic [11:0] REG_BIST_TESTED    = 12'h0CC;
  localparam logic [11:0] REG_FLOOD_LIST     = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h504C_4531;

  localparam int PWR_OFF      = 0;
  localparam int PWR_WAIT_LOW = 1;
  localparam int PWR_WAIT_GOOD = 2;
  localparam int PWR_STARTING = 3;
  localparam int PWR_ON       = 4;
  localparam int PWR_STOPPING = 5;

  localparam logic [10:0] BIST_ALL_MACROS   = 11'h7FF;
  localparam logic [10:0] BIST_ALWAYS_ON    = 11'h400;

  typedef enum int {
    ACCESS_PLAIN,
    ACCESS_TABLE,
    ACCESS_FLOOD,
    ACCESS_SNAPSHOT,
    ACCESS_UNMAPPED
  } access_kind_e;

  // Kind of access, so that the bench knows where wait states are allowed
  function automatic access_kind_e access_kind(logic [11:0] address, bit write);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= REG_FLOOD_LIST)
      return ACCESS_FLOOD;
    case (word)
      REG_ID, REG_CTRL, REG_AGE_INTERVAL, REG_TBL_WAIT_LIMIT, REG_STATUS,
      REG_PWR_CTRL, REG_PWR_STATUS, REG_PWR_FAULT, REG_PWR_TIMEOUT,
      REG_CNT_DESC, REG_CNT_DA_HIT, REG_CNT_FLOOD, REG_CNT_SA_HIT,
      REG_CNT_LEARNED, REG_CNT_DROPPED, REG_CNT_DUPLICATE, REG_CNT_TABLE_FULL,
      REG_CNT_AGED, REG_CNT_EVICTED,
      REG_BIST_CTRL, REG_BIST_STATUS, REG_BIST_FAIL, REG_BIST_TESTED:
        return ACCESS_PLAIN;
      REG_TBL_CMD:
        return write ? ACCESS_TABLE : ACCESS_PLAIN;
      // A write of the data words may wait for a table access in progress
      REG_TBL_DATA0, REG_TBL_DATA1, REG_TBL_DATA2:
        return write ? ACCESS_TABLE : ACCESS_PLAIN;
      REG_CNT_SNAPSHOT:
        return ACCESS_SNAPSHOT;
      default:
        return ACCESS_UNMAPPED;
    endcase
  endfunction

  // Reset value and the bits that it defines
  function automatic bit reset_value(logic [11:0] address, output logic [31:0] value,
                                     output logic [31:0] mask);
    value = 32'd0;
    mask  = 32'd0;
    case (address)
      REG_ID:             begin value = ID_VALUE;     mask = 32'hFFFF_FFFF; end
      REG_CTRL:           begin value = 32'h0000_0003; mask = 32'h0000_0007; end
      REG_AGE_INTERVAL:   begin value = 32'h0000_1000; mask = 32'h00FF_FFFF; end
      REG_TBL_WAIT_LIMIT: begin value = 32'd16;        mask = 32'h0000_00FF; end
      REG_PWR_CTRL:       begin value = 32'd0;         mask = 32'h0000_0001; end
      REG_PWR_FAULT:      begin value = 32'd0;         mask = 32'h0000_0007; end
      REG_PWR_TIMEOUT:    begin value = 32'd50000;     mask = 32'h00FF_FFFF; end
      REG_TBL_CMD:        begin value = 32'd0;         mask = 32'h0000_37FF; end
      REG_TBL_DATA0:      begin value = 32'd0;         mask = 32'hFFFF_FFFF; end
      REG_TBL_DATA1:      begin value = 32'd0;         mask = 32'hFFFF_FFFF; end
      REG_TBL_DATA2:      begin value = 32'd0;         mask = 32'h0000_FFFF; end
      REG_BIST_CTRL:      begin value = 32'd0;         mask = 32'h0000_0001; end
      REG_BIST_STATUS:    begin value = 32'd0;         mask = 32'h0000_0003; end
      REG_BIST_FAIL:      begin value = 32'd0;         mask = 32'h0000_07FF; end
      default:            return 0;
    endcase
    return 1;
  endfunction

  // Bits that a read-write register stores
  function automatic logic [31:0] stored_bits(logic [11:0] address);
    if (address >= REG_FLOOD_LIST)
      return 32'hFFFF_FFFF;
    case (address)
      REG_CTRL:           return 32'h0000_0007;
      REG_AGE_INTERVAL:   return 32'h00FF_FFFF;
      REG_TBL_WAIT_LIMIT: return 32'h0000_00FF;
      REG_PWR_CTRL:       return 32'h0000_0001;
      REG_PWR_TIMEOUT:    return 32'h00FF_FFFF;
      REG_TBL_DATA0:      return 32'hFFFF_FFFF;
      REG_TBL_DATA1:      return 32'hFFFF_FFFF;
      REG_TBL_DATA2:      return 32'h0000_FFFF;
      default:            return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] table_command(bit backbone, int way, int index, bit write);
    logic [31:0] command;
    command        = 32'd0;
    command[8:0]   = index[8:0];
    command[10:9]  = way[1:0];
    command[12]    = backbone;
    command[13]    = write;
    return command;
  endfunction

  // ==========================================================================
  // Descriptor and result
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  tag;
    logic [47:0] backbone_sa;
    logic [47:0] customer_sa;
    logic [47:0] customer_da;
    logic [23:0] isid;
    logic [8:0]  service;
    logic [3:0]  port;
    logic        direction;
  } desc_t;

  typedef struct packed {
    logic        learn_dropped;
    logic        learn_queued;
    logic        sa_hit;
    logic        da_hit;
    logic [47:0] backbone_da;
    logic [13:0] flood_bitmap;
    logic [3:0]  egress_port;
    logic [1:0]  action;
    logic [7:0]  tag;
  } result_t;

  function automatic string action_name(logic [1:0] action);
    case (action)
      ACTION_FILTER:   return "filter";
      ACTION_LOCAL:    return "local";
      ACTION_BACKBONE: return "backbone";
      default:         return "flood";
    endcase
  endfunction

  function automatic string desc_text(desc_t d);
    return $sformatf("tag %02h %s port %0d service %0d isid %06h da %012h sa %012h bsa %012h",
                     d.tag, d.direction ? "decap" : "encap", d.port, d.service, d.isid,
                     d.customer_da, d.customer_sa, d.backbone_sa);
  endfunction

  function automatic string result_text(result_t r);
    return $sformatf("tag %02h %s egress %0d bitmap %04h bda %012h da_hit %0b sa_hit %0b queued %0b dropped %0b",
                     r.tag, action_name(r.action), r.egress_port, r.flood_bitmap, r.backbone_da,
                     r.da_hit, r.sa_hit, r.learn_queued, r.learn_dropped);
  endfunction

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic logic [15:0] crc16(logic [63:0] data, int bits);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'h0000;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [8:0] customer_index(logic [8:0] service, logic [47:0] mac);
    logic [15:0] crc;
    crc = crc16({7'd0, service, mac}, 57);
    return crc[8:0];
  endfunction

  function automatic logic [7:0] backbone_index(logic [47:0] mac);
    logic [15:0] crc;
    crc = crc16({16'd0, mac}, 48);
    return crc[7:0];
  endfunction

  // ==========================================================================
  // Entry words
  // ==========================================================================

  function automatic logic [63:0] customer_key_word(logic [47:0] mac, logic [8:0] service,
                                                    bit valid, bit fixed, logic [1:0] age);
    return {3'b000, age, fixed, valid, service, mac};
  endfunction

  function automatic logic [15:0] local_result(logic [3:0] port);
    return {11'd0, port, 1'b0};
  endfunction

  function automatic logic [15:0] remote_result(logic [8:0] location, logic [2:0] generation);
    return {3'd0, generation, location, 1'b1};
  endfunction

  function automatic logic [63:0] backbone_word(logic [47:0] mac, bit uplink, bit valid, bit fixed,
                                                logic [1:0] age, logic [2:0] generation, bit used);
    return {7'd0, used, generation, age, fixed, valid, uplink, mac};
  endfunction

  // ==========================================================================
  // Learn requests
  // ==========================================================================

  typedef enum int {
    REQUEST_NONE,
    REQUEST_NEW,
    REQUEST_MOVE,
    REQUEST_REFRESH,
    REQUEST_MAYBE
  } request_e;

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_DUPLICATE,
    OUTCOME_QUEUED,
    OUTCOME_DROPPED
  } outcome_e;

  typedef struct {
    int          order;
    bit          backbone;
    bit          decap;
    logic [47:0] mac;
    logic [8:0]  service;
    logic [3:0]  port;
    logic [47:0] backbone_sa;
    int          index;
    longint      request_edge;
    longint      free_mark;
    longint      backbone_mark;
  } learn_op_t;

  typedef struct {
    result_t  result;
    request_e customer;
    request_e backbone;
  } lookup_t;

  // ==========================================================================
  // Table contents
  // ==========================================================================

  class ple_tables;

    logic [63:0] customer_key    [CUSTOMER_WAYS][CUSTOMER_INDICES];
    logic [15:0] customer_result [CUSTOMER_WAYS][CUSTOMER_INDICES];
    logic [63:0] backbone        [BACKBONE_WAYS][BACKBONE_INDICES];

    // Execution counts
    longint learned;
    longint dropped;
    longint table_full;
    longint evicted;
    longint aged;
    longint generation_changes;
    bit     eviction_by_unknown_age;

    function new();
      clear();
      learned    = 0;
      dropped    = 0;
      table_full = 0;
      evicted    = 0;
      aged       = 0;
      generation_changes = 0;
      eviction_by_unknown_age = 0;
    endfunction

    function void clear();
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        for (int i = 0; i < CUSTOMER_INDICES; i++) begin
          customer_key[w][i]    = 64'd0;
          customer_result[w][i] = 16'd0;
        end
      for (int w = 0; w < BACKBONE_WAYS; w++)
        for (int i = 0; i < BACKBONE_INDICES; i++)
          backbone[w][i] = 64'd0;
    endfunction

    function void copy_from(ple_tables other);
      customer_key    = other.customer_key;
      customer_result = other.customer_result;
      backbone        = other.backbone;
      learned         = other.learned;
      dropped         = other.dropped;
      table_full      = other.table_full;
      evicted         = other.evicted;
      aged            = other.aged;
      generation_changes = other.generation_changes;
    endfunction

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    function int customer_way(logic [8:0] service, logic [47:0] mac, int index);
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        if (customer_key[w][index][57] && customer_key[w][index][47:0] == mac &&
            customer_key[w][index][56:48] == service)
          return w;
      return -1;
    endfunction

    function int backbone_way(logic [47:0] mac, int index);
      for (int w = 0; w < BACKBONE_WAYS; w++)
        if (backbone[w][index][49] && backbone[w][index][47:0] == mac)
          return w;
      return -1;
    endfunction

    function void flood_result(desc_t d, logic [31:0] flood_entry, inout result_t r);
      r.action = ACTION_FLOOD;
      if (d.direction == 1'b0) begin
        r.flood_bitmap = flood_entry[13:0] & ~(14'd1 << d.port);
        r.backbone_da  = {GROUP_PREFIX, d.isid};
      end else begin
        r.flood_bitmap = {2'b00, flood_entry[11:0]};
        r.backbone_da  = 48'd0;
      end
    endfunction

    // Result of a lookup while the switched domain is not ready
    function result_t miss_result(desc_t d, logic [31:0] flood_entry);
      result_t r;
      r     = '0;
      r.tag = d.tag;
      flood_result(d, flood_entry, r);
      return r;
    endfunction

    // Forwarding decision, source search and learn requests of one descriptor
    function lookup_t lookup(desc_t d, logic [31:0] flood_entry, bit learn_enable, bit ages_unknown);
      lookup_t     out;
      result_t     r;
      int          da_index;
      int          da_way;
      logic [15:0] da_result;
      logic [63:0] peer;
      int          sa_index;
      int          sa_way;
      logic [15:0] sa_result;
      logic [63:0] sa_key;
      int          bsa_index;
      int          bsa_way;
      logic [63:0] bsa_word;
      bit          same_result;

      r              = '0;
      r.tag          = d.tag;
      out.customer   = REQUEST_NONE;
      out.backbone   = REQUEST_NONE;

      // Destination
      da_index = int'(customer_index(d.service, d.customer_da));
      da_way   = customer_way(d.service, d.customer_da, da_index);
      da_result = (da_way >= 0) ? customer_result[da_way][da_index] : 16'd0;
      if (d.direction == 1'b0) begin
        if (da_way >= 0 && !da_result[0]) begin
          r.da_hit = 1'b1;
          if (da_result[4:1] != d.port) begin
            r.action      = ACTION_LOCAL;
            r.egress_port = da_result[4:1];
          end else
            r.action = ACTION_FILTER;
        end else if (da_way >= 0) begin
          peer = backbone[da_result[9]][da_result[8:1]];
          if (peer[49] && peer[55:53] == da_result[12:10]) begin
            r.da_hit      = 1'b1;
            r.action      = ACTION_BACKBONE;
            r.egress_port = 4'd12 + {3'd0, peer[48]};
            r.backbone_da = peer[47:0];
          end else
            flood_result(d, flood_entry, r);
        end else
          flood_result(d, flood_entry, r);
      end else begin
        if (da_way >= 0 && !da_result[0]) begin
          r.da_hit      = 1'b1;
          r.action      = ACTION_LOCAL;
          r.egress_port = da_result[4:1];
        end else if (da_way >= 0) begin
          r.da_hit = 1'b1;
          r.action = ACTION_FILTER;
        end else
          flood_result(d, flood_entry, r);
      end

      // Backbone source, decapsulation only
      bsa_way  = -1;
      bsa_word = 64'd0;
      bsa_index = int'(backbone_index(d.backbone_sa));
      if (d.direction == 1'b1) begin
        bsa_way = backbone_way(d.backbone_sa, bsa_index);
        if (bsa_way >= 0)
          bsa_word = backbone[bsa_way][bsa_index];
      end

      // Customer source
      sa_index = int'(customer_index(d.service, d.customer_sa));
      sa_way   = customer_way(d.service, d.customer_sa, sa_index);
      sa_key    = (sa_way >= 0) ? customer_key[sa_way][sa_index] : 64'd0;
      sa_result = (sa_way >= 0) ? customer_result[sa_way][sa_index] : 16'd0;
      if (d.direction == 1'b0)
        same_result = !sa_result[0] && sa_result[4:1] == d.port;
      else
        same_result = bsa_way >= 0 && sa_result[0] &&
                      sa_result[9:1] == {bsa_way[0], bsa_index[7:0]} &&
                      sa_result[12:10] == bsa_word[55:53];
      r.sa_hit = sa_way >= 0 && (sa_key[58] || same_result);

      if (learn_enable) begin
        if (sa_way < 0)
          out.customer = REQUEST_NEW;
        else if (!sa_key[58] && !same_result)
          out.customer = REQUEST_MOVE;
        else if (!sa_key[58] && ages_unknown)
          out.customer = REQUEST_MAYBE;
        else if (!sa_key[58] && sa_key[60:59] != 2'd0)
          out.customer = REQUEST_REFRESH;

        if (d.direction == 1'b1) begin
          if (bsa_way < 0)
            out.backbone = REQUEST_NEW;
          else if (!bsa_word[50] && bsa_word[48] != d.port[0])
            out.backbone = REQUEST_MOVE;
          else if (!bsa_word[50] && ages_unknown)
            out.backbone = REQUEST_MAYBE;
          else if (!bsa_word[50] && bsa_word[52:51] != 2'd0)
            out.backbone = REQUEST_REFRESH;
        end
      end

      out.result = r;
      return out;
    endfunction

    // ------------------------------------------------------------------------
    // Table engines
    // ------------------------------------------------------------------------

    // Returns the way written, or -1
    function int customer_learn(learn_op_t op);
      logic [15:0] result;
      int          index;
      int          way;
      int          bidx;
      int          bway;

      if (op.decap) begin
        bidx = int'(backbone_index(op.backbone_sa));
        bway = backbone_way(op.backbone_sa, bidx);
        if (bway < 0) begin
          dropped++;
          return -1;
        end
        result = remote_result({bway[0], bidx[7:0]}, backbone[bway][bidx][55:53]);
      end else
        result = local_result(op.port);

      index = op.index;
      way   = customer_way(op.service, op.mac, index);
      if (way >= 0) begin
        if (customer_key[way][index][58])
          return -1;
        customer_result[way][index]        = result;
        customer_key[way][index][60:59]    = 2'd0;
        learned++;
        return way;
      end
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        if (!customer_key[w][index][57]) begin
          customer_key[w][index]    = customer_key_word(op.mac, op.service, 1'b1, 1'b0, 2'd0);
          customer_result[w][index] = result;
          learned++;
          return w;
        end
      table_full++;
      return -1;
    endfunction

    function int backbone_learn(learn_op_t op, bit ages_unknown);
      int          index;
      int          way;
      int          chosen;
      logic [63:0] old_word;
      logic [2:0]  generation;

      index = op.index;
      way   = backbone_way(op.mac, index);
      if (way >= 0) begin
        if (backbone[way][index][50])
          return -1;
        backbone[way][index][48]    = op.port[0];
        backbone[way][index][52:51] = 2'd0;
        learned++;
        return way;
      end

      chosen = -1;
      for (int w = 0; w < BACKBONE_WAYS; w++)
        if (chosen < 0 && !backbone[w][index][49])
          chosen = w;
      if (chosen < 0) begin
        if (backbone[0][index][50] && backbone[1][index][50]) begin
          dropped++;
          return -1;
        end else if (backbone[0][index][50])
          chosen = 1;
        else if (backbone[1][index][50])
          chosen = 0;
        else begin
          if (ages_unknown)
            eviction_by_unknown_age = 1;
          chosen = (backbone[1][index][52:51] > backbone[0][index][52:51]) ? 1 : 0;
        end
        evicted++;
      end

      old_word   = backbone[chosen][index];
      generation = old_word[55:53];
      if (old_word[56] && old_word[47:0] != op.mac)
        generation = generation + 3'd1;
      backbone[chosen][index] = backbone_word(op.mac, op.port[0], 1'b1, 1'b0, 2'd0, generation, 1'b1);
      learned++;
      if (generation != old_word[55:53])
        purge({chosen[0], index[7:0]}, generation);
      return chosen;
    endfunction

    // Customer entries of a location that has changed generation
    function void purge(logic [8:0] location, logic [2:0] generation);
      generation_changes++;
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        for (int i = 0; i < CUSTOMER_INDICES; i++)
          if (customer_key[w][i][57] && customer_result[w][i][0] &&
              customer_result[w][i][9:1] == location && customer_result[w][i][12:10] != generation)
            customer_key[w][i][57] = 1'b0;
    endfunction

    // APB writes, which the engine carries out verbatim
    function void write_customer(int way, int index, logic [63:0] key, logic [15:0] result);
      customer_key[way][index]    = key;
      customer_result[way][index] = result;
    endfunction

    function void write_backbone(int way, int index, logic [63:0] word);
      logic [63:0] old_word;
      logic [2:0]  generation;
      old_word   = backbone[way][index];
      generation = old_word[55:53];
      if (old_word[56] && old_word[47:0] != word[47:0])
        generation = generation + 3'd1;
      backbone[way][index] = {word[63:57], old_word[56] | word[49], generation, word[52:0]};
      if (generation != old_word[55:53])
        purge({way[0], index[7:0]}, generation);
    endfunction

    // Aging visit of one index
    function void age_customer(int index);
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        if (customer_key[w][index][57] && !customer_key[w][index][58]) begin
          if (customer_key[w][index][60:59] == 2'd3) begin
            customer_key[w][index][57] = 1'b0;
            aged++;
          end else
            customer_key[w][index][60:59] = customer_key[w][index][60:59] + 2'd1;
        end
    endfunction

    function void age_backbone(int index);
      for (int w = 0; w < BACKBONE_WAYS; w++)
        if (backbone[w][index][49] && !backbone[w][index][50]) begin
          if (backbone[w][index][52:51] == 2'd3) begin
            backbone[w][index][49] = 1'b0;
            aged++;
          end else
            backbone[w][index][52:51] = backbone[w][index][52:51] + 2'd1;
        end
    endfunction

  endclass

  // ==========================================================================
  // Timing of one descriptor, as the bench saw it
  // ==========================================================================

  localparam int READY_NO     = 0;
  localparam int READY_YES    = 1;
  localparam int READY_EITHER = 2;

  typedef struct {
    longint accept_edge;
    longint customer_free0;
    longint customer_free5;
    longint customer_free6;
    longint backbone_free0;
    longint backbone_free5;
    longint backbone_free6;
    int     ready;
  } desc_timing_t;

  typedef struct {
    result_t   result;
    bit        ready;
    int        customer_done;
    int        backbone_done;
    outcome_e  customer_outcome;
    outcome_e  backbone_outcome;
    learn_op_t customer_op;
    learn_op_t backbone_op;
    int        customer_low;
    int        customer_high;
    int        backbone_low;
    int        backbone_high;
  } candidate_t;

  typedef struct {
    longint low;
    longint high;
  } range_t;

  // ==========================================================================
  // Model of the block as seen at its ports
  // ==========================================================================

  class ple_model;

    ple_tables   committed;
    ple_tables   view;
    logic [31:0] flood [SERVICES];
    logic [31:0] flood_before [SERVICES];
    longint      flood_change_first [SERVICES];
    longint      flood_change_last [SERVICES];

    learn_op_t   customer_queue [$];
    learn_op_t   backbone_queue [$];
    int          order;

    // LEARN_DEPTH of the block, narrowed by what full queues show
    int          depth_low;
    int          depth_high;

    bit          learn_enable;
    bit          aging_enable;
    bit          ages_unknown;
    int          age_interval;
    longint      aging_since;
    longint      purge_mark;

    // Refresh bounds and aging state of committed entries
    longint      customer_refresh_low  [CUSTOMER_WAYS][CUSTOMER_INDICES];
    longint      customer_refresh_high [CUSTOMER_WAYS][CUSTOMER_INDICES];
    bit          customer_maybe_gone   [CUSTOMER_WAYS][CUSTOMER_INDICES];
    longint      backbone_refresh_low  [BACKBONE_WAYS][BACKBONE_INDICES];
    longint      backbone_refresh_high [BACKBONE_WAYS][BACKBONE_INDICES];
    bit          backbone_maybe_gone   [BACKBONE_WAYS][BACKBONE_INDICES];
    longint      next_aging_scan;

    // Counts of observed results
    longint      count_desc;
    longint      count_da_hit;
    longint      count_flood;
    longint      count_sa_hit;
    range_t      count_duplicate;
    range_t      count_flag_dropped;
    longint      execution_tolerance;
    range_t      aged_extra;
    range_t      queued_extra;

    // Statistics of the scoreboard
    longint      checked;
    longint      checked_exact;
    longint      checked_forwarding_exact;
    longint      checked_ready_either;
    longint      ambiguous_updates;
    longint      flood_either;
    longint      outcome_seen [4][4];
    longint      view_copies;

    function new();
      committed = new();
      view      = new();
      for (int s = 0; s < SERVICES; s++) begin
        flood[s]              = 32'd0;
        flood_before[s]       = 32'd0;
        flood_change_first[s] = -1;
        flood_change_last[s]  = -1;
      end
      order        = 0;
      depth_low    = DEPTH_MIN;
      depth_high   = DEPTH_MAX;
      learn_enable = 1;
      aging_enable = 0;
      ages_unknown = 0;
      age_interval = 32'h1000;
      aging_since  = 0;
      purge_mark   = -1;
      next_aging_scan = -1;
      clear_refresh();
      reset_counts();
      checked              = 0;
      checked_exact        = 0;
      checked_forwarding_exact = 0;
      checked_ready_either = 0;
      ambiguous_updates    = 0;
      flood_either         = 0;
      view_copies          = 0;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          outcome_seen[a][b] = 0;
    endfunction

    function void clear_refresh();
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        for (int i = 0; i < CUSTOMER_INDICES; i++) begin
          customer_refresh_low[w][i]  = 0;
          customer_refresh_high[w][i] = 0;
          customer_maybe_gone[w][i]   = 0;
        end
      for (int w = 0; w < BACKBONE_WAYS; w++)
        for (int i = 0; i < BACKBONE_INDICES; i++) begin
          backbone_refresh_low[w][i]  = 0;
          backbone_refresh_high[w][i] = 0;
          backbone_maybe_gone[w][i]   = 0;
        end
    endfunction

    // Counters of the clk domain, reset by rst_n
    function void reset_counts();
      count_desc          = 0;
      count_da_hit        = 0;
      count_flood         = 0;
      count_sa_hit        = 0;
      count_duplicate     = '{0, 0};
      count_flag_dropped  = '{0, 0};
      execution_tolerance = 0;
      aged_extra          = '{0, 0};
      queued_extra        = '{0, 0};
      committed.learned    = 0;
      committed.dropped    = 0;
      committed.table_full = 0;
      committed.evicted    = 0;
      committed.aged       = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Events of the switched domain
    // ------------------------------------------------------------------------

    // Pending learns may still be carried out before the domain stops
    function void domain_stopping();
      execution_tolerance += customer_queue.size() + backbone_queue.size();
    endfunction

    // Clear after a switched reset or BIST; queued learns are discarded
    function void domain_cleared();
      execution_tolerance += customer_queue.size() + backbone_queue.size();
      customer_queue.delete();
      backbone_queue.delete();
      committed.clear();
      clear_refresh();
      purge_mark = -1;
    endfunction

    function void flood_cleared();
      for (int s = 0; s < SERVICES; s++) begin
        flood[s]              = 32'd0;
        flood_change_first[s] = -1;
        flood_change_last[s]  = -1;
      end
    endfunction

    // An APB write of the flood list; the entry is old or new for lookups
    // whose read edge lies between the start and the end of the access.
    function void flood_write_start(int service, logic [31:0] value, longint edge_now);
      flood_before[service]       = flood[service];
      flood[service]              = value;
      flood_change_first[service] = edge_now;
      flood_change_last[service]  = -1;
    endfunction

    function void flood_write_end(int service, longint edge_now, bit done);
      if (!done) begin
        flood[service]              = flood_before[service];
        flood_change_first[service] = -1;
      end
      flood_change_last[service] = edge_now;
    endfunction

    function void set_aging(bit enable, int interval, longint edge_now);
      if (enable && !aging_enable)
        aging_since = edge_now;
      if (enable || aging_enable)
        ages_unknown = 1;
      aging_enable = enable;
      age_interval = (interval == 0) ? 1 : interval;
      next_aging_scan = edge_now;
    endfunction

    function void apb_customer_write(int way, int index, logic [63:0] key, logic [15:0] result,
                                     longint edge_now);
      committed.write_customer(way, index, key, result);
      customer_refresh_low[way][index]  = edge_now;
      customer_refresh_high[way][index] = edge_now;
      customer_maybe_gone[way][index]   = 0;
    endfunction

    function void apb_backbone_write(int way, int index, logic [63:0] word, longint edge_now);
      int changes;
      changes = committed.generation_changes;
      committed.write_backbone(way, index, word);
      if (committed.generation_changes != changes)
        purge_mark = edge_now;
      backbone_refresh_low[way][index]  = edge_now;
      backbone_refresh_high[way][index] = edge_now;
      backbone_maybe_gone[way][index]   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Pending learns
    // ------------------------------------------------------------------------

    function void commit_op(learn_op_t op, longint edge_now);
      int way;
      int changes;
      if (op.backbone) begin
        changes = committed.generation_changes;
        way = committed.backbone_learn(op, ages_unknown);
        if (committed.generation_changes != changes)
          purge_mark = op.free_mark;
        if (way >= 0) begin
          if (backbone_maybe_gone[way][op.index])
            aged_extra.high++;
          backbone_refresh_low[way][op.index]  = op.request_edge;
          backbone_refresh_high[way][op.index] = edge_now;
          backbone_maybe_gone[way][op.index]   = 0;
        end
      end else begin
        way = committed.customer_learn(op);
        if (way >= 0) begin
          if (customer_maybe_gone[way][op.index])
            aged_extra.high++;
          customer_refresh_low[way][op.index]  = op.request_edge;
          customer_refresh_high[way][op.index] = edge_now;
          customer_maybe_gone[way][op.index]   = 0;
        end
      end
    endfunction

    // Number of backbone requests that can be complete at a free count
    function int backbone_possible(longint backbone_free);
      int count;
      count = 0;
      while (count < backbone_queue.size() && backbone_free > backbone_queue[count].backbone_mark)
        count++;
      return count;
    endfunction

    function int customer_possible(longint customer_free, longint backbone_free);
      int count;
      int backbone_count;
      backbone_count = backbone_possible(backbone_free);
      count = 0;
      while (count < customer_queue.size() && customer_free > customer_queue[count].free_mark) begin
        if (customer_queue[count].decap && backbone_count < backbone_queue.size() &&
            backbone_queue[backbone_count].order < customer_queue[count].order)
          break;
        count++;
      end
      return count;
    endfunction

    function bit purge_possible(longint customer_free);
      return purge_mark >= 0 && customer_free - purge_mark < PURGE_SLOTS;
    endfunction

    // Carry out the requests that are certainly complete by these counts
    function void retire_certain(longint customer_free, longint backbone_free, longint edge_now);
      longint bound;
      bound = longint'((DEPTH_MAX + 1) * SLOTS_PER_REQUEST);
      forever begin
        if (backbone_queue.size() > 0 && !purge_possible(customer_free) &&
            backbone_free - backbone_queue[0].backbone_mark >= bound &&
            customer_free - backbone_queue[0].free_mark >= bound &&
            (customer_queue.size() == 0 || backbone_queue[0].order < customer_queue[0].order ||
             !customer_queue[0].decap)) begin
          commit_op(backbone_queue.pop_front(), edge_now);
        end else if (customer_queue.size() > 0 &&
                     customer_free - customer_queue[0].free_mark >= bound &&
                     (!customer_queue[0].decap ||
                      (backbone_free - customer_queue[0].backbone_mark >= bound &&
                       (backbone_queue.size() == 0 ||
                        backbone_queue[0].order > customer_queue[0].order)))) begin
          commit_op(customer_queue.pop_front(), edge_now);
        end else
          break;
      end
    endfunction

    // The bench has left the block idle long enough for every queued
    // request and purge to finish.
    function void retire_all(longint edge_now);
      while (customer_queue.size() > 0 || backbone_queue.size() > 0) begin
        if (backbone_queue.size() > 0 &&
            (customer_queue.size() == 0 || backbone_queue[0].order < customer_queue[0].order))
          commit_op(backbone_queue.pop_front(), edge_now);
        else
          commit_op(customer_queue.pop_front(), edge_now);
      end
      purge_mark = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Aging bounds of committed entries
    // ------------------------------------------------------------------------

    // Cycles from one step of a table to its next. The backbone table steps
    // at twice the interval. A step is due at most once at a time, so an
    // interval shorter than a step is paced by the step.
    function range_t step_period(bit backbone);
      longint interval;
      range_t period;
      interval    = backbone ? 2 * longint'(age_interval) : longint'(age_interval);
      period.low  = (interval > AGING_STEP_MIN) ? interval : AGING_STEP_MIN;
      period.high = (interval > AGING_STEP_MAX) ? interval : AGING_STEP_MAX;
      return period;
    endfunction

    // The model never counts ages up, so the age of a committed entry is the
    // one that its last write gave it. An entry of age A leaves at its
    // (4 - A)th visit.
    function void aging_update(longint edge_now);
      range_t period;
      longint sweep_short;
      longint sweep_long;
      longint low_start;
      longint earliest;
      longint visits;
      if (!aging_enable || next_aging_scan < 0 || edge_now < next_aging_scan)
        return;

      // Customer table
      period      = step_period(0);
      sweep_short = period.low * CUSTOMER_INDICES;
      sweep_long  = period.high * CUSTOMER_INDICES;
      earliest    = edge_now + sweep_short;
      for (int w = 0; w < CUSTOMER_WAYS; w++)
        for (int i = 0; i < CUSTOMER_INDICES; i++)
          if (committed.customer_key[w][i][57] && !committed.customer_key[w][i][58]) begin
            visits    = 4 - longint'(committed.customer_key[w][i][60:59]);
            low_start = (customer_refresh_low[w][i] > aging_since) ? customer_refresh_low[w][i] : aging_since;
            if (edge_now > customer_refresh_high[w][i] + visits * sweep_long + AGING_SLACK &&
                edge_now > aging_since + visits * sweep_long + AGING_SLACK) begin
              committed.customer_key[w][i][57] = 1'b0;
              committed.aged++;
              customer_maybe_gone[w][i] = 0;
            end else if (edge_now > low_start + (visits - 1) * sweep_short - AGING_SLACK) begin
              customer_maybe_gone[w][i] = 1;
              earliest = edge_now + 64;
            end else if (low_start + (visits - 1) * sweep_short - AGING_SLACK < earliest)
              earliest = low_start + (visits - 1) * sweep_short - AGING_SLACK;
          end

      // Backbone table
      period      = step_period(1);
      sweep_short = period.low * BACKBONE_INDICES;
      sweep_long  = period.high * BACKBONE_INDICES;
      if (edge_now + sweep_short < earliest)
        earliest = edge_now + sweep_short;
      for (int w = 0; w < BACKBONE_WAYS; w++)
        for (int i = 0; i < BACKBONE_INDICES; i++)
          if (committed.backbone[w][i][49] && !committed.backbone[w][i][50]) begin
            visits    = 4 - longint'(committed.backbone[w][i][52:51]);
            low_start = (backbone_refresh_low[w][i] > aging_since) ? backbone_refresh_low[w][i] : aging_since;
            if (edge_now > backbone_refresh_high[w][i] + visits * sweep_long + AGING_SLACK &&
                edge_now > aging_since + visits * sweep_long + AGING_SLACK) begin
              committed.backbone[w][i][49] = 1'b0;
              committed.aged++;
              backbone_maybe_gone[w][i] = 0;
            end else if (edge_now > low_start + (visits - 1) * sweep_short - AGING_SLACK) begin
              backbone_maybe_gone[w][i] = 1;
              earliest = edge_now + 64;
            end else if (low_start + (visits - 1) * sweep_short - AGING_SLACK < earliest)
              earliest = low_start + (visits - 1) * sweep_short - AGING_SLACK;
          end
      next_aging_scan = earliest;
    endfunction

    // A customer entry that the bench saw leave by aging
    function void customer_aged_out(int way, int index);
      if (committed.customer_key[way][index][57]) begin
        committed.customer_key[way][index][57] = 1'b0;
        committed.aged++;
      end
      customer_maybe_gone[way][index] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Outcome of one learn request
    // ------------------------------------------------------------------------

    // Possible outcomes, as a bit set indexed by outcome_e
    function bit [3:0] request_outcomes(bit backbone_side, logic [47:0] mac, logic [8:0] service,
                                        int done, int possible_by_write, output int low, output int high);
      bit [3:0] outcomes;
      int       outstanding_high;
      int       outstanding_low;
      int       match;
      int       size;

      outcomes = 4'b0000;
      size     = backbone_side ? backbone_queue.size() : customer_queue.size();
      match    = -1;
      for (int k = done; k < size; k++) begin
        if (backbone_side) begin
          if (backbone_queue[k].mac == mac)
            match = k;
        end else if (customer_queue[k].mac == mac && customer_queue[k].service == service)
          match = k;
      end

      outstanding_low = size - possible_by_write;
      if (outstanding_low < 0)
        outstanding_low = 0;
      if (match >= 0) begin
        outcomes[OUTCOME_DUPLICATE] = 1'b1;
        if (match >= possible_by_write)
          return outcomes;
        outstanding_high = size - (match + 1);
      end else
        outstanding_high = size - done;
      if (outstanding_low > outstanding_high)
        outstanding_low = outstanding_high;
      low  = outstanding_low;
      high = outstanding_high;
      // The head may already be with the engine, so a queue of depth D
      // holds D or D + 1 outstanding requests.
      if (outstanding_low <= depth_high)
        outcomes[OUTCOME_QUEUED] = 1'b1;
      if (outstanding_high >= depth_low)
        outcomes[OUTCOME_DROPPED] = 1'b1;
      return outcomes;
    endfunction

    function learn_op_t make_op(bit backbone_side, desc_t d, desc_timing_t timing);
      learn_op_t op;
      op.order      = 0;
      op.backbone      = backbone_side;
      op.decap         = d.direction;
      op.mac           = backbone_side ? d.backbone_sa : d.customer_sa;
      op.service       = d.service;
      op.port          = d.port;
      op.backbone_sa   = d.backbone_sa;
      op.index         = backbone_side ? int'(backbone_index(d.backbone_sa))
                                       : int'(customer_index(d.service, d.customer_sa));
      op.request_edge  = timing.accept_edge + 6;
      op.free_mark     = timing.customer_free6;
      op.backbone_mark = timing.backbone_free6;
      return op;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard of one result
    // ------------------------------------------------------------------------

    function void add_candidates(desc_t d, desc_timing_t timing, ple_tables tables, int customer_done,
                                 int backbone_done, int customer_by_write, int backbone_by_write,
                                 logic [31:0] flood_entry, inout candidate_t candidates [$]);
      lookup_t    found;
      request_e   customer_choices [$];
      request_e   backbone_choices [$];
      bit [3:0]   customer_set;
      bit [3:0]   backbone_set;
      int         customer_low;
      int         customer_high;
      int         backbone_low;
      int         backbone_high;
      candidate_t c;

      found = tables.lookup(d, flood_entry, learn_enable, ages_unknown);

      customer_choices.delete();
      if (found.customer == REQUEST_MAYBE) begin
        customer_choices.push_back(REQUEST_NONE);
        customer_choices.push_back(REQUEST_REFRESH);
      end else
        customer_choices.push_back(found.customer);
      backbone_choices.delete();
      if (found.backbone == REQUEST_MAYBE) begin
        backbone_choices.push_back(REQUEST_NONE);
        backbone_choices.push_back(REQUEST_REFRESH);
      end else
        backbone_choices.push_back(found.backbone);

      foreach (customer_choices[a])
        foreach (backbone_choices[b]) begin
          customer_set  = 4'b0001;
          backbone_set  = 4'b0001;
          customer_low  = -1;
          customer_high = -1;
          backbone_low  = -1;
          backbone_high = -1;
          if (customer_choices[a] != REQUEST_NONE)
            customer_set = request_outcomes(0, d.customer_sa, d.service, customer_done, customer_by_write,
                                            customer_low, customer_high);
          if (backbone_choices[b] != REQUEST_NONE)
            backbone_set = request_outcomes(1, d.backbone_sa, 9'd0, backbone_done, backbone_by_write,
                                            backbone_low, backbone_high);
          for (int co = 0; co < 4; co++)
            for (int bo = 0; bo < 4; bo++)
              if (customer_set[co] && backbone_set[bo]) begin
                c.result               = found.result;
                c.result.learn_queued  = (co == OUTCOME_QUEUED) || (bo == OUTCOME_QUEUED);
                c.result.learn_dropped = (co == OUTCOME_DROPPED) || (bo == OUTCOME_DROPPED);
                c.ready                = 1;
                c.customer_done        = customer_done;
                c.backbone_done        = backbone_done;
                c.customer_outcome     = outcome_e'(co);
                c.backbone_outcome     = outcome_e'(bo);
                c.customer_op          = make_op(0, d, timing);
                c.backbone_op          = make_op(1, d, timing);
                c.customer_low         = customer_low;
                c.customer_high        = customer_high;
                c.backbone_low         = backbone_low;
                c.backbone_high        = backbone_high;
                candidates.push_back(c);
              end
        end
    endfunction

    // Checks one result against every outcome that the specification allows
    // at this point, and updates the model with the one that was seen.
    function bit check_result(desc_t d, result_t seen, desc_timing_t timing, output string report,
                              output bit switched_result);
      candidate_t  candidates [$];
      candidate_t  c;
      logic [31:0] flood_values [$];
      int          relevant [$];
      int          da_index;
      int          sa_index;
      int          customer_by_search;
      int          customer_by_write;
      int          backbone_by_search;
      int          backbone_by_write;
      int          matching [$];
      int          best;
      int          best_queued;
      int          queued;
      int          min_customer;
      int          min_backbone;
      longint      duplicate_low;
      longint      duplicate_high;
      longint      dropped_low;
      longint      dropped_high;
      int          queued_low;
      int          queued_high;
      int          gone_customer [$];
      int          gone_backbone [$];
      int          gone_count;
      bit          miss_possible;
      int          last;
      int          dependency;

      report          = "";
      switched_result = 0;
      retire_certain(timing.customer_free0, timing.backbone_free0, timing.accept_edge);
      aging_update(timing.accept_edge);

      // Flood entry read at E2
      flood_values.delete();
      flood_values.push_back(flood_entry_at(d.service, timing.accept_edge + 2, 0));
      if (flood_entry_at(d.service, timing.accept_edge + 2, 1) != flood_values[0]) begin
        flood_values.push_back(flood_entry_at(d.service, timing.accept_edge + 2, 1));
        flood_either++;
      end

      candidates.delete();
      if (timing.ready != READY_YES)
        foreach (flood_values[f]) begin
          c.result           = committed.miss_result(d, flood_values[f]);
          c.ready            = 0;
          c.customer_done    = 0;
          c.backbone_done    = 0;
          c.customer_outcome = OUTCOME_NONE;
          c.backbone_outcome = OUTCOME_NONE;
          candidates.push_back(c);
        end

      if (timing.ready != READY_NO) begin
        da_index           = int'(customer_index(d.service, d.customer_da));
        sa_index           = int'(customer_index(d.service, d.customer_sa));
        customer_by_search = customer_possible(timing.customer_free5, timing.backbone_free5);
        customer_by_write  = customer_possible(timing.customer_free6, timing.backbone_free6);
        backbone_by_search = backbone_possible(timing.backbone_free5);
        backbone_by_write  = backbone_possible(timing.backbone_free6);

        relevant.delete();
        for (int k = 0; k < customer_by_search; k++)
          if (customer_queue[k].index == da_index || customer_queue[k].index == sa_index)
            relevant.push_back(k);

        // Entries that aging may have removed
        gone_customer.delete();
        gone_backbone.delete();
        if (aging_enable) begin
          for (int w = 0; w < CUSTOMER_WAYS; w++) begin
            if (customer_maybe_gone[w][da_index] &&
                committed.customer_key[w][da_index][47:0] == d.customer_da)
              gone_customer.push_back(w * CUSTOMER_INDICES + da_index);
            if (customer_maybe_gone[w][sa_index] && sa_index != da_index &&
                committed.customer_key[w][sa_index][47:0] == d.customer_sa)
              gone_customer.push_back(w * CUSTOMER_INDICES + sa_index);
          end
          if (d.direction == 1'b1) begin
            dependency = int'(backbone_index(d.backbone_sa));
            for (int w = 0; w < BACKBONE_WAYS; w++)
              if (backbone_maybe_gone[w][dependency] &&
                  committed.backbone[w][dependency][47:0] == d.backbone_sa)
                gone_backbone.push_back(w * BACKBONE_INDICES + dependency);
          end
          last = committed.customer_way(d.service, d.customer_da, da_index);
          if (last >= 0 && committed.customer_result[last][da_index][0]) begin
            dependency = int'(committed.customer_result[last][da_index][9:1]);
            if (backbone_maybe_gone[dependency / BACKBONE_INDICES][dependency % BACKBONE_INDICES] &&
                !(gone_backbone.size() > 0 && gone_backbone[0] == dependency))
              gone_backbone.push_back(dependency);
          end
        end
        gone_count = gone_customer.size() + gone_backbone.size();

        for (int j = 0; j <= backbone_by_search; j++)
          for (int r = 0; r <= relevant.size(); r++) begin
            // A decapsulation learn is carried out after the backbone requests ahead of it
            last = (r > 0) ? relevant[r - 1] : -1;
            dependency = 0;
            for (int k = 0; k <= last; k++)
              if (customer_queue[k].decap)
                for (int b = j; b < backbone_queue.size(); b++)
                  if (backbone_queue[b].order < customer_queue[k].order)
                    dependency = 1;
            if (dependency)
              continue;
            for (int g = 0; g < (1 << gone_count); g++) begin
              ple_tables tables;
              if (j == 0 && r == 0 && g == 0)
                tables = committed;
              else begin
                view.copy_from(committed);
                view_copies++;
                for (int b = 0; b < j; b++)
                  void'(view.backbone_learn(backbone_queue[b], ages_unknown));
                for (int k = 0; k < r; k++)
                  void'(view.customer_learn(customer_queue[relevant[k]]));
                for (int e = 0; e < gone_count; e++)
                  if (g[e]) begin
                    if (e < gone_customer.size())
                      view.customer_key[gone_customer[e] / CUSTOMER_INDICES][gone_customer[e] % CUSTOMER_INDICES][57] = 1'b0;
                    else
                      view.backbone[gone_backbone[e - gone_customer.size()] / BACKBONE_INDICES]
                                   [gone_backbone[e - gone_customer.size()] % BACKBONE_INDICES][49] = 1'b0;
                  end
                tables = view;
              end
              foreach (flood_values[f])
                add_candidates(d, timing, tables, last + 1, j, customer_by_write, backbone_by_write,
                               flood_values[f], candidates);
            end
          end
      end

      // Match
      matching.delete();
      foreach (candidates[k])
        if (candidates[k].result == seen)
          matching.push_back(k);

      checked++;
      if (candidates.size() == 1)
        checked_exact++;
      begin
        bit same;
        result_t base;
        same = 1;
        base = candidates[0].result;
        base.learn_queued  = 0;
        base.learn_dropped = 0;
        foreach (candidates[k]) begin
          result_t other;
          other = candidates[k].result;
          other.learn_queued  = 0;
          other.learn_dropped = 0;
          if (other != base)
            same = 0;
        end
        if (same)
          checked_forwarding_exact++;
      end
      if (timing.ready == READY_EITHER)
        checked_ready_either++;

      if (matching.size() == 0) begin
        report = $sformatf("descriptor %s accepted at edge %0d\n    seen      %s",
                           desc_text(d), timing.accept_edge, result_text(seen));
        for (int k = 0; k < candidates.size() && k < 6; k++)
          report = {report, $sformatf("\n    allowed   %s%s", result_text(candidates[k].result),
                                      candidates[k].ready ? "" : " (not ready)")};
        if (candidates.size() > 6)
          report = {report, $sformatf("\n    and %0d more", candidates.size() - 6)};
        count_result(seen);
        return 0;
      end

      // Prefer the reading that queues least, then the one with most done
      best = matching[0];
      best_queued = 99;
      min_customer = 1 << 30;
      min_backbone = 1 << 30;
      duplicate_low  = 2;
      duplicate_high = 0;
      dropped_low    = 2;
      dropped_high   = 0;
      queued_low     = 2;
      queued_high    = 0;
      miss_possible  = 0;
      foreach (matching[m]) begin
        c = candidates[matching[m]];
        queued = (c.customer_outcome == OUTCOME_QUEUED) + (c.backbone_outcome == OUTCOME_QUEUED);
        if (queued < queued_low)  queued_low  = queued;
        if (queued > queued_high) queued_high = queued;
        if (queued < best_queued ||
            (queued == best_queued &&
             c.customer_done + c.backbone_done > candidates[best].customer_done + candidates[best].backbone_done)) begin
          best        = matching[m];
          best_queued = queued;
        end
        if (!c.ready)
          miss_possible = 1;
        else begin
          if (c.customer_done < min_customer)
            min_customer = c.customer_done;
          if (c.backbone_done < min_backbone)
            min_backbone = c.backbone_done;
        end
        queued = (c.customer_outcome == OUTCOME_DUPLICATE) + (c.backbone_outcome == OUTCOME_DUPLICATE);
        if (queued < duplicate_low)  duplicate_low  = queued;
        if (queued > duplicate_high) duplicate_high = queued;
        queued = (c.customer_outcome == OUTCOME_DROPPED) + (c.backbone_outcome == OUTCOME_DROPPED);
        if (queued < dropped_low)  dropped_low  = queued;
        if (queued > dropped_high) dropped_high = queued;
      end
      if (duplicate_low != duplicate_high || dropped_low != dropped_high || queued_low != queued_high)
        ambiguous_updates++;
      // Requests that another reading would have queued may still be carried out
      queued_extra.high += queued_high - best_queued;
      count_duplicate.low     += duplicate_low;
      count_duplicate.high    += duplicate_high;
      count_flag_dropped.low  += dropped_low;
      count_flag_dropped.high += dropped_high;

      c = candidates[best];
      outcome_seen[c.customer_outcome][c.backbone_outcome]++;
      narrow_depth(candidates, matching);
      switched_result = !miss_possible;

      // What was seen proves that some requests were complete
      if (!miss_possible && (min_customer > 0 || min_backbone > 0)) begin
        for (int b = 0; b < min_backbone; b++)
          commit_op(backbone_queue.pop_front(), timing.accept_edge);
        while (min_customer > 0 && customer_queue.size() > 0) begin
          if (customer_queue[0].decap && backbone_queue.size() > 0 &&
              backbone_queue[0].order < customer_queue[0].order)
            break;
          commit_op(customer_queue.pop_front(), timing.accept_edge);
          min_customer--;
        end
      end

      // Requests of this descriptor that entered a queue
      if (c.ready) begin
        if (c.backbone_outcome == OUTCOME_QUEUED) begin
          c.backbone_op.order = ++order;
          backbone_queue.push_back(c.backbone_op);
        end
        if (c.customer_outcome == OUTCOME_QUEUED) begin
          c.customer_op.order = ++order;
          customer_queue.push_back(c.customer_op);
        end
        // A refresh that another reading would have queued keeps its entry alive
        foreach (matching[m])
          if (candidates[matching[m]].ready)
            extend_refresh(d, candidates[matching[m]], timing.accept_edge);
      end

      count_result(seen);
      return 1;
    endfunction

    // A request queued with O outstanding means a depth of at least O, and
    // one dropped with O outstanding a depth of at most O.
    function void narrow_depth(candidate_t candidates [$], int matching [$]);
      candidate_t first;
      bit         customer_same;
      bit         backbone_same;
      first         = candidates[matching[0]];
      customer_same = first.customer_low >= 0 && first.customer_low == first.customer_high;
      backbone_same = first.backbone_low >= 0 && first.backbone_low == first.backbone_high;
      foreach (matching[m]) begin
        if (!candidates[matching[m]].ready ||
            candidates[matching[m]].customer_outcome != first.customer_outcome ||
            candidates[matching[m]].customer_low != first.customer_low ||
            candidates[matching[m]].customer_high != first.customer_high)
          customer_same = 0;
        if (!candidates[matching[m]].ready ||
            candidates[matching[m]].backbone_outcome != first.backbone_outcome ||
            candidates[matching[m]].backbone_low != first.backbone_low ||
            candidates[matching[m]].backbone_high != first.backbone_high)
          backbone_same = 0;
      end
      if (customer_same) begin
        if (first.customer_outcome == OUTCOME_QUEUED && first.customer_low > depth_low)
          depth_low = first.customer_low;
        if (first.customer_outcome == OUTCOME_DROPPED && first.customer_low < depth_high)
          depth_high = first.customer_low;
      end
      if (backbone_same) begin
        if (first.backbone_outcome == OUTCOME_QUEUED && first.backbone_low > depth_low)
          depth_low = first.backbone_low;
        if (first.backbone_outcome == OUTCOME_DROPPED && first.backbone_low < depth_high)
          depth_high = first.backbone_low;
      end
    endfunction

    function void extend_refresh(desc_t d, candidate_t c, longint edge_now);
      int index;
      int way;
      longint keep_until;
      keep_until = edge_now + longint'((DEPTH_MAX + 2) * SLOTS_PER_REQUEST * 4);
      if (c.customer_outcome == OUTCOME_QUEUED) begin
        index = int'(customer_index(d.service, d.customer_sa));
        way   = committed.customer_way(d.service, d.customer_sa, index);
        if (way >= 0 && customer_refresh_high[way][index] < keep_until)
          customer_refresh_high[way][index] = keep_until;
      end
      if (c.backbone_outcome == OUTCOME_QUEUED) begin
        index = int'(backbone_index(d.backbone_sa));
        way   = committed.backbone_way(d.backbone_sa, index);
        if (way >= 0 && backbone_refresh_high[way][index] < keep_until)
          backbone_refresh_high[way][index] = keep_until;
      end
    endfunction

    function void count_result(result_t seen);
      if (seen.da_hit)
        count_da_hit++;
      if (seen.action == ACTION_FLOOD)
        count_flood++;
      if (seen.sa_hit)
        count_sa_hit++;
    endfunction

    // Flood entry of a service at a read edge; either selects the other value
    // inside the window of an APB write.
    function logic [31:0] flood_entry_at(int service, longint read_edge, bit other);
      if (flood_change_first[service] < 0)
        return flood[service];
      if (read_edge < flood_change_first[service])
        return flood_before[service];
      if (flood_change_last[service] >= 0 && read_edge > flood_change_last[service])
        return flood[service];
      return other ? flood_before[service] : flood[service];
    endfunction

    // ------------------------------------------------------------------------
    // Expected counters
    // ------------------------------------------------------------------------

    function range_t expected_counter(logic [11:0] address);
      range_t value;
      case (address)
        REG_CNT_DESC:       value = '{count_desc, count_desc};
        REG_CNT_DA_HIT:     value = '{count_da_hit, count_da_hit};
        REG_CNT_FLOOD:      value = '{count_flood, count_flood};
        REG_CNT_SA_HIT:     value = '{count_sa_hit, count_sa_hit};
        REG_CNT_LEARNED:    value = '{committed.learned, committed.learned + queued_extra.high + execution_tolerance};
        REG_CNT_DROPPED:    value = '{count_flag_dropped.low + committed.dropped,
                                      count_flag_dropped.high + committed.dropped + execution_tolerance};
        REG_CNT_DUPLICATE:  value = count_duplicate;
        REG_CNT_TABLE_FULL: value = '{committed.table_full,
                                      committed.table_full + queued_extra.high + execution_tolerance};
        REG_CNT_AGED:       value = '{committed.aged + aged_extra.low, committed.aged + aged_extra.high};
        REG_CNT_EVICTED:    value = '{committed.evicted, committed.evicted + execution_tolerance};
        default:            value = '{0, 0};
      endcase
      if (execution_tolerance > 0 && address == REG_CNT_LEARNED && value.low > execution_tolerance)
        value.low = value.low - execution_tolerance;
      return value;
    endfunction

    function int pending_requests();
      return customer_queue.size() + backbone_queue.size();
    endfunction

  endclass

endpackage
