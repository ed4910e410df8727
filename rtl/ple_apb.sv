// ============================================================================
// ple_apb.sv -- APB slave, registers and clk-side request bridges
// ============================================================================

module ple_apb (
  // APB (pclk)
  input  logic             pclk,
  input  logic             pclk_rst_n,
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // clk side
  input  logic             clk,
  input  logic             clk_rst_n,
  input  logic             apb_alive,

  // Configuration copies (clk)
  output logic             lookup_enable,
  output logic             learn_enable,
  output logic             aging_enable,
  output logic [23:0]      age_interval,
  output logic [7:0]       tbl_wait_limit,

  // Table access (clk, command and data held in pclk registers)
  input  logic             pbb_ready,
  input  logic             bist_busy,
  output logic             tbl_req,
  output logic [8:0]       tbl_index,
  output logic [1:0]       tbl_way,
  output logic             tbl_table,
  output logic             tbl_write,
  output logic [79:0]      tbl_wdata,
  input  logic             tbl_ack,
  input  logic             tbl_error,
  input  logic [79:0]      tbl_rdata,

  // Power sequencer (pclk)
  output logic             pwr_ctrl_write,
  output logic             pwr_fault_write,
  output logic             pwr_timeout_write,
  input  logic             power_on,
  input  logic [2:0]       pwr_state,
  input  logic [2:0]       pwr_fault,
  input  logic [23:0]      pwr_timeout,
  input  logic             rail_good,
  input  logic             rail_enable,
  input  logic             pbb_ready_pclk,
  output logic             bist_busy_pclk,

  // Flood list (request held in pclk, response held in clk)
  output logic             flood_request,
  output logic             flood_write,
  output logic [8:0]       flood_index,
  output logic [31:0]      flood_wdata,
  input  logic             flood_ack,
  input  logic             flood_error,
  input  logic [31:0]      flood_rdata,

  // Counters
  output logic             snapshot_request,
  input  logic             snapshot_ack,
  input  logic [9:0][31:0] snapshot,

  // BIST
  output logic             bist_request,
  input  logic             bist_ack,
  input  logic             bist_done,
  input  logic [10:0]      bist_fail,
  input  logic [10:0]      bist_tested,

  // Status (clk)
  input  logic             desc_open,
  input  logic             flood_clearing
);

  // ----------------------------------------------------------------------------
  // Register map (word addresses)
  // ----------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_AGE_INTERVAL = 10'h002;
  localparam logic [9:0] ADDR_WAIT_LIMIT   = 10'h003;
  localparam logic [9:0] ADDR_STATUS       = 10'h004;
  localparam logic [9:0] ADDR_PWR_CTRL     = 10'h008;
  localparam logic [9:0] ADDR_PWR_STATUS   = 10'h009;
  localparam logic [9:0] ADDR_PWR_FAULT    = 10'h00A;
  localparam logic [9:0] ADDR_PWR_TIMEOUT  = 10'h00B;
  localparam logic [9:0] ADDR_TBL_CMD      = 10'h010;
  localparam logic [9:0] ADDR_TBL_DATA0    = 10'h011;
  localparam logic [9:0] ADDR_TBL_DATA1    = 10'h012;
  localparam logic [9:0] ADDR_TBL_DATA2    = 10'h013;
  localparam logic [9:0] ADDR_SNAPSHOT     = 10'h01F;
  localparam logic [9:0] ADDR_CNT_FIRST    = 10'h020;
  localparam logic [9:0] ADDR_CNT_LAST     = 10'h029;
  localparam logic [9:0] ADDR_BIST_CTRL    = 10'h030;
  localparam logic [9:0] ADDR_BIST_STATUS  = 10'h031;
  localparam logic [9:0] ADDR_BIST_FAIL    = 10'h032;
  localparam logic [9:0] ADDR_BIST_TESTED  = 10'h033;

  localparam logic [31:0] ID_VALUE      = 32'h504C_4531;
  localparam logic [2:0]  CTRL_RESET    = 3'b011;
  localparam logic [23:0] AGE_RESET     = 24'h001000;
  localparam logic [7:0]  WAIT_RESET    = 8'd16;
  localparam logic [2:0]  STATE_OFF     = 3'd0;
  localparam logic [2:0]  STATE_ON      = 3'd4;

  // Every wait-state access ends by the 64th cycle of its access phase
  localparam logic [5:0]  TIMEOUT_LAST  = 6'd62;

  // ============================================================================
  // Crossings into pclk
  // ============================================================================

  logic alive_q;
  logic alive_sync;
  logic table_ack_q;
  logic table_ack_sync;
  logic config_ack_q;
  logic config_ack_sync;
  logic flood_ack_sync;
  logic snapshot_ack_sync;
  logic bist_ack_sync;
  logic bist_busy_sync;
  logic bist_done_sync;
  logic desc_open_sync;
  logic flood_clearing_sync;

  // presetn does not reset the clk side, so these have no reset and keep
  // following it. Their levels are true in the first cycle after presetn.
  ple_sync u_sync_alive (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (alive_q),
    .q     (alive_sync)
  );

  ple_sync u_sync_table_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (table_ack_q),
    .q     (table_ack_sync)
  );

  ple_sync u_sync_config_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (config_ack_q),
    .q     (config_ack_sync)
  );

  ple_sync u_sync_flood_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (flood_ack),
    .q     (flood_ack_sync)
  );

  ple_sync u_sync_snapshot_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  ple_sync u_sync_bist_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bist_ack),
    .q     (bist_ack_sync)
  );

  ple_sync u_sync_bist_busy (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bist_busy),
    .q     (bist_busy_sync)
  );

  ple_sync u_sync_bist_done (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (bist_done_sync)
  );

  ple_sync u_sync_desc_open (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (desc_open),
    .q     (desc_open_sync)
  );

  ple_sync u_sync_flood_clearing (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (flood_clearing),
    .q     (flood_clearing_sync)
  );

  // ============================================================================
  // Request channels (pclk)
  // ============================================================================

  // Each channel is a four-phase handshake that always runs to its end, even
  // when the APB access that started it has ended with a timeout. A channel
  // is idle only once its acknowledge has fallen again.
  logic table_req_q;
  logic table_release_q;
  logic table_idle;
  logic table_done;
  logic table_start;
  logic flood_req_q;
  logic flood_release_q;
  logic flood_idle;
  logic flood_done;
  logic flood_start;
  logic snapshot_req_q;
  logic snapshot_release_q;
  logic snapshot_idle;
  logic snapshot_done;
  logic snapshot_start;
  logic config_req_q;
  logic config_release_q;
  logic config_idle;
  logic config_pending_q;
  logic config_launch;
  logic config_change;
  logic bist_req_q;
  logic bist_release_q;
  logic bist_idle;
  logic bist_start;

  assign table_idle    = ~table_req_q & ~table_release_q & ~table_ack_sync;
  assign table_done    = table_req_q & table_ack_sync;
  assign flood_idle    = ~flood_req_q & ~flood_release_q & ~flood_ack_sync;
  assign flood_done    = flood_req_q & flood_ack_sync;
  assign snapshot_idle = ~snapshot_req_q & ~snapshot_release_q & ~snapshot_ack_sync;
  assign snapshot_done = snapshot_req_q & snapshot_ack_sync;
  assign config_idle   = ~config_req_q & ~config_release_q & ~config_ack_sync;
  assign config_launch = config_idle & config_pending_q;
  assign bist_idle     = ~bist_req_q & ~bist_release_q & ~bist_ack_sync;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      table_req_q        <= 1'b0;
      table_release_q    <= 1'b0;
      flood_req_q        <= 1'b0;
      flood_release_q    <= 1'b0;
      snapshot_req_q     <= 1'b0;
      snapshot_release_q <= 1'b0;
      config_req_q       <= 1'b0;
      config_release_q   <= 1'b0;
      bist_req_q         <= 1'b0;
      bist_release_q     <= 1'b0;
    end else begin
      // Table
      if (table_start) begin
        table_req_q <= 1'b1;
      end else if (table_done) begin
        table_req_q     <= 1'b0;
        table_release_q <= 1'b1;
      end else if (!table_ack_sync) begin
        table_release_q <= 1'b0;
      end

      // Flood list
      if (flood_start) begin
        flood_req_q <= 1'b1;
      end else if (flood_done) begin
        flood_req_q     <= 1'b0;
        flood_release_q <= 1'b1;
      end else if (!flood_ack_sync) begin
        flood_release_q <= 1'b0;
      end

      // Snapshot
      if (snapshot_start) begin
        snapshot_req_q <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_req_q     <= 1'b0;
        snapshot_release_q <= 1'b1;
      end else if (!snapshot_ack_sync) begin
        snapshot_release_q <= 1'b0;
      end

      // Configuration copy
      if (config_launch) begin
        config_req_q <= 1'b1;
      end else if (config_req_q & config_ack_sync) begin
        config_req_q     <= 1'b0;
        config_release_q <= 1'b1;
      end else if (!config_ack_sync) begin
        config_release_q <= 1'b0;
      end

      // BIST start
      if (bist_start) begin
        bist_req_q <= 1'b1;
      end else if (bist_req_q & bist_ack_sync) begin
        bist_req_q     <= 1'b0;
        bist_release_q <= 1'b1;
      end else if (!bist_ack_sync) begin
        bist_release_q <= 1'b0;
      end
    end
  end

  // ============================================================================
  // APB transfer
  // ============================================================================

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_STARTED,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic [5:0]  wait_count_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic [9:0]  word;
  logic        setup;
  logic        waiting;
  logic        write_setup;
  logic        is_flood;
  logic        is_counter;
  logic        kind_table_cmd;
  logic        kind_table_data;
  logic        kind_flood;
  logic        kind_snapshot;
  logic        kind_channel;
  logic        backbone_bad;

  assign word        = paddr[11:2];
  // An access whose setup phase fell into the reset is taken up in its
  // access phase, so the first transfer after presetn is never lost.
  assign setup       = psel & (apb_state_q == APB_IDLE);
  assign waiting     = (apb_state_q == APB_WAIT);
  assign write_setup = setup & pwrite;
  assign is_flood    = paddr[11];
  assign is_counter  = ~is_flood & (word >= ADDR_CNT_FIRST) & (word <= ADDR_CNT_LAST);

  assign kind_table_cmd  = ~is_flood & pwrite & (word == ADDR_TBL_CMD);
  assign kind_table_data = ~is_flood & pwrite & ((word == ADDR_TBL_DATA0)
                                               | (word == ADDR_TBL_DATA1)
                                               | (word == ADDR_TBL_DATA2));
  assign kind_flood      = is_flood;
  assign kind_snapshot   = ~is_flood & pwrite & (word == ADDR_SNAPSHOT);
  assign kind_channel    = kind_table_cmd | kind_table_data | kind_flood | kind_snapshot;

  // Backbone accesses name way 0 or 1 and index 0 to 255
  assign backbone_bad = pwdata[12] & (pwdata[10] | pwdata[8]);

  // ----------------------------------------------------------------------------
  // Channel attempt
  // ----------------------------------------------------------------------------

  logic attempt_error;
  logic attempt_done;
  logic attempt_start;
  logic table_data_write;

  always_comb begin
    attempt_error = 1'b0;
    attempt_done  = 1'b0;
    attempt_start = 1'b0;
    if (kind_table_cmd) begin
      if (table_idle) begin
        if (~alive_sync | ~pbb_ready_pclk | backbone_bad) begin
          attempt_error = 1'b1;
        end else begin
          attempt_start = 1'b1;
        end
      end
    end else if (kind_table_data) begin
      attempt_done = table_idle;
    end else if (kind_flood) begin
      if (flood_idle) begin
        attempt_error = ~alive_sync;
        attempt_start = alive_sync;
      end
    end else if (kind_snapshot) begin
      if (snapshot_idle) begin
        attempt_error = ~alive_sync;
        attempt_start = alive_sync;
      end
    end
  end

  // A waiting access that meets rst_n ends with an error at once. No
  // request starts in the last waiting cycle.
  logic wait_timeout;
  logic evaluate;
  logic start_allowed;

  assign wait_timeout     = (wait_count_q >= TIMEOUT_LAST);
  assign evaluate         = setup | (waiting & alive_sync);
  assign start_allowed    = evaluate & ~(waiting & wait_timeout);
  assign table_start      = start_allowed & attempt_start & kind_table_cmd;
  assign flood_start      = start_allowed & attempt_start & kind_flood;
  assign snapshot_start   = start_allowed & attempt_start & kind_snapshot;
  assign table_data_write = evaluate & attempt_done & kind_table_data;

  // ----------------------------------------------------------------------------
  // Channel completion
  // ----------------------------------------------------------------------------

  logic [79:0] table_rdata_held;
  logic        table_error_held;
  logic        started;
  logic        channel_done;
  logic        channel_error;
  logic [31:0] channel_rdata;

  assign started       = (apb_state_q == APB_STARTED);
  assign channel_done  = (kind_table_cmd & table_done)
                       | (kind_flood & flood_done)
                       | (kind_snapshot & snapshot_done);
  assign channel_error = (kind_table_cmd & table_error_held) | (kind_flood & flood_error);
  assign channel_rdata = (kind_flood & ~flood_error & ~flood_write) ? flood_rdata : 32'd0;

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  logic [2:0]  ctrl_q;
  logic [23:0] age_interval_q;
  logic [7:0]  wait_limit_q;
  logic [8:0]  tbl_index_q;
  logic [1:0]  tbl_way_q;
  logic        tbl_table_q;
  logic        tbl_write_q;
  logic [31:0] tbl_data0_q;
  logic [31:0] tbl_data1_q;
  logic [15:0] tbl_data2_q;
  logic        flood_write_q;
  logic [8:0]  flood_index_q;
  logic [31:0] flood_wdata_q;
  logic        table_read_done;
  logic        bist_allowed;
  logic        bist_start_write;

  assign bist_busy_pclk   = bist_req_q | bist_release_q | bist_busy_sync;
  assign bist_allowed     = alive_sync & ~bist_busy_pclk & bist_idle
                          & ((pwr_state == STATE_OFF) | (pwr_state == STATE_ON));
  assign bist_start_write = write_setup & ~is_flood & (word == ADDR_BIST_CTRL) & pwdata[0];
  assign bist_start       = bist_start_write & bist_allowed;

  assign config_change = (write_setup & ~is_flood & ((word == ADDR_CTRL)
                                                   | (word == ADDR_AGE_INTERVAL)
                                                   | (word == ADDR_WAIT_LIMIT)))
                       | bist_start
                       | ~alive_sync;

  assign table_read_done = started & kind_table_cmd & table_done & ~table_error_held & ~tbl_write_q;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      ctrl_q           <= CTRL_RESET;
      age_interval_q   <= AGE_RESET;
      wait_limit_q     <= WAIT_RESET;
      config_pending_q <= 1'b1;
    end else begin
      // Configuration
      if (write_setup & ~is_flood & (word == ADDR_CTRL)) begin
        ctrl_q <= pwdata[2:0];
      end else if (bist_start) begin
        ctrl_q[0] <= 1'b0;
      end
      if (write_setup & ~is_flood & (word == ADDR_AGE_INTERVAL)) begin
        age_interval_q <= pwdata[23:0];
      end
      if (write_setup & ~is_flood & (word == ADDR_WAIT_LIMIT)) begin
        wait_limit_q <= pwdata[7:0];
      end
      if (config_change) begin
        config_pending_q <= 1'b1;
      end else if (config_launch) begin
        config_pending_q <= 1'b0;
      end
    end
  end

  // Held commands
  // The clk side reads the table and flood-list commands while it sees
  // their request up, which can last four clk edges into presetn. An
  // asynchronous clear would change them under that read, bit by bit, so
  // they are cleared through D instead. presetn stops their loads at once
  // and clears them at the third pclk edge of the reset, once the clk side
  // has let go.
  logic [1:0] held_clear_q;

  always_ff @(posedge pclk) begin
    held_clear_q <= {held_clear_q[0], ~pclk_rst_n};
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      if (held_clear_q[1]) begin
        tbl_index_q   <= '0;
        tbl_way_q     <= '0;
        tbl_table_q   <= 1'b0;
        tbl_write_q   <= 1'b0;
        tbl_data0_q   <= '0;
        tbl_data1_q   <= '0;
        tbl_data2_q   <= '0;
        flood_write_q <= 1'b0;
        flood_index_q <= '0;
        flood_wdata_q <= '0;
      end
    end else begin
      // Table command and data
      if (table_start) begin
        tbl_index_q <= pwdata[8:0];
        tbl_way_q   <= pwdata[10:9];
        tbl_table_q <= pwdata[12];
        tbl_write_q <= pwdata[13];
      end
      if (table_data_write & (word == ADDR_TBL_DATA0)) begin
        tbl_data0_q <= pwdata;
      end else if (table_read_done) begin
        tbl_data0_q <= table_rdata_held[31:0];
      end
      if (table_data_write & (word == ADDR_TBL_DATA1)) begin
        tbl_data1_q <= pwdata;
      end else if (table_read_done) begin
        tbl_data1_q <= table_rdata_held[63:32];
      end
      if (table_data_write & (word == ADDR_TBL_DATA2)) begin
        tbl_data2_q <= pwdata[15:0];
      end else if (table_read_done) begin
        tbl_data2_q <= tbl_table_q ? 16'd0 : table_rdata_held[79:64];
      end

      // Flood-list command
      if (flood_start) begin
        flood_write_q <= pwrite;
        flood_index_q <= paddr[10:2];
        flood_wdata_q <= pwdata;
      end
    end
  end

  // Power sequencer registers take pwdata in the setup phase
  assign pwr_ctrl_write    = write_setup & ~is_flood & (word == ADDR_PWR_CTRL);
  assign pwr_fault_write   = write_setup & ~is_flood & (word == ADDR_PWR_FAULT);
  assign pwr_timeout_write = write_setup & ~is_flood & (word == ADDR_PWR_TIMEOUT);

  // ----------------------------------------------------------------------------
  // Read data without wait states
  // ----------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_valid;
  logic        read_clk_data;
  logic [3:0]  status;
  logic [6:0]  pwr_status;
  logic [1:0]  bist_status;

  // Levels that change close together on the clk side are joined so that a
  // word never shows a state the clk side did not have. desc_open rises one
  // edge after the flood-list clear ends, and busy falls eleven edges after
  // done rises.
  assign status      = {bist_busy_pclk, flood_clearing_sync, pbb_ready_pclk, desc_open_sync & ~flood_clearing_sync};
  assign pwr_status  = {pbb_ready_pclk, rail_enable, rail_good, 1'b0, pwr_state};
  assign bist_status = {bist_done_sync & ~bist_busy_pclk, bist_busy_pclk};

  always_comb begin
    read_value    = 32'd0;
    read_valid    = 1'b1;
    read_clk_data = 1'b0;
    if (is_counter) begin
      read_value    = snapshot[word[3:0]];
      read_clk_data = 1'b1;
    end else begin
      case (word)
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_CTRL:         read_value = {29'd0, ctrl_q};
        ADDR_AGE_INTERVAL: read_value = {8'd0, age_interval_q};
        ADDR_WAIT_LIMIT:   read_value = {24'd0, wait_limit_q};
        ADDR_STATUS:       read_value = {28'd0, status};
        ADDR_PWR_CTRL:     read_value = {31'd0, power_on};
        ADDR_PWR_STATUS:   read_value = {25'd0, pwr_status};
        ADDR_PWR_FAULT:    read_value = {29'd0, pwr_fault};
        ADDR_PWR_TIMEOUT:  read_value = {8'd0, pwr_timeout};
        ADDR_TBL_CMD:      read_value = {18'd0, tbl_write_q, tbl_table_q, 1'b0, tbl_way_q, tbl_index_q};
        ADDR_TBL_DATA0:    read_value = tbl_data0_q;
        ADDR_TBL_DATA1:    read_value = tbl_data1_q;
        ADDR_TBL_DATA2:    read_value = {16'd0, tbl_data2_q};
        ADDR_SNAPSHOT:     read_value = 32'd0;
        ADDR_BIST_CTRL:    read_value = 32'd0;
        ADDR_BIST_STATUS:  read_value = {30'd0, bist_status};
        ADDR_BIST_FAIL: begin
          read_value    = {21'd0, bist_fail};
          read_clk_data = 1'b1;
        end
        ADDR_BIST_TESTED: begin
          read_value    = {21'd0, bist_tested};
          read_clk_data = 1'b1;
        end
        default:           read_valid = 1'b0;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Transfer state
  // ----------------------------------------------------------------------------

  // Held clk-side data (counters, BIST results) is refused while the clk
  // side is in reset, and so is a BIST start. The data is read in the setup
  // cycle with no handshake, so the clk side changes it only where a
  // synchronized level warns of it. rst_n clears it at the release, long
  // after alive has fallen. A BIST run raises done, writes its results and
  // then lowers busy, and a read of the results between the two is refused.
  logic immediate_error;
  logic bist_results_moving;

  assign bist_results_moving = bist_done_sync & bist_busy_sync & ~bist_req_q & ~bist_release_q;
  assign immediate_error     = ~read_valid
                             | (read_clk_data & ~pwrite & ~alive_sync)
                             | (read_clk_data & ~pwrite & ~is_counter & bist_results_moving)
                             | (bist_start_write & ~alive_sync);

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      apb_state_q  <= APB_IDLE;
      wait_count_q <= '0;
      pready_q     <= 1'b0;
      pslverr_q    <= 1'b0;
      prdata_q     <= '0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          wait_count_q <= '0;
          if (setup) begin
            if (!kind_channel) begin
              pready_q    <= 1'b1;
              pslverr_q   <= immediate_error;
              prdata_q    <= (pwrite | immediate_error) ? 32'd0 : read_value;
              apb_state_q <= APB_RESPOND;
            end else if (attempt_error | attempt_done) begin
              pready_q    <= 1'b1;
              pslverr_q   <= attempt_error;
              prdata_q    <= '0;
              apb_state_q <= APB_RESPOND;
            end else if (attempt_start) begin
              apb_state_q <= APB_STARTED;
            end else begin
              apb_state_q <= APB_WAIT;
            end
          end
        end
        APB_WAIT: begin
          wait_count_q <= wait_count_q + 6'd1;
          if (~alive_sync | attempt_error | wait_timeout) begin
            pready_q    <= 1'b1;
            pslverr_q   <= ~attempt_done | ~alive_sync;
            prdata_q    <= '0;
            apb_state_q <= APB_RESPOND;
          end else if (attempt_done) begin
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b0;
            prdata_q    <= '0;
            apb_state_q <= APB_RESPOND;
          end else if (attempt_start) begin
            apb_state_q <= APB_STARTED;
          end
        end
        APB_STARTED: begin
          wait_count_q <= wait_count_q + 6'd1;
          if (channel_done) begin
            pready_q    <= 1'b1;
            pslverr_q   <= channel_error;
            prdata_q    <= channel_rdata;
            apb_state_q <= APB_RESPOND;
          end else if (~alive_sync | wait_timeout) begin
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b1;
            prdata_q    <= '0;
            apb_state_q <= APB_RESPOND;
          end
        end
        default: begin
          pready_q    <= 1'b0;
          pslverr_q   <= 1'b0;
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q;
  assign pslverr = pslverr_q;

  // Held request data
  assign tbl_index     = tbl_index_q;
  assign tbl_way       = tbl_way_q;
  assign tbl_table     = tbl_table_q;
  assign tbl_write     = tbl_write_q;
  assign tbl_wdata     = {tbl_table_q ? 16'd0 : tbl_data2_q, tbl_data1_q, tbl_data0_q};
  assign flood_request = flood_req_q;
  assign flood_write   = flood_write_q;
  assign flood_index   = flood_index_q;
  assign flood_wdata   = flood_wdata_q;
  assign snapshot_request = snapshot_req_q;
  assign bist_request  = bist_req_q;

  // ----------------------------------------------------------------------------
  // Configuration shadow (pclk)
  // ----------------------------------------------------------------------------

  // The shadow holds the copied values stable while the request is up, so
  // that registers can be written again meanwhile.
  logic [2:0]  ctrl_shadow_q;
  logic [23:0] age_shadow_q;
  logic [7:0]  wait_shadow_q;

  // Like the held commands, it has no reset. It is loaded before every copy
  // request, the first one after presetn included.
  always_ff @(posedge pclk) begin
    if (pclk_rst_n & config_launch) begin
      ctrl_shadow_q <= ctrl_q;
      age_shadow_q  <= age_interval_q;
      wait_shadow_q <= wait_limit_q;
    end
  end

  // ============================================================================
  // clk side
  // ============================================================================

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      alive_q <= 1'b0;
    end else begin
      alive_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration copy
  // ----------------------------------------------------------------------------

  logic        config_req_sync;
  logic [2:0]  ctrl_copy_q;
  logic [23:0] age_copy_q;
  logic [7:0]  wait_copy_q;

  ple_sync u_sync_config_request (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (config_req_q),
    .q     (config_req_sync)
  );

  // presetn returns the copies to their reset values. An interval of 0 is
  // copied as 1.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      config_ack_q <= 1'b0;
      ctrl_copy_q  <= CTRL_RESET;
      age_copy_q   <= AGE_RESET;
      wait_copy_q  <= WAIT_RESET;
    end else if (!apb_alive) begin
      config_ack_q <= 1'b0;
      ctrl_copy_q  <= CTRL_RESET;
      age_copy_q   <= AGE_RESET;
      wait_copy_q  <= WAIT_RESET;
    end else if (config_req_sync & ~config_ack_q) begin
      config_ack_q <= 1'b1;
      ctrl_copy_q  <= ctrl_shadow_q;
      age_copy_q   <= (age_shadow_q == 24'd0) ? 24'd1 : age_shadow_q;
      wait_copy_q  <= wait_shadow_q;
    end else if (!config_req_sync) begin
      config_ack_q <= 1'b0;
    end
  end

  assign lookup_enable  = ctrl_copy_q[0];
  assign learn_enable   = ctrl_copy_q[1];
  assign aging_enable   = ctrl_copy_q[2];
  assign age_interval   = age_copy_q;
  assign tbl_wait_limit = wait_copy_q;

  // ----------------------------------------------------------------------------
  // Table access bridge
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_BUSY,
    TABLE_DONE
  } table_state_t;

  table_state_t table_state_q;
  logic         table_req_sync;
  logic         tbl_req_q;

  ple_sync u_sync_table_request (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (table_req_q),
    .q     (table_req_sync)
  );

  // An access ends with an error at once while the switched domain is not
  // ready or BIST owns the macros, and also when the domain stops under it.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      table_state_q    <= TABLE_IDLE;
      tbl_req_q        <= 1'b0;
      table_ack_q      <= 1'b0;
    end else if (!apb_alive) begin
      table_state_q <= TABLE_IDLE;
      tbl_req_q     <= 1'b0;
      table_ack_q   <= 1'b0;
    end else begin
      case (table_state_q)
        TABLE_IDLE: begin
          if (table_req_sync & ~tbl_ack) begin
            if (~pbb_ready | bist_busy) begin
              table_ack_q      <= 1'b1;
              table_state_q    <= TABLE_DONE;
            end else begin
              tbl_req_q     <= 1'b1;
              table_state_q <= TABLE_BUSY;
            end
          end
        end
        TABLE_BUSY: begin
          if (tbl_ack) begin
            tbl_req_q        <= 1'b0;
            table_ack_q      <= 1'b1;
            table_state_q    <= TABLE_DONE;
          end else if (!pbb_ready) begin
            tbl_req_q        <= 1'b0;
            table_ack_q      <= 1'b1;
            table_state_q    <= TABLE_DONE;
          end
        end
        default: begin
          if (!table_req_sync) begin
            table_ack_q   <= 1'b0;
            table_state_q <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // Held response
  // It has no reset, so that a response already acknowledged to pclk stays
  // intact when rst_n meets the end of the transfer.
  logic table_refuse;
  logic table_answer;
  logic table_abandon;

  assign table_refuse  = (table_state_q == TABLE_IDLE) & table_req_sync & ~tbl_ack & (~pbb_ready | bist_busy);
  assign table_answer  = (table_state_q == TABLE_BUSY) & tbl_ack;
  assign table_abandon = (table_state_q == TABLE_BUSY) & ~tbl_ack & ~pbb_ready;

  always_ff @(posedge clk) begin
    if (clk_rst_n & apb_alive) begin
      if (table_answer) begin
        table_error_held <= tbl_error;
        table_rdata_held <= tbl_rdata;
      end else if (table_refuse | table_abandon) begin
        table_error_held <= 1'b1;
      end
    end
  end

  assign tbl_req = tbl_req_q;

endmodule
