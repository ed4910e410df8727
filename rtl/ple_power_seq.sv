// ============================================================================
// ple_power_seq.sv -- power sequencer and switched-domain controls
// ============================================================================

module ple_power_seq (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        presetn,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        test_mode,

  // Regulator
  input  logic        pwr_pbb_good,
  output logic        pwr_pbb_en,

  // Register access (pclk)
  input  logic        ctrl_write,
  input  logic        fault_write,
  input  logic        timeout_write,
  input  logic [23:0] write_data,
  input  logic        bist_busy,
  output logic        power_on,
  output logic [2:0]  state,
  output logic [2:0]  fault,
  output logic [23:0] timeout,
  output logic        rail_good,
  output logic        pbb_ready_pclk,

  // Switched domain (clk)
  input  logic        clear_done,
  input  logic        table_clear_request,
  output logic        data_clamp_q,
  output logic        status_clamp_q,
  output logic        pbb_clock_enable,
  output logic        pbb_rst_n,
  output logic        pbb_clear_start,
  output logic        ready,
  output logic        ready_next,
  output logic        quiet,
  output logic        apb_alive
);

  // ============================================================================
  // Sequencer (pclk)
  // ============================================================================

  typedef enum logic [2:0] {
    SEQ_OFF       = 3'd0,
    SEQ_WAIT_LOW  = 3'd1,
    SEQ_WAIT_GOOD = 3'd2,
    SEQ_STARTING  = 3'd3,
    SEQ_ON        = 3'd4,
    SEQ_STOPPING  = 3'd5
  } seq_state_t;

  localparam logic [23:0] TIMEOUT_RESET = 24'd50000;
  localparam logic [23:0] STOP_DWELL    = 24'd4;

  seq_state_t  seq_state_q;
  seq_state_t  seq_next;
  logic [23:0] wait_count_q;
  logic [23:0] timeout_q;
  logic        power_on_q;
  logic [2:0]  fault_q;
  logic [2:0]  fault_set;
  logic        run_q;
  logic        rail_enable_q;
  logic        rail_request;
  logic        rail_clear_n;
  logic        quiet_pclk;
  logic        wait_expired;
  logic        quiet_q;
  logic        ready_q;

  // ----------------------------------------------------------------------------
  // Synchronizers into pclk
  // ----------------------------------------------------------------------------

  // No reset, so that their levels are true in the first cycle after presetn
  ple_sync u_sync_rail_good (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (pwr_pbb_good),
    .q     (rail_good)
  );

  ple_sync u_sync_ready (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ready_q),
    .q     (pbb_ready_pclk)
  );

  ple_sync u_sync_quiet (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (quiet_q),
    .q     (quiet_pclk)
  );

  // ----------------------------------------------------------------------------
  // State machine
  // ----------------------------------------------------------------------------

  assign wait_expired = (wait_count_q >= timeout_q);

  // A power-down request waits for the step in progress to end.
  always_comb begin
    seq_next  = seq_state_q;
    fault_set = 3'b000;
    case (seq_state_q)
      SEQ_OFF: begin
        if (power_on_q & ~bist_busy) begin
          seq_next = SEQ_WAIT_LOW;
        end
      end
      SEQ_WAIT_LOW: begin
        if (~rail_good & power_on_q) begin
          seq_next = SEQ_WAIT_GOOD;
        end else if (!rail_good) begin
          seq_next = SEQ_OFF;
        end else if (wait_expired) begin
          seq_next     = SEQ_OFF;
          fault_set[2] = 1'b1;
        end
      end
      SEQ_WAIT_GOOD: begin
        if (rail_good & power_on_q) begin
          seq_next = SEQ_STARTING;
        end else if (rail_good) begin
          seq_next = SEQ_STOPPING;
        end else if (wait_expired) begin
          seq_next     = SEQ_STOPPING;
          fault_set[1] = 1'b1;
        end
      end
      SEQ_STARTING: begin
        if (!rail_good) begin
          seq_next     = SEQ_STOPPING;
          fault_set[0] = 1'b1;
        end else if (pbb_ready_pclk & power_on_q) begin
          seq_next = SEQ_ON;
        end else if (pbb_ready_pclk) begin
          seq_next = SEQ_STOPPING;
        end
      end
      SEQ_ON: begin
        if (!rail_good) begin
          seq_next     = SEQ_STOPPING;
          fault_set[0] = 1'b1;
        end else if (~power_on_q & ~bist_busy) begin
          seq_next = SEQ_STOPPING;
        end
      end
      SEQ_STOPPING: begin
        if (quiet_pclk & ~rail_enable_q) begin
          seq_next = SEQ_OFF;
        end
      end
      default: begin
        seq_next = SEQ_OFF;
      end
    endcase
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      seq_state_q  <= SEQ_OFF;
      wait_count_q <= '0;
      run_q        <= 1'b0;
    end else begin
      seq_state_q <= seq_next;
      run_q       <= (seq_next == SEQ_STARTING) | (seq_next == SEQ_ON);
      if (seq_next != seq_state_q) begin
        wait_count_q <= '0;
      end else if (wait_count_q != '1) begin
        wait_count_q <= wait_count_q + 24'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  // A fault clears power_on even against a write in the same cycle.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      power_on_q <= 1'b0;
      fault_q    <= '0;
      timeout_q  <= TIMEOUT_RESET;
    end else begin
      if (fault_set != 3'b000) begin
        power_on_q <= 1'b0;
      end else if (ctrl_write) begin
        power_on_q <= write_data[0];
      end
      if (fault_write) begin
        fault_q <= (fault_q & ~write_data[2:0]) | fault_set;
      end else begin
        fault_q <= fault_q | fault_set;
      end
      if (timeout_write) begin
        timeout_q <= write_data[23:0];
      end
    end
  end

  assign power_on = power_on_q;
  assign state    = seq_state_q;
  assign fault    = fault_q;
  assign timeout  = timeout_q;

  // ----------------------------------------------------------------------------
  // Rail enable
  // ----------------------------------------------------------------------------

  // The enable stays up in STOPPING for a few cycles first, so that a quiet
  // report still in flight from before STARTING is not taken as final.
  assign rail_request = (seq_state_q == SEQ_WAIT_GOOD)
                      | (seq_state_q == SEQ_STARTING)
                      | (seq_state_q == SEQ_ON)
                      | ((seq_state_q == SEQ_STOPPING) & (wait_count_q < STOP_DWELL));

  // presetn clears the enable only once the clk side is quiet. The register
  // holds in test mode and is left out of the scan chains.
  assign rail_clear_n = presetn | ~quiet_q | test_mode;

  always_ff @(posedge pclk or negedge rail_clear_n) begin
    if (!rail_clear_n) begin
      rail_enable_q <= 1'b0;
    end else if (!test_mode) begin
      rail_enable_q <= rail_request | (rail_enable_q & ~quiet_pclk);
    end
  end

  assign pwr_pbb_en = rail_enable_q;

  // ============================================================================
  // Switched-domain controls (clk)
  // ============================================================================

  typedef enum logic [2:0] {
    PBB_OFF,
    PBB_CLOCK,
    PBB_CLEAR,
    PBB_RUN,
    PBB_RESET,
    PBB_STOP
  } pbb_state_t;

  pbb_state_t pbb_state_q;
  logic [1:0] step_count_q;
  logic       run_sync;
  logic       stop;
  logic       clock_enable_q;
  logic       pbb_reset_n_q;
  logic       clear_start_q;
  logic       ready_d;

  ple_sync u_sync_run (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (run_q),
    .q     (run_sync)
  );

  ple_sync u_sync_presetn (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (presetn),
    .q     (apb_alive)
  );

  assign stop = ~run_sync | ~apb_alive;

  // Ready rises with the data clamps' release once the clear is done, and
  // falls when the domain stops or a table clear starts. u_pbb loads its own
  // copy from this value, so that both registers are equal.
  always_comb begin
    ready_d = ready_q;
    case (pbb_state_q)
      PBB_CLEAR: begin
        if (!stop && step_count_q[1] && clear_done) begin
          ready_d = 1'b1;
        end
      end
      PBB_RUN: begin
        if (stop || table_clear_request) begin
          ready_d = 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // Power-up: clock, reset release one cycle later, status clamps off with
  // the clear start one cycle after that, clear done, data clamps off.
  // Power-down: clamps, reset at the next edge, clock off two cycles later.
  // Every unit of u_pbb releases the reset through a stage of its own one
  // edge late, so the units leave reset at the edge of the clear start.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pbb_state_q    <= PBB_OFF;
      step_count_q   <= '0;
      data_clamp_q   <= 1'b1;
      status_clamp_q <= 1'b1;
      clock_enable_q <= 1'b0;
      pbb_reset_n_q  <= 1'b0;
      clear_start_q  <= 1'b0;
      ready_q        <= 1'b0;
      quiet_q        <= 1'b1;
    end else begin
      clear_start_q <= 1'b0;
      ready_q       <= ready_d;
      case (pbb_state_q)
        PBB_OFF: begin
          if (!stop) begin
            clock_enable_q <= 1'b1;
            quiet_q        <= 1'b0;
            step_count_q   <= '0;
            pbb_state_q    <= PBB_CLOCK;
          end
        end
        PBB_CLOCK: begin
          if (stop) begin
            data_clamp_q   <= 1'b1;
            status_clamp_q <= 1'b1;
            pbb_state_q    <= PBB_RESET;
          end else if (step_count_q == 2'd1) begin
            status_clamp_q <= 1'b0;
            clear_start_q  <= 1'b1;
            step_count_q   <= '0;
            pbb_state_q    <= PBB_CLEAR;
          end else begin
            pbb_reset_n_q <= 1'b1;
            step_count_q  <= step_count_q + 2'd1;
          end
        end
        PBB_CLEAR: begin
          if (stop) begin
            data_clamp_q   <= 1'b1;
            status_clamp_q <= 1'b1;
            pbb_state_q    <= PBB_RESET;
          end else if (step_count_q[1] & clear_done) begin
            data_clamp_q <= 1'b0;
            pbb_state_q  <= PBB_RUN;
          end else if (!step_count_q[1]) begin
            step_count_q <= step_count_q + 2'd1;
          end
        end
        PBB_RUN: begin
          if (stop) begin
            data_clamp_q   <= 1'b1;
            status_clamp_q <= 1'b1;
            pbb_state_q    <= PBB_RESET;
          end else if (table_clear_request) begin
            data_clamp_q  <= 1'b1;
            clear_start_q <= 1'b1;
            step_count_q  <= '0;
            pbb_state_q   <= PBB_CLEAR;
          end
        end
        PBB_RESET: begin
          pbb_reset_n_q <= 1'b0;
          step_count_q  <= '0;
          pbb_state_q   <= PBB_STOP;
        end
        default: begin
          if (step_count_q == 2'd1) begin
            clock_enable_q <= 1'b0;
            quiet_q        <= 1'b1;
            pbb_state_q    <= PBB_OFF;
          end else begin
            step_count_q <= step_count_q + 2'd1;
          end
        end
      endcase
    end
  end

  // The tester controls the switched reset through rst_n in test mode
  assign pbb_rst_n        = test_mode ? clk_rst_n : pbb_reset_n_q;
  assign pbb_clock_enable = clock_enable_q;
  assign pbb_clear_start  = clear_start_q;
  assign ready            = ready_q;
  assign ready_next       = ready_d;
  assign quiet            = quiet_q;

endmodule
