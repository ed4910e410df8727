// ============================================================================
// ple_pbb_core.sv -- switched domain: tables, searches, learning, aging
// ============================================================================

module ple_pbb_core #(
  parameter int LEARN_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slot_phase,

  input  logic        lookup_valid,
  input  logic        lookup_direction,
  input  logic [3:0]  lookup_port,
  input  logic [8:0]  lookup_service,
  input  logic [47:0] lookup_da,
  input  logic [47:0] lookup_sa,
  input  logic [47:0] lookup_bsa,

  input  logic        learn_enable,
  input  logic        aging_enable,
  input  logic [23:0] age_interval,
  input  logic [7:0]  tbl_wait_limit,

  input  logic        ready,
  input  logic        ready_next,
  input  logic        clear_start,
  output logic        clear_done,
  output logic        idle,

  output logic        hit_local,
  output logic        hit_remote,
  output logic [3:0]  hit_port,
  output logic [47:0] peer_mac,
  output logic        peer_uplink,
  output logic        sa_hit,
  output logic        learn_queued,
  output logic        learn_dropped,
  output logic        desc_hold,

  input  logic        tbl_req,
  input  logic [8:0]  tbl_index,
  input  logic [1:0]  tbl_way,
  input  logic        tbl_table,
  input  logic        tbl_write,
  input  logic [79:0] tbl_wdata,
  output logic        tbl_ack,
  output logic        tbl_error,
  output logic [79:0] tbl_rdata,

  output logic        ev_learned_cust,
  output logic        ev_learned_bb,
  output logic [3:0]  ev_dropped,
  output logic [1:0]  ev_duplicate,
  output logic        ev_table_full,
  output logic [1:0]  ev_aged,
  output logic        ev_evicted,

  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check_stage,
  input  logic        bist_expect_stage,
  input  logic        bist_clear_fail,
  output logic [9:0]  bist_fail
);

  localparam logic [1:0] CUSTOMER_TAG_NONE   = 2'd0;
  localparam logic [1:0] CUSTOMER_TAG_DA     = 2'd1;
  localparam logic [1:0] CUSTOMER_TAG_SA     = 2'd2;
  localparam logic [1:0] CUSTOMER_TAG_ENGINE = 2'd3;

  localparam logic [2:0] BACKBONE_TAG_NONE    = 3'd0;
  localparam logic [2:0] BACKBONE_TAG_SEARCH  = 3'd1;
  localparam logic [2:0] BACKBONE_TAG_PEER    = 3'd2;
  localparam logic [2:0] BACKBONE_TAG_ENGINE  = 3'd3;
  localparam logic [2:0] BACKBONE_TAG_RESOLVE = 3'd4;

  localparam int COUNT_WIDTH = $clog2(LEARN_DEPTH + 1);
  localparam int WAIT_WIDTH  = $clog2(LEARN_DEPTH + 2);

  // ==========================================================================
  // Reset stages
  // ==========================================================================

  // Each unit releases rst_n through a stage of its own, one edge after it
  // rises, so the switched reset net drives only these flops and each stage
  // is placed beside its unit. The sequencer releases rst_n one edge ahead
  // of the clear start to allow for this.
  logic core_rst_n;
  logic ctable_rst_n;
  logic btable_rst_n;
  logic customer_engine_rst_n;
  logic backbone_engine_rst_n;
  logic customer_queue_rst_n;
  logic backbone_queue_rst_n;

  ple_reset_stage u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ple_reset_stage u_rst_ctable (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctable_rst_n)
  );

  ple_reset_stage u_rst_btable (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (btable_rst_n)
  );

  ple_reset_stage u_rst_cust_engine (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (customer_engine_rst_n)
  );

  ple_reset_stage u_rst_bb_engine (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (backbone_engine_rst_n)
  );

  ple_reset_stage u_rst_cust_queue (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (customer_queue_rst_n)
  );

  ple_reset_stage u_rst_bb_queue (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (backbone_queue_rst_n)
  );

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // Own copy of the slot phase, which toggles in every cycle once rst_n is
  // released. Taking the inverse of the always-on register one cycle early
  // keeps both equal, and keeps the enable of every pipeline register off a
  // long wire from the west column.
  logic phase_q;

  always_ff @(posedge clk) begin
    phase_q <= ~slot_phase;
  end

  // ==========================================================================
  // Enables
  // ==========================================================================

  // Own copy of the sequencer's ready, loaded from its next value, so that
  // the enables of the tables, queues and engines start at a register beside
  // them rather than at the end of a long wire from the always-on region.
  // Both registers clear with the switched reset or before it, and the copy
  // leaves reset while ready is 0, so they are equal.
  logic ready_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (ready_q == ready)
        else $error("u_pbb.ready_q differs from the sequencer's ready");
    end
  end

  logic customer_clearing;
  logic backbone_clearing;
  logic clearing;
  logic search_enable;
  logic queue_enable;
  logic engine_enable;
  logic engine_abort;

  assign clearing      = customer_clearing | backbone_clearing;
  assign search_enable = ready_q & ~clearing;
  assign queue_enable  = ready_q & ~clearing & ~bist_hold;
  assign engine_enable = ready_q & ~clearing & ~bist_hold;
  assign engine_abort  = ~ready_q | bist_hold;

  // ==========================================================================
  // Hashes
  // ==========================================================================

  logic [8:0] da_index;
  logic [8:0] sa_index;
  logic [7:0] bsa_index;

  ple_hash #(.KEY_WIDTH(57), .INDEX_WIDTH(9)) u_hash_da (
    .key   ({lookup_service, lookup_da}),
    .index (da_index)
  );

  ple_hash #(.KEY_WIDTH(57), .INDEX_WIDTH(9)) u_hash_sa (
    .key   ({lookup_service, lookup_sa}),
    .index (sa_index)
  );

  ple_hash #(.KEY_WIDTH(48), .INDEX_WIDTH(8)) u_hash_bsa (
    .key   (lookup_bsa),
    .index (bsa_index)
  );

  // ==========================================================================
  // Key pipeline
  // ==========================================================================

  // The stages load at odd edges only (E1, E3, E5, E7), because a descriptor
  // is accepted at most every second edge and each stage must hold it for
  // two cycles.
  logic        stage1_valid;
  logic        stage1_decap;
  logic [3:0]  stage1_port;
  logic [8:0]  stage1_service;
  logic [47:0] stage1_da;
  logic [47:0] stage1_sa;
  logic [47:0] stage1_bsa;
  logic [8:0]  stage1_sa_index;
  logic [7:0]  stage1_bsa_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid     <= 1'b0;
      stage1_decap     <= 1'b0;
      stage1_port      <= '0;
      stage1_service   <= '0;
      stage1_da        <= '0;
      stage1_sa        <= '0;
      stage1_bsa       <= '0;
      stage1_sa_index  <= '0;
      stage1_bsa_index <= '0;
    end else if (phase_q) begin
      stage1_valid     <= lookup_valid & search_enable;
      stage1_decap     <= lookup_direction;
      stage1_port      <= lookup_port;
      stage1_service   <= lookup_service;
      stage1_da        <= lookup_da;
      stage1_sa        <= lookup_sa;
      stage1_bsa       <= lookup_bsa;
      stage1_sa_index  <= sa_index;
      stage1_bsa_index <= bsa_index;
    end
  end

  logic        stage3_valid;
  logic        stage3_decap;
  logic [3:0]  stage3_port;
  logic [8:0]  stage3_service;
  logic [47:0] stage3_sa;
  logic [47:0] stage3_bsa;
  logic [8:0]  stage3_sa_index;
  logic [7:0]  stage3_bsa_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage3_valid     <= 1'b0;
      stage3_decap     <= 1'b0;
      stage3_port      <= '0;
      stage3_service   <= '0;
      stage3_sa        <= '0;
      stage3_bsa       <= '0;
      stage3_sa_index  <= '0;
      stage3_bsa_index <= '0;
    end else if (phase_q) begin
      stage3_valid     <= stage1_valid;
      stage3_decap     <= stage1_decap;
      stage3_port      <= stage1_port;
      stage3_service   <= stage1_service;
      stage3_sa        <= stage1_sa;
      stage3_bsa       <= stage1_bsa;
      stage3_sa_index  <= stage1_sa_index;
      stage3_bsa_index <= stage1_bsa_index;
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic         customer_da_slot;
  logic         customer_sa_slot;
  logic         customer_grant;
  logic         backbone_search_slot;
  logic         backbone_peer_slot;
  logic         backbone_grant;
  logic         resolve_grant;

  // Customer engine side
  logic         customer_request;
  logic         customer_write;
  logic [8:0]   customer_index;
  logic [3:0]   customer_key_write;
  logic [3:0]   customer_result_write;
  logic         customer_write_load;
  logic [63:0]  customer_key_word;
  logic [15:0]  customer_result_word;
  logic [1:0]   customer_update_mode;
  logic [56:0]  customer_engine_key;
  logic         resolve_request;
  logic [7:0]   resolve_index;
  logic [47:0]  resolve_key;
  logic [8:0]   purge_location;
  logic [2:0]   purge_generation;

  // Backbone engine side
  logic         backbone_request;
  logic         backbone_write;
  logic [8:0]   backbone_index;
  logic [3:0]   backbone_way_write;
  logic [3:0]   backbone_unused_write;
  logic         backbone_write_load;
  logic [63:0]  backbone_word;
  logic [15:0]  backbone_unused_word;
  logic [1:0]   backbone_update_mode;
  logic [56:0]  backbone_engine_key;

  // Customer table access
  logic         ct_access_valid;
  logic         ct_access_write;
  logic [8:0]   ct_access_index;
  logic [3:0]   ct_access_key_write;
  logic [3:0]   ct_access_result_write;
  logic [1:0]   ct_access_tag;

  always_comb begin
    ct_access_valid        = 1'b0;
    ct_access_write        = 1'b0;
    ct_access_index        = customer_index;
    ct_access_key_write    = customer_key_write;
    ct_access_result_write = customer_result_write;
    ct_access_tag          = CUSTOMER_TAG_NONE;
    if (customer_da_slot) begin
      ct_access_valid = 1'b1;
      ct_access_index = da_index;
      ct_access_tag   = CUSTOMER_TAG_DA;
    end else if (customer_sa_slot) begin
      ct_access_valid = 1'b1;
      ct_access_index = stage1_sa_index;
      ct_access_tag   = CUSTOMER_TAG_SA;
    end else if (customer_grant) begin
      ct_access_valid = 1'b1;
      ct_access_write = customer_write;
      ct_access_tag   = CUSTOMER_TAG_ENGINE;
    end
  end

  logic [1:0]   ct_read_tag;
  logic [3:0]   ct_apb_read_way;
  logic [79:0]  ct_apb_word;
  logic         ct_compare_hit;
  logic [15:0]  ct_compare_result;
  logic [1:0]   ct_found_tag;
  logic         ct_found_hit;
  logic [15:0]  ct_found_result;
  logic         ct_found_hit_static;
  logic [1:0]   ct_found_age;
  logic [3:0]   ct_found_match;
  logic [3:0]   ct_found_valid;
  logic [3:0]   ct_found_static;
  logic [3:0]   ct_found_expire;
  logic [3:0]   ct_found_purge;

  ple_ctable u_ctable (
    .clk                 (clk),
    .rst_n               (ctable_rst_n),
    .access_valid        (ct_access_valid),
    .access_write        (ct_access_write),
    .access_index        (ct_access_index),
    .access_key_write    (ct_access_key_write),
    .access_result_write (ct_access_result_write),
    .access_tag          (ct_access_tag),
    .write_load          (customer_write_load),
    .write_key_word      (customer_key_word),
    .write_result_word   (customer_result_word),
    .update_mode         (customer_update_mode),
    .da_key              ({stage1_service, stage1_da}),
    .sa_key              ({stage3_service, stage3_sa}),
    .engine_key          (customer_engine_key),
    .purge_location      (purge_location),
    .purge_generation    (purge_generation),
    .read_tag            (ct_read_tag),
    .apb_read_way        (ct_apb_read_way),
    .apb_word            (ct_apb_word),
    .compare_hit         (ct_compare_hit),
    .compare_result      (ct_compare_result),
    .found_tag           (ct_found_tag),
    .found_hit           (ct_found_hit),
    .found_result        (ct_found_result),
    .found_hit_static    (ct_found_hit_static),
    .found_age           (ct_found_age),
    .found_match         (ct_found_match),
    .found_valid         (ct_found_valid),
    .found_static        (ct_found_static),
    .found_expire        (ct_found_expire),
    .found_purge         (ct_found_purge),
    .bist_enable         (bist_enable),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check_stage    (bist_check_stage),
    .bist_expect_stage   (bist_expect_stage),
    .bist_clear_fail     (bist_clear_fail),
    .bist_fail           (bist_fail[7:0])
  );

  // Backbone table access
  // The peer read address comes straight from the DA compare of this cycle,
  // so the peer location is in the port registers at E4.
  logic         peer_hit;
  logic         bt_access_valid;
  logic         bt_access_write;
  logic [7:0]   bt_access_index;
  logic [1:0]   bt_access_way_write;
  logic [2:0]   bt_access_tag;

  assign peer_hit = ct_compare_hit & ct_compare_result[0] & (ct_read_tag == CUSTOMER_TAG_DA);

  always_comb begin
    bt_access_valid     = 1'b0;
    bt_access_write     = 1'b0;
    bt_access_index     = backbone_index[7:0];
    bt_access_way_write = backbone_way_write[1:0];
    bt_access_tag       = BACKBONE_TAG_NONE;
    if (backbone_search_slot) begin
      bt_access_valid = 1'b1;
      bt_access_index = bsa_index;
      bt_access_tag   = BACKBONE_TAG_SEARCH;
    end else if (backbone_peer_slot) begin
      bt_access_valid = peer_hit;
      bt_access_index = ct_compare_result[8:1];
      bt_access_tag   = BACKBONE_TAG_PEER;
    end else if (resolve_grant) begin
      bt_access_valid = 1'b1;
      bt_access_index = resolve_index;
      bt_access_tag   = BACKBONE_TAG_RESOLVE;
    end else if (backbone_grant) begin
      bt_access_valid = 1'b1;
      bt_access_write = backbone_write;
      bt_access_tag   = BACKBONE_TAG_ENGINE;
    end
  end

  logic [2:0]   bt_read_tag;
  logic [127:0] bt_read_words;
  logic [1:0]   bt_apb_read_way;
  logic [63:0]  bt_apb_word;
  logic [2:0]   bt_found_tag;
  logic [1:0]   bt_found_mac_equal;
  logic [1:0]   bt_found_valid;
  logic [1:0]   bt_found_static;
  logic [3:0]   bt_found_age;
  logic [1:0]   bt_found_used;
  logic [5:0]   bt_found_generation;
  logic [1:0]   bt_found_uplink;
  logic [1:0]   bt_found_expire;

  ple_btable u_btable (
    .clk              (clk),
    .rst_n            (btable_rst_n),
    .access_valid     (bt_access_valid),
    .access_write     (bt_access_write),
    .access_index     (bt_access_index),
    .access_way_write (bt_access_way_write),
    .access_tag       (bt_access_tag),
    .write_load       (backbone_write_load),
    .write_word       (backbone_word),
    .update_aging     (backbone_update_mode[0]),
    .search_key       (stage1_bsa),
    .engine_key       (backbone_engine_key[47:0]),
    .resolve_key      (resolve_key),
    .read_tag         (bt_read_tag),
    .read_words       (bt_read_words),
    .apb_read_way     (bt_apb_read_way),
    .apb_word         (bt_apb_word),
    .found_tag        (bt_found_tag),
    .found_mac_equal  (bt_found_mac_equal),
    .found_valid      (bt_found_valid),
    .found_static     (bt_found_static),
    .found_age        (bt_found_age),
    .found_used       (bt_found_used),
    .found_generation (bt_found_generation),
    .found_uplink     (bt_found_uplink),
    .found_expire     (bt_found_expire),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check_stage  (bist_check_stage),
    .bist_expect_stage (bist_expect_stage),
    .bist_clear_fail  (bist_clear_fail),
    .bist_fail        (bist_fail[9:8])
  );

  // ==========================================================================
  // Search results at E4, held to E7
  // ==========================================================================

  logic [1:0]  backbone_match;
  logic        backbone_hit;
  logic        backbone_way;

  assign backbone_match = bt_found_mac_equal & bt_found_valid & {2{bt_found_tag == BACKBONE_TAG_SEARCH}};
  assign backbone_hit   = |backbone_match;
  assign backbone_way   = backbone_match[1];

  logic        stage5_valid;
  logic        stage5_decap;
  logic [3:0]  stage5_port;
  logic [8:0]  stage5_service;
  logic [47:0] stage5_sa;
  logic [47:0] stage5_bsa;
  logic [8:0]  stage5_sa_index;
  logic [7:0]  stage5_bsa_index;
  logic        stage5_da_hit;
  logic [15:0] stage5_da_result;
  logic        stage5_bb_hit;
  logic        stage5_bb_way;
  logic [2:0]  stage5_bb_generation;
  logic        stage5_bb_uplink;
  logic        stage5_bb_static;
  logic [1:0]  stage5_bb_age;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage5_valid         <= 1'b0;
      stage5_decap         <= 1'b0;
      stage5_port          <= '0;
      stage5_service       <= '0;
      stage5_sa            <= '0;
      stage5_bsa           <= '0;
      stage5_sa_index      <= '0;
      stage5_bsa_index     <= '0;
      stage5_da_hit        <= 1'b0;
      stage5_da_result     <= '0;
      stage5_bb_hit        <= 1'b0;
      stage5_bb_way        <= 1'b0;
      stage5_bb_generation <= '0;
      stage5_bb_uplink     <= 1'b0;
      stage5_bb_static     <= 1'b0;
      stage5_bb_age        <= '0;
    end else if (phase_q) begin
      stage5_valid         <= stage3_valid;
      stage5_decap         <= stage3_decap;
      stage5_port          <= stage3_port;
      stage5_service       <= stage3_service;
      stage5_sa            <= stage3_sa;
      stage5_bsa           <= stage3_bsa;
      stage5_sa_index      <= stage3_sa_index;
      stage5_bsa_index     <= stage3_bsa_index;
      stage5_da_hit        <= ct_found_hit & (ct_found_tag == CUSTOMER_TAG_DA);
      stage5_da_result     <= ct_found_result;
      stage5_bb_hit        <= backbone_hit;
      stage5_bb_way        <= backbone_way;
      stage5_bb_generation <= backbone_way ? bt_found_generation[5:3] : bt_found_generation[2:0];
      stage5_bb_uplink     <= backbone_way ? bt_found_uplink[1] : bt_found_uplink[0];
      stage5_bb_static     <= backbone_way ? bt_found_static[1] : bt_found_static[0];
      stage5_bb_age        <= backbone_way ? bt_found_age[3:2] : bt_found_age[1:0];
    end
  end

  // ==========================================================================
  // Learn decision and queue write (E5 to E6)
  // ==========================================================================

  logic        sa_found;
  logic [15:0] desired_result;
  logic        result_same;
  logic        sa_hit_now;
  logic        sa_current;
  logic        backbone_current;
  logic        learn_now;
  logic        customer_learn_request;
  logic        backbone_learn_request;

  assign sa_found       = ct_found_hit & (ct_found_tag == CUSTOMER_TAG_SA);
  assign desired_result = stage5_decap ? {3'd0, stage5_bb_generation, stage5_bb_way, stage5_bsa_index, 1'b1}
                                       : {11'd0, stage5_port, 1'b0};
  assign result_same    = (ct_found_result == desired_result) & (~stage5_decap | stage5_bb_hit);
  assign sa_hit_now     = sa_found & (ct_found_hit_static | result_same);
  assign sa_current     = sa_found & (ct_found_hit_static | (result_same & (ct_found_age == 2'd0)));

  assign backbone_current = stage5_bb_hit & (stage5_bb_static | ((stage5_bb_uplink == stage5_port[0]) & (stage5_bb_age == 2'd0)));

  // A learn may be requested in this slot; the queues' storage enables use
  // this alone (see ple_learn_queue). The stage 5 registers load from stage 3
  // at the end of the cycle before each offer, so stage 3's keys are the
  // queues' next request keys.
  logic learn_offer;

  assign learn_offer            = ~phase_q & stage5_valid;
  assign learn_now              = learn_offer & learn_enable & queue_enable;
  assign customer_learn_request = learn_now & ~sa_current;
  assign backbone_learn_request = learn_now & stage5_decap & ~backbone_current;

  logic                   customer_duplicate;
  logic                   customer_full;
  logic                   customer_accepted;
  logic                   customer_head_valid;
  logic                   customer_head_ready;
  logic [56:0]            customer_head_key;
  logic [69:0]            customer_head_data;
  logic                   customer_pop;
  logic                   customer_empty;
  logic [COUNT_WIDTH-1:0] customer_count;

  logic                   backbone_duplicate;
  logic                   backbone_full;
  logic                   backbone_accepted;
  logic                   backbone_head_valid;
  logic                   backbone_head_ready;
  logic [47:0]            backbone_head_key;
  logic [8:0]             backbone_head_data;
  logic                   backbone_pop;
  logic                   backbone_empty;
  logic [COUNT_WIDTH-1:0] backbone_count;

  // A decapsulation learn waits for every backbone request ahead of it,
  // including the one of its own descriptor
  logic [WAIT_WIDTH-1:0]  backbone_outstanding;
  logic [WAIT_WIDTH-1:0]  customer_wait;

  assign backbone_outstanding = WAIT_WIDTH'(backbone_count)
                              + WAIT_WIDTH'(backbone_accepted)
                              - WAIT_WIDTH'(backbone_pop);
  assign customer_wait        = stage5_decap ? backbone_outstanding : '0;

  ple_learn_queue #(
    .DEPTH       (LEARN_DEPTH),
    .KEY_WIDTH   (57),
    .DATA_WIDTH  (70),
    .WAIT_ENABLE (1'b1),
    .WAIT_WIDTH  (WAIT_WIDTH)
  ) u_cust_queue (
    .clk          (clk),
    .rst_n        (customer_queue_rst_n),
    .flush        (~queue_enable),
    .offer        (learn_offer),
    .request      (customer_learn_request),
    .request_key  ({stage5_service, stage5_sa}),
    .next_key     ({stage3_service, stage3_sa}),
    .request_data ({stage5_bsa_index, stage5_bsa, stage5_port, stage5_decap, stage5_sa_index}),
    .request_wait (customer_wait),
    .duplicate    (customer_duplicate),
    .full         (customer_full),
    .accepted     (customer_accepted),
    .release_wait (backbone_pop),
    .head_valid   (customer_head_valid),
    .head_ready   (customer_head_ready),
    .head_key     (customer_head_key),
    .head_data    (customer_head_data),
    .pop          (customer_pop),
    .empty        (customer_empty),
    .count        (customer_count)
  );

  ple_learn_queue #(
    .DEPTH       (LEARN_DEPTH),
    .KEY_WIDTH   (48),
    .DATA_WIDTH  (9),
    .WAIT_ENABLE (1'b0),
    .WAIT_WIDTH  (1)
  ) u_bb_queue (
    .clk          (clk),
    .rst_n        (backbone_queue_rst_n),
    .flush        (~queue_enable),
    .offer        (learn_offer),
    .request      (backbone_learn_request),
    .request_key  (stage5_bsa),
    .next_key     (stage3_bsa),
    .request_data ({stage5_port[0], stage5_bsa_index}),
    .request_wait (1'b0),
    .duplicate    (backbone_duplicate),
    .full         (backbone_full),
    .accepted     (backbone_accepted),
    .release_wait (1'b0),
    .head_valid   (backbone_head_valid),
    .head_ready   (backbone_head_ready),
    .head_key     (backbone_head_key),
    .head_data    (backbone_head_data),
    .pop          (backbone_pop),
    .empty        (backbone_empty),
    .count        (backbone_count)
  );

  logic customer_queue_full_drop;
  logic backbone_queue_full_drop;

  assign customer_queue_full_drop = customer_learn_request & ~customer_duplicate & customer_full;
  assign backbone_queue_full_drop = backbone_learn_request & ~backbone_duplicate & backbone_full;

  logic stage6_sa_hit;
  logic stage6_learn_queued;
  logic stage6_learn_dropped;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage6_sa_hit        <= 1'b0;
      stage6_learn_queued  <= 1'b0;
      stage6_learn_dropped <= 1'b0;
    end else if (!phase_q) begin
      stage6_sa_hit        <= stage5_valid & sa_hit_now;
      stage6_learn_queued  <= customer_accepted | backbone_accepted;
      stage6_learn_dropped <= customer_queue_full_drop | backbone_queue_full_drop;
    end
  end

  // ==========================================================================
  // Peer check and switched outputs (E7)
  // ==========================================================================

  logic [63:0] peer_word;
  logic        peer_valid;
  logic        local_hit;
  logic        remote_hit;
  logic        peer_found;

  assign peer_word  = stage5_da_result[9] ? bt_read_words[127:64] : bt_read_words[63:0];
  assign peer_valid = (bt_read_tag == BACKBONE_TAG_PEER) & peer_word[49] & (peer_word[55:53] == stage5_da_result[12:10]);
  assign local_hit  = stage5_valid & stage5_da_hit & ~stage5_da_result[0];
  assign remote_hit = stage5_valid & stage5_da_hit & stage5_da_result[0];
  assign peer_found = remote_hit & ~stage5_decap & peer_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_local     <= 1'b0;
      hit_remote    <= 1'b0;
      hit_port      <= '0;
      peer_mac      <= '0;
      peer_uplink   <= 1'b0;
      sa_hit        <= 1'b0;
      learn_queued  <= 1'b0;
      learn_dropped <= 1'b0;
    end else if (phase_q) begin
      hit_local     <= local_hit;
      hit_remote    <= remote_hit & (stage5_decap | peer_valid);
      hit_port      <= local_hit ? stage5_da_result[4:1] : 4'd0;
      peer_mac      <= peer_found ? peer_word[47:0] : 48'd0;
      peer_uplink   <= peer_found & peer_word[48];
      sa_hit        <= stage6_sa_hit;
      learn_queued  <= stage6_learn_queued;
      learn_dropped <= stage6_learn_dropped;
    end
  end

  // ==========================================================================
  // APB table access
  // ==========================================================================

  logic customer_start_apb;
  logic backbone_start_apb;
  logic customer_apb_capture;
  logic backbone_apb_capture;
  logic customer_apb_done;
  logic backbone_apb_done;
  logic customer_apb_wait;
  logic backbone_apb_wait;
  logic purge_running;
  logic apb_active;
  logic apb_orphan;
  logic apb_purge_wait;
  logic apb_open;
  logic apb_bad_address;
  logic apb_refuse;
  logic customer_apb_pending;
  logic backbone_apb_pending;
  logic apb_slot_request;
  logic apb_waiting;
  logic apb_request;

  // Command copy
  // The command is taken at the first edge at which tbl_req is seen, and
  // the access opens one cycle later. The registers in u_apb hold it from
  // before their request crossed until tbl_req falls, so only these
  // registers end the crossing and the engines never read u_apb directly.
  logic        command_loaded;
  logic [8:0]  command_index;
  logic [1:0]  command_way;
  logic        command_table;
  logic        command_write;
  logic [79:0] command_wdata;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_loaded <= 1'b0;
    end else begin
      command_loaded <= tbl_req;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req && !command_loaded) begin
      command_index <= tbl_index;
      command_way   <= tbl_way;
      command_table <= tbl_table;
      command_write <= tbl_write;
      command_wdata <= tbl_wdata;
    end
  end

  assign apb_request          = tbl_req & command_loaded;
  assign apb_open             = apb_request & ~tbl_ack & ~apb_active;
  assign apb_bad_address      = command_table & (command_way[1] | command_index[8]);
  assign apb_refuse           = apb_open & (apb_bad_address | ~engine_enable);
  assign customer_apb_pending = apb_open & ~command_table & engine_enable;
  assign backbone_apb_pending = apb_open & command_table & ~apb_bad_address & ~apb_purge_wait & engine_enable;

  // An access waits for a slot until it starts and then only while its engine
  // asks for one. The acknowledge follows the last slot by several cycles, and
  // counting that time as starvation closed a second slot pair.
  assign apb_slot_request = command_table ? backbone_request : customer_request;
  assign apb_waiting      = apb_request & ~tbl_ack & engine_enable & (~apb_active | apb_slot_request);

  // An access whose request falls before it is served (APB time-out) is
  // finished without an acknowledge, so a later request is never answered
  // with the data of an earlier one
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_active     <= 1'b0;
      apb_orphan     <= 1'b0;
      apb_purge_wait <= 1'b0;
      tbl_ack        <= 1'b0;
      tbl_error      <= 1'b0;
    end else begin
      if (customer_start_apb || backbone_start_apb) begin
        apb_active <= 1'b1;
      end else if (customer_apb_done || backbone_apb_done || backbone_apb_wait || engine_abort || clear_start) begin
        apb_active <= 1'b0;
      end

      if (!apb_active) begin
        apb_orphan <= 1'b0;
      end else if (!tbl_req) begin
        apb_orphan <= 1'b1;
      end

      if (backbone_apb_wait) begin
        apb_purge_wait <= 1'b1;
      end else if (!tbl_req || !purge_running) begin
        apb_purge_wait <= 1'b0;
      end

      if (!tbl_req) begin
        tbl_ack   <= 1'b0;
        tbl_error <= 1'b0;
      end else if (apb_active && !apb_orphan && (customer_apb_done || backbone_apb_done)) begin
        tbl_ack   <= 1'b1;
        tbl_error <= 1'b0;
      end else if (apb_refuse) begin
        tbl_ack   <= 1'b1;
        tbl_error <= 1'b1;
      end
    end
  end

  // Read data
  // Each macro row registers the read registers of the way that the command
  // reads, at the capture edge, and tbl_rdata takes the OR of the rows one
  // edge later. The acknowledge follows the capture by at least two
  // edges (compare, then apb_done), so it still finds the data in place.
  logic apb_read_select;
  logic apb_capture_q;

  assign apb_read_select = command_loaded & ~command_write;
  assign ct_apb_read_way = {4{apb_read_select & ~command_table}} & (4'b0001 << command_way);
  assign bt_apb_read_way = {2{apb_read_select & command_table}} & (2'b01 << command_way[0]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_capture_q <= 1'b0;
    end else begin
      apb_capture_q <= customer_apb_capture | backbone_apb_capture;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_rdata <= '0;
    end else if (apb_capture_q) begin
      tbl_rdata <= ct_apb_word | {16'd0, bt_apb_word};
    end
  end

  // ==========================================================================
  // Engines and arbiter
  // ==========================================================================

  logic customer_idle;
  logic backbone_idle;
  logic customer_start_learn;
  logic customer_start_age;
  logic customer_start_purge;
  logic backbone_start_learn;
  logic backbone_start_age;
  logic backbone_learn_wait;
  logic learn_purge_wait;
  logic purge_start;
  logic [8:0] purge_start_location;
  logic [2:0] purge_start_generation;
  logic customer_event_learned;
  logic customer_event_dropped;
  logic customer_event_table_full;
  logic customer_event_aged;
  logic customer_event_evicted;
  logic backbone_event_learned;
  logic backbone_event_dropped;
  logic backbone_event_table_full;
  logic backbone_event_aged;
  logic backbone_event_evicted;
  logic customer_unused_wait;
  logic customer_unused_purge_start;
  logic backbone_unused_pop;
  logic backbone_unused_resolve;
  logic [7:0]  backbone_unused_resolve_index;
  logic [47:0] backbone_unused_resolve_key;
  logic backbone_unused_running;
  logic [8:0]  customer_unused_location;
  logic [2:0]  customer_unused_generation;

  // A backbone learn that must change a generation while a purge runs is
  // put back and retried after the purge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      learn_purge_wait <= 1'b0;
    end else if (backbone_learn_wait) begin
      learn_purge_wait <= 1'b1;
    end else if (!purge_running || !queue_enable) begin
      learn_purge_wait <= 1'b0;
    end
  end

  ple_arbiter u_arbiter (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .slot_phase             (phase_q),
    .search_enable          (search_enable),
    .lookup_valid           (lookup_valid),
    .lookup_direction       (lookup_direction),
    .sa_due                 (stage1_valid),
    .peer_due               (stage3_valid & ~stage3_decap),
    .customer_da_slot       (customer_da_slot),
    .customer_sa_slot       (customer_sa_slot),
    .backbone_search_slot   (backbone_search_slot),
    .backbone_peer_slot     (backbone_peer_slot),
    .customer_request       (customer_request),
    .backbone_request       (backbone_request),
    .resolve_request        (resolve_request),
    .customer_grant         (customer_grant),
    .backbone_grant         (backbone_grant),
    .resolve_grant          (resolve_grant),
    .engine_enable          (engine_enable),
    .customer_idle          (customer_idle),
    .backbone_idle          (backbone_idle),
    .customer_apb_pending   (customer_apb_pending),
    .backbone_apb_pending   (backbone_apb_pending),
    .customer_learn_pending (customer_head_ready),
    .backbone_learn_pending (backbone_head_ready & ~learn_purge_wait),
    .purge_running          (purge_running),
    .aging_enable           (aging_enable),
    .age_interval           (age_interval),
    .customer_start_apb     (customer_start_apb),
    .customer_start_learn   (customer_start_learn),
    .customer_start_age     (customer_start_age),
    .customer_start_purge   (customer_start_purge),
    .backbone_start_apb     (backbone_start_apb),
    .backbone_start_learn   (backbone_start_learn),
    .backbone_start_age     (backbone_start_age),
    .apb_waiting            (apb_waiting),
    .apb_active             (apb_active),
    .apb_table              (command_table),
    .tbl_wait_limit         (tbl_wait_limit),
    .desc_hold              (desc_hold)
  );

  ple_table_engine #(.TABLE(0)) u_cust_engine (
    .clk                 (clk),
    .rst_n               (customer_engine_rst_n),
    .abort               (engine_abort),
    .clear_start         (clear_start),
    .clearing            (customer_clearing),
    .idle                (customer_idle),
    .apb_pending         (customer_apb_pending),
    .start_apb           (customer_start_apb),
    .start_learn         (customer_start_learn),
    .start_age           (customer_start_age),
    .start_purge         (customer_start_purge),
    .tbl_index           (command_index),
    .tbl_way             (command_way),
    .tbl_write           (command_write),
    .tbl_wdata           (command_wdata),
    .apb_capture         (customer_apb_capture),
    .apb_done            (customer_apb_done),
    .apb_wait            (customer_apb_wait),
    .head_key            (customer_head_key),
    .head_data           (customer_head_data),
    .head_pop            (customer_pop),
    .learn_wait          (customer_unused_wait),
    .access_request      (customer_request),
    .access_write        (customer_write),
    .access_index        (customer_index),
    .access_key_write    (customer_key_write),
    .access_result_write (customer_result_write),
    .access_grant        (customer_grant),
    .write_load          (customer_write_load),
    .write_key_word      (customer_key_word),
    .write_result_word   (customer_result_word),
    .update_mode         (customer_update_mode),
    .engine_key          (customer_engine_key),
    .read_engine         (ct_read_tag == CUSTOMER_TAG_ENGINE),
    .found_engine        (ct_found_tag == CUSTOMER_TAG_ENGINE),
    .found_match         (ct_found_match),
    .found_valid         (ct_found_valid),
    .found_static        (ct_found_static),
    .found_expire        (ct_found_expire),
    .found_purge         (ct_found_purge),
    .found_age           (4'd0),
    .found_used          (2'd0),
    .found_generation    (6'd0),
    .resolve_request     (resolve_request),
    .resolve_index       (resolve_index),
    .resolve_key         (resolve_key),
    .resolve_grant       (resolve_grant),
    .resolve_found       (bt_found_tag == BACKBONE_TAG_RESOLVE),
    .resolve_mac_equal   (bt_found_mac_equal),
    .resolve_valid       (bt_found_valid),
    .resolve_generation  (bt_found_generation),
    .purge_start_in      (purge_start),
    .purge_location_in   (purge_start_location),
    .purge_generation_in (purge_start_generation),
    .purge_active        (1'b0),
    .purge_start         (customer_unused_purge_start),
    .purge_running       (purge_running),
    .purge_location      (purge_location),
    .purge_generation    (purge_generation),
    .event_learned       (customer_event_learned),
    .event_dropped       (customer_event_dropped),
    .event_table_full    (customer_event_table_full),
    .event_aged          (customer_event_aged),
    .event_evicted       (customer_event_evicted)
  );

  ple_table_engine #(.TABLE(1)) u_bb_engine (
    .clk                 (clk),
    .rst_n               (backbone_engine_rst_n),
    .abort               (engine_abort),
    .clear_start         (clear_start),
    .clearing            (backbone_clearing),
    .idle                (backbone_idle),
    .apb_pending         (backbone_apb_pending),
    .start_apb           (backbone_start_apb),
    .start_learn         (backbone_start_learn),
    .start_age           (backbone_start_age),
    .start_purge         (1'b0),
    .tbl_index           (command_index),
    .tbl_way             (command_way),
    .tbl_write           (command_write),
    .tbl_wdata           (command_wdata),
    .apb_capture         (backbone_apb_capture),
    .apb_done            (backbone_apb_done),
    .apb_wait            (backbone_apb_wait),
    .head_key            ({9'd0, backbone_head_key}),
    .head_data           ({61'd0, backbone_head_data}),
    .head_pop            (backbone_pop),
    .learn_wait          (backbone_learn_wait),
    .access_request      (backbone_request),
    .access_write        (backbone_write),
    .access_index        (backbone_index),
    .access_key_write    (backbone_way_write),
    .access_result_write (backbone_unused_write),
    .access_grant        (backbone_grant),
    .write_load          (backbone_write_load),
    .write_key_word      (backbone_word),
    .write_result_word   (backbone_unused_word),
    .update_mode         (backbone_update_mode),
    .engine_key          (backbone_engine_key),
    .read_engine         (bt_read_tag == BACKBONE_TAG_ENGINE),
    .found_engine        (bt_found_tag == BACKBONE_TAG_ENGINE),
    .found_match         ({2'd0, bt_found_mac_equal}),
    .found_valid         ({2'd0, bt_found_valid}),
    .found_static        ({2'd0, bt_found_static}),
    .found_expire        ({2'd0, bt_found_expire}),
    .found_purge         (4'd0),
    .found_age           (bt_found_age),
    .found_used          (bt_found_used),
    .found_generation    (bt_found_generation),
    .resolve_request     (backbone_unused_resolve),
    .resolve_index       (backbone_unused_resolve_index),
    .resolve_key         (backbone_unused_resolve_key),
    .resolve_grant       (1'b0),
    .resolve_found       (1'b0),
    .resolve_mac_equal   (2'd0),
    .resolve_valid       (2'd0),
    .resolve_generation  (6'd0),
    .purge_start_in      (1'b0),
    .purge_location_in   (9'd0),
    .purge_generation_in (3'd0),
    .purge_active        (purge_running),
    .purge_start         (purge_start),
    .purge_running       (backbone_unused_running),
    .purge_location      (purge_start_location),
    .purge_generation    (purge_start_generation),
    .event_learned       (backbone_event_learned),
    .event_dropped       (backbone_event_dropped),
    .event_table_full    (backbone_event_table_full),
    .event_aged          (backbone_event_aged),
    .event_evicted       (backbone_event_evicted)
  );

  // ==========================================================================
  // Status and events
  // ==========================================================================

  logic clear_pending;
  logic queue_full_drop_customer;
  logic queue_full_drop_backbone;
  logic duplicate_customer;
  logic duplicate_backbone;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b0;
      clear_done    <= 1'b0;
      idle          <= 1'b1;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
        clear_done    <= 1'b0;
      end else if (clear_pending && !clearing) begin
        clear_pending <= 1'b0;
        clear_done    <= 1'b1;
      end
      idle <= customer_idle & backbone_idle & ~purge_running & customer_empty & backbone_empty & ~clearing;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_full_drop_customer <= 1'b0;
      queue_full_drop_backbone <= 1'b0;
      duplicate_customer       <= 1'b0;
      duplicate_backbone       <= 1'b0;
    end else begin
      queue_full_drop_customer <= customer_queue_full_drop;
      queue_full_drop_backbone <= backbone_queue_full_drop;
      duplicate_customer       <= customer_learn_request & customer_duplicate;
      duplicate_backbone       <= backbone_learn_request & backbone_duplicate;
    end
  end

  assign ev_learned_cust = customer_event_learned;
  assign ev_learned_bb   = backbone_event_learned;
  assign ev_dropped      = {backbone_event_dropped, customer_event_dropped, queue_full_drop_backbone, queue_full_drop_customer};
  assign ev_duplicate    = {duplicate_backbone, duplicate_customer};
  assign ev_table_full   = customer_event_table_full;
  assign ev_aged         = {backbone_event_aged, customer_event_aged};
  assign ev_evicted      = backbone_event_evicted;

endmodule
