// ============================================================================
// brolga_ple.sv -- Brolga-PLE learning engine top level
// ============================================================================

module brolga_ple #(
  parameter int LEARN_DEPTH = 13
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [189:0] desc_data,
  output logic         res_valid,
  output logic [79:0]  res_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         pwr_pbb_en,
  input  logic         pwr_pbb_good,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched during implementation
  assign scan_out = 16'd0;

  // ============================================================================
  // Nets
  // ============================================================================

  // Resets
  logic        clk_rst_n;
  logic        pclk_rst_n;
  logic        apb_alive;

  // Descriptor register
  logic        slot_phase;
  logic        desc_open;
  logic        lookup_valid;
  logic        lookup_direction;
  logic [3:0]  lookup_port;
  logic [8:0]  lookup_service;
  logic [23:0] lookup_isid;
  logic [47:0] lookup_da;
  logic [47:0] lookup_sa;
  logic [47:0] lookup_bsa;
  logic [7:0]  lookup_tag;

  // Configuration copies
  logic        lookup_enable;
  logic        learn_enable;
  logic        aging_enable;
  logic [23:0] age_interval;
  logic [7:0]  tbl_wait_limit;

  // Switched-domain controls
  logic        pbb_clk;
  logic        pbb_clock_enable;
  logic        pbb_rst_n;
  logic        pbb_ready;
  logic        pbb_ready_next;
  logic        pbb_quiet;
  logic        pbb_clear_start;
  logic        data_clamp_q;
  logic        status_clamp_q;
  logic        table_clear_request;

  // u_pbb outputs before the clamps
  logic        pbb_clear_done;
  logic        pbb_idle;
  logic        pbb_hit_local;
  logic        pbb_hit_remote;
  logic [3:0]  pbb_hit_port;
  logic [47:0] pbb_peer_mac;
  logic        pbb_peer_uplink;
  logic        pbb_sa_hit;
  logic        pbb_learn_queued;
  logic        pbb_learn_dropped;
  logic        pbb_desc_hold;
  logic        pbb_tbl_ack;
  logic        pbb_tbl_error;
  logic [79:0] pbb_tbl_rdata;
  logic        pbb_ev_learned_cust;
  logic        pbb_ev_learned_bb;
  logic [3:0]  pbb_ev_dropped;
  logic [1:0]  pbb_ev_duplicate;
  logic        pbb_ev_table_full;
  logic [1:0]  pbb_ev_aged;
  logic        pbb_ev_evicted;
  logic [9:0]  pbb_bist_fail;

  // u_pbb outputs after the clamps
  logic        clear_done;
  logic        idle;
  logic        hit_local;
  logic        hit_remote;
  logic [3:0]  hit_port;
  logic [47:0] peer_mac;
  logic        peer_uplink;
  logic        sa_hit;
  logic        learn_queued;
  logic        learn_dropped;
  logic        desc_hold;
  logic        tbl_ack;
  logic        tbl_error;
  logic [79:0] tbl_rdata;
  logic        ev_learned_cust;
  logic        ev_learned_bb;
  logic [3:0]  ev_dropped;
  logic [1:0]  ev_duplicate;
  logic        ev_table_full;
  logic [1:0]  ev_aged;
  logic        ev_evicted;
  logic [9:0]  bist_fail;

  // Table access
  logic        tbl_req;
  logic [8:0]  tbl_index;
  logic [1:0]  tbl_way;
  logic        tbl_table;
  logic        tbl_write;
  logic [79:0] tbl_wdata;

  // Flood list
  logic [13:0] flood_entry;
  logic        flood_clearing;
  logic        flood_request;
  logic        flood_write;
  logic [8:0]  flood_index;
  logic [31:0] flood_wdata;
  logic        flood_ack;
  logic        flood_error;
  logic [31:0] flood_rdata;
  logic        flood_clear_request;
  logic        flood_bist_fail;

  // Counters
  logic             snapshot_request;
  logic             snapshot_ack;
  logic [9:0][31:0] snapshot;

  // Power sequencer registers
  logic        pwr_ctrl_write;
  logic        pwr_fault_write;
  logic        pwr_timeout_write;
  logic        power_on;
  logic [2:0]  pwr_state;
  logic [2:0]  pwr_fault;
  logic [23:0] pwr_timeout;
  logic        rail_good;
  logic        pbb_ready_pclk;

  // BIST
  logic        bist_request;
  logic        bist_ack;
  logic        bist_busy;
  logic        bist_busy_pclk;
  logic        bist_done;
  logic [10:0] bist_fail_status;
  logic [10:0] bist_tested;
  logic        bist_hold;
  logic        bist_select;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check_stage;
  logic        bist_expect_stage;
  logic        bist_clear_fail;

  // ============================================================================
  // Resets and clocks
  // ============================================================================

  ple_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  ple_reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  ple_clock_gate u_pbb_clock_gate (
    .clk       (clk),
    .enable    (pbb_clock_enable),
    .test_mode (test_mode),
    .gated_clk (pbb_clk)
  );

  // ============================================================================
  // Descriptor path
  // ============================================================================

  ple_desc_in u_desc_in (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .lookup_enable    (lookup_enable),
    .flood_clearing   (flood_clearing),
    .bist_busy        (bist_busy),
    .desc_hold        (desc_hold),
    .slot_phase       (slot_phase),
    .desc_open        (desc_open),
    .lookup_valid     (lookup_valid),
    .lookup_direction (lookup_direction),
    .lookup_port      (lookup_port),
    .lookup_service   (lookup_service),
    .lookup_isid      (lookup_isid),
    .lookup_da        (lookup_da),
    .lookup_sa        (lookup_sa),
    .lookup_bsa       (lookup_bsa),
    .lookup_tag       (lookup_tag)
  );

  ple_pbb_core #(
    .LEARN_DEPTH (LEARN_DEPTH)
  ) u_pbb (
    .clk              (pbb_clk),
    .rst_n            (pbb_rst_n),
    .test_mode        (test_mode),
    .slot_phase       (slot_phase),
    .lookup_valid     (lookup_valid),
    .lookup_direction (lookup_direction),
    .lookup_port      (lookup_port),
    .lookup_service   (lookup_service),
    .lookup_da        (lookup_da),
    .lookup_sa        (lookup_sa),
    .lookup_bsa       (lookup_bsa),
    .learn_enable     (learn_enable),
    .aging_enable     (aging_enable),
    .age_interval     (age_interval),
    .tbl_wait_limit   (tbl_wait_limit),
    .ready            (pbb_ready),
    .ready_next       (pbb_ready_next),
    .clear_start      (pbb_clear_start),
    .clear_done       (pbb_clear_done),
    .idle             (pbb_idle),
    .hit_local        (pbb_hit_local),
    .hit_remote       (pbb_hit_remote),
    .hit_port         (pbb_hit_port),
    .peer_mac         (pbb_peer_mac),
    .peer_uplink      (pbb_peer_uplink),
    .sa_hit           (pbb_sa_hit),
    .learn_queued     (pbb_learn_queued),
    .learn_dropped    (pbb_learn_dropped),
    .desc_hold        (pbb_desc_hold),
    .tbl_req          (tbl_req),
    .tbl_index        (tbl_index),
    .tbl_way          (tbl_way),
    .tbl_table        (tbl_table),
    .tbl_write        (tbl_write),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (pbb_tbl_ack),
    .tbl_error        (pbb_tbl_error),
    .tbl_rdata        (pbb_tbl_rdata),
    .ev_learned_cust  (pbb_ev_learned_cust),
    .ev_learned_bb    (pbb_ev_learned_bb),
    .ev_dropped       (pbb_ev_dropped),
    .ev_duplicate     (pbb_ev_duplicate),
    .ev_table_full    (pbb_ev_table_full),
    .ev_aged          (pbb_ev_aged),
    .ev_evicted       (pbb_ev_evicted),
    .bist_hold        (bist_hold),
    .bist_enable      (bist_select),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check_stage  (bist_check_stage),
    .bist_expect_stage (bist_expect_stage),
    .bist_clear_fail  (bist_clear_fail),
    .bist_fail        (pbb_bist_fail)
  );

  ple_clamp u_clamp (
    .test_mode           (test_mode),
    .pwr_pbb_good        (pwr_pbb_good),
    .data_clamp_set      (data_clamp_q),
    .status_clamp_set    (status_clamp_q),
    .pbb_clear_done      (pbb_clear_done),
    .pbb_idle            (pbb_idle),
    .pbb_hit_local       (pbb_hit_local),
    .pbb_hit_remote      (pbb_hit_remote),
    .pbb_hit_port        (pbb_hit_port),
    .pbb_peer_mac        (pbb_peer_mac),
    .pbb_peer_uplink     (pbb_peer_uplink),
    .pbb_sa_hit          (pbb_sa_hit),
    .pbb_learn_queued    (pbb_learn_queued),
    .pbb_learn_dropped   (pbb_learn_dropped),
    .pbb_desc_hold       (pbb_desc_hold),
    .pbb_tbl_ack         (pbb_tbl_ack),
    .pbb_tbl_error       (pbb_tbl_error),
    .pbb_tbl_rdata       (pbb_tbl_rdata),
    .pbb_ev_learned_cust (pbb_ev_learned_cust),
    .pbb_ev_learned_bb   (pbb_ev_learned_bb),
    .pbb_ev_dropped      (pbb_ev_dropped),
    .pbb_ev_duplicate    (pbb_ev_duplicate),
    .pbb_ev_table_full   (pbb_ev_table_full),
    .pbb_ev_aged         (pbb_ev_aged),
    .pbb_ev_evicted      (pbb_ev_evicted),
    .pbb_bist_fail       (pbb_bist_fail),
    .clear_done          (clear_done),
    .idle                (idle),
    .hit_local           (hit_local),
    .hit_remote          (hit_remote),
    .hit_port            (hit_port),
    .peer_mac            (peer_mac),
    .peer_uplink         (peer_uplink),
    .sa_hit              (sa_hit),
    .learn_queued        (learn_queued),
    .learn_dropped       (learn_dropped),
    .desc_hold           (desc_hold),
    .tbl_ack             (tbl_ack),
    .tbl_error           (tbl_error),
    .tbl_rdata           (tbl_rdata),
    .ev_learned_cust     (ev_learned_cust),
    .ev_learned_bb       (ev_learned_bb),
    .ev_dropped          (ev_dropped),
    .ev_duplicate        (ev_duplicate),
    .ev_table_full       (ev_table_full),
    .ev_aged             (ev_aged),
    .ev_evicted          (ev_evicted),
    .bist_fail           (bist_fail)
  );

  ple_flood u_flood (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .apb_alive       (apb_alive),
    .slot_phase      (slot_phase),
    .lookup_valid    (lookup_valid),
    .lookup_service  (lookup_service),
    .flood_entry     (flood_entry),
    .apb_request     (flood_request),
    .apb_write       (flood_write),
    .apb_index       (flood_index),
    .apb_wdata       (flood_wdata),
    .apb_ack         (flood_ack),
    .apb_error       (flood_error),
    .apb_rdata       (flood_rdata),
    .clear_request   (flood_clear_request),
    .clearing        (flood_clearing),
    .bist_busy       (bist_busy),
    .bist_hold       (bist_hold),
    .bist_enable     (bist_select),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check_stage  (bist_check_stage),
    .bist_expect_stage (bist_expect_stage),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (flood_bist_fail)
  );

  ple_result u_result (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .slot_phase       (slot_phase),
    .lookup_valid     (lookup_valid),
    .lookup_direction (lookup_direction),
    .lookup_port      (lookup_port),
    .lookup_isid      (lookup_isid),
    .lookup_tag       (lookup_tag),
    .flood_entry      (flood_entry),
    .hit_local        (hit_local),
    .hit_remote       (hit_remote),
    .hit_port         (hit_port),
    .peer_mac         (peer_mac),
    .peer_uplink      (peer_uplink),
    .sa_hit           (sa_hit),
    .learn_queued     (learn_queued),
    .learn_dropped    (learn_dropped),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

  // ============================================================================
  // Control and status
  // ============================================================================

  ple_apb u_apb (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .apb_alive         (apb_alive),
    .lookup_enable     (lookup_enable),
    .learn_enable      (learn_enable),
    .aging_enable      (aging_enable),
    .age_interval      (age_interval),
    .tbl_wait_limit    (tbl_wait_limit),
    .pbb_ready         (pbb_ready),
    .bist_busy         (bist_busy),
    .tbl_req           (tbl_req),
    .tbl_index         (tbl_index),
    .tbl_way           (tbl_way),
    .tbl_table         (tbl_table),
    .tbl_write         (tbl_write),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_error         (tbl_error),
    .tbl_rdata         (tbl_rdata),
    .pwr_ctrl_write    (pwr_ctrl_write),
    .pwr_fault_write   (pwr_fault_write),
    .pwr_timeout_write (pwr_timeout_write),
    .power_on          (power_on),
    .pwr_state         (pwr_state),
    .pwr_fault         (pwr_fault),
    .pwr_timeout       (pwr_timeout),
    .rail_good         (rail_good),
    .rail_enable       (pwr_pbb_en),
    .pbb_ready_pclk    (pbb_ready_pclk),
    .bist_busy_pclk    (bist_busy_pclk),
    .flood_request     (flood_request),
    .flood_write       (flood_write),
    .flood_index       (flood_index),
    .flood_wdata       (flood_wdata),
    .flood_ack         (flood_ack),
    .flood_error       (flood_error),
    .flood_rdata       (flood_rdata),
    .snapshot_request  (snapshot_request),
    .snapshot_ack      (snapshot_ack),
    .snapshot          (snapshot),
    .bist_request      (bist_request),
    .bist_ack          (bist_ack),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail_status),
    .bist_tested       (bist_tested),
    .desc_open         (desc_open),
    .flood_clearing    (flood_clearing)
  );

  ple_counters u_counters (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .apb_alive        (apb_alive),
    .res_valid        (res_valid),
    .res_action       (res_data[9:8]),
    .res_da_hit       (res_data[76]),
    .res_sa_hit       (res_data[77]),
    .ev_learned_cust  (ev_learned_cust),
    .ev_learned_bb    (ev_learned_bb),
    .ev_dropped       (ev_dropped),
    .ev_duplicate     (ev_duplicate),
    .ev_table_full    (ev_table_full),
    .ev_aged          (ev_aged),
    .ev_evicted       (ev_evicted),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  ple_power_seq u_power_seq (
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .presetn             (presetn),
    .clk                 (clk),
    .clk_rst_n           (clk_rst_n),
    .test_mode           (test_mode),
    .pwr_pbb_good        (pwr_pbb_good),
    .pwr_pbb_en          (pwr_pbb_en),
    .ctrl_write          (pwr_ctrl_write),
    .fault_write         (pwr_fault_write),
    .timeout_write       (pwr_timeout_write),
    .write_data          (pwdata[23:0]),
    .bist_busy           (bist_busy_pclk),
    .power_on            (power_on),
    .state               (pwr_state),
    .fault               (pwr_fault),
    .timeout             (pwr_timeout),
    .rail_good           (rail_good),
    .pbb_ready_pclk      (pbb_ready_pclk),
    .clear_done          (clear_done),
    .table_clear_request (table_clear_request),
    .data_clamp_q        (data_clamp_q),
    .status_clamp_q      (status_clamp_q),
    .pbb_clock_enable    (pbb_clock_enable),
    .pbb_rst_n           (pbb_rst_n),
    .pbb_clear_start     (pbb_clear_start),
    .ready               (pbb_ready),
    .ready_next          (pbb_ready_next),
    .quiet               (pbb_quiet),
    .apb_alive           (apb_alive)
  );

  ple_bist_ctrl u_bist_ctrl (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .apb_alive           (apb_alive),
    .start_request       (bist_request),
    .start_ack           (bist_ack),
    .pbb_ready           (pbb_ready),
    .pbb_quiet           (pbb_quiet),
    .pbb_idle            (idle),
    .flood_clearing      (flood_clearing),
    .pbb_fail            (bist_fail),
    .flood_fail          (flood_bist_fail),
    .table_clear_request (table_clear_request),
    .flood_clear_request (flood_clear_request),
    .busy                (bist_busy),
    .done                (bist_done),
    .fail                (bist_fail_status),
    .tested              (bist_tested),
    .bist_hold           (bist_hold),
    .bist_select_q       (bist_select),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check_stage    (bist_check_stage),
    .bist_expect_stage   (bist_expect_stage),
    .bist_clear_fail     (bist_clear_fail)
  );

endmodule
