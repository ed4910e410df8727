// ============================================================================
// ple_clamp.sv -- isolation clamps on every output of u_pbb
// ============================================================================

module ple_clamp (
  input  logic        test_mode,
  input  logic        pwr_pbb_good,
  input  logic        data_clamp_set,
  input  logic        status_clamp_set,

  // From u_pbb
  input  logic        pbb_clear_done,
  input  logic        pbb_idle,
  input  logic        pbb_hit_local,
  input  logic        pbb_hit_remote,
  input  logic [3:0]  pbb_hit_port,
  input  logic [47:0] pbb_peer_mac,
  input  logic        pbb_peer_uplink,
  input  logic        pbb_sa_hit,
  input  logic        pbb_learn_queued,
  input  logic        pbb_learn_dropped,
  input  logic        pbb_desc_hold,
  input  logic        pbb_tbl_ack,
  input  logic        pbb_tbl_error,
  input  logic [79:0] pbb_tbl_rdata,
  input  logic        pbb_ev_learned_cust,
  input  logic        pbb_ev_learned_bb,
  input  logic [3:0]  pbb_ev_dropped,
  input  logic [1:0]  pbb_ev_duplicate,
  input  logic        pbb_ev_table_full,
  input  logic [1:0]  pbb_ev_aged,
  input  logic        pbb_ev_evicted,
  input  logic [9:0]  pbb_bist_fail,

  // To the always-on logic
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
  output logic [9:0]  bist_fail
);

  logic data_clamp;
  logic status_clamp;

  // Scan shift must not move the clamps, so test mode takes the rail state
  assign data_clamp   = test_mode ? ~pwr_pbb_good : data_clamp_set;
  assign status_clamp = test_mode ? ~pwr_pbb_good : status_clamp_set;

  // Status clamps
  assign clear_done = pbb_clear_done & ~status_clamp;
  assign idle       = pbb_idle | status_clamp;

  // Search results
  assign hit_local     = pbb_hit_local & ~data_clamp;
  assign hit_remote    = pbb_hit_remote & ~data_clamp;
  assign hit_port      = pbb_hit_port & {4{~data_clamp}};
  assign peer_mac      = pbb_peer_mac & {48{~data_clamp}};
  assign peer_uplink   = pbb_peer_uplink & ~data_clamp;
  assign sa_hit        = pbb_sa_hit & ~data_clamp;
  assign learn_queued  = pbb_learn_queued & ~data_clamp;
  assign learn_dropped = pbb_learn_dropped & ~data_clamp;
  assign desc_hold     = pbb_desc_hold & ~data_clamp;

  // Table access
  assign tbl_ack   = pbb_tbl_ack & ~data_clamp;
  assign tbl_error = pbb_tbl_error & ~data_clamp;
  assign tbl_rdata = pbb_tbl_rdata & {80{~data_clamp}};

  // Events
  assign ev_learned_cust = pbb_ev_learned_cust & ~data_clamp;
  assign ev_learned_bb   = pbb_ev_learned_bb & ~data_clamp;
  assign ev_dropped      = pbb_ev_dropped & {4{~data_clamp}};
  assign ev_duplicate    = pbb_ev_duplicate & {2{~data_clamp}};
  assign ev_table_full   = pbb_ev_table_full & ~data_clamp;
  assign ev_aged         = pbb_ev_aged & {2{~data_clamp}};
  assign ev_evicted      = pbb_ev_evicted & ~data_clamp;

  // BIST
  assign bist_fail = pbb_bist_fail & {10{~data_clamp}};

endmodule
