// ============================================================================
// ple_bist_ctrl.sv -- March C- sequencer for all eleven macros
// ============================================================================

module ple_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_alive,

  // Start handshake, request from pclk
  input  logic        start_request,
  output logic        start_ack,

  // Switched domain and flood list
  input  logic        pbb_ready,
  input  logic        pbb_quiet,
  input  logic        pbb_idle,
  input  logic        flood_clearing,
  input  logic [9:0]  pbb_fail,
  input  logic        flood_fail,
  output logic        table_clear_request,
  output logic        flood_clear_request,

  // Status
  output logic        busy,
  output logic        done,
  output logic [10:0] fail,
  output logic [10:0] tested,

  // Macro BIST ports
  output logic        bist_hold,
  output logic        bist_select_q,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check_stage,
  output logic        bist_expect_stage,
  output logic        bist_clear_fail
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_HOLD,
    BIST_ENTER,
    BIST_MARCH,
    BIST_LEAVE,
    BIST_RELEASE
  } bist_state_t;

  // Cycles after the start in which descriptors already accepted finish
  // their macro reads
  localparam logic [3:0] DRAIN_LAST = 4'd9;

  // Step of BIST_RELEASE that writes the results, eight edges after done
  localparam logic [3:0] RESULT_STEP = 4'd9;

  bist_state_t bist_state_q;
  logic        request_sync;
  logic        start_ack_q;
  logic [3:0]  step_count_q;
  logic        busy_q;
  logic        done_q;
  logic        hold_q;
  logic        ready_run_q;
  logic [10:0] fail_q;
  logic [10:0] tested_q;
  logic        clear_fail_q;
  logic        table_clear_q;
  logic        flood_clear_q;

  // ----------------------------------------------------------------------------
  // Start handshake
  // ----------------------------------------------------------------------------

  ple_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_sync)
  );

  logic start;

  assign start = request_sync & ~start_ack_q & (bist_state_q == BIST_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack_q <= 1'b0;
    end else if (!apb_alive) begin
      start_ack_q <= 1'b0;
    end else if (start) begin
      start_ack_q <= 1'b1;
    end else if (!request_sync) begin
      start_ack_q <= 1'b0;
    end
  end

  assign start_ack = start_ack_q;

  // ----------------------------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------------------------

  // Elements: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
  // down (r1, w0); up (r0)
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       write_phase_q;
  logic       march_end;
  logic       element_read;
  logic       element_write;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       op_write;
  logic       op_last;

  assign element_read  = (element_q != 3'd0);
  assign element_write = (element_q != 3'd5);
  assign element_down  = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value    = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value   = (element_q == 3'd1) | (element_q == 3'd3);

  assign op_read  = element_read & ~write_phase_q;
  assign op_write = element_write & (write_phase_q | ~element_read);
  assign op_last  = ~element_write | write_phase_q | ~element_read;

  assign march_end = (element_q == 3'd5) & (address_q == 9'd511);

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  // BIST_ENTER and BIST_LEAVE keep A_MEN and A_BIST_MEN low for at least two
  // cycles on each side of the A_BIST_EN edge. The datasheet asks for one.
  // busy, done and the results cross to pclk separately and are read there
  // with no handshake, so they change in an order that pclk can follow. At
  // the start busy rises two edges before done falls. At the end done rises,
  // the results are written eight edges later, once pclk has seen done, and
  // busy falls three edges after that, past the fall of ready and the start
  // of the flood-list clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state_q  <= BIST_IDLE;
      step_count_q  <= '0;
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      hold_q        <= 1'b0;
      ready_run_q   <= 1'b0;
      clear_fail_q  <= 1'b0;
      table_clear_q <= 1'b0;
      flood_clear_q <= 1'b0;
      element_q     <= '0;
      address_q     <= '0;
      write_phase_q <= 1'b0;
    end else begin
      clear_fail_q  <= 1'b0;
      table_clear_q <= 1'b0;
      flood_clear_q <= 1'b0;
      ready_run_q   <= ready_run_q & pbb_ready;
      case (bist_state_q)
        BIST_IDLE: begin
          if (start) begin
            busy_q       <= 1'b1;
            ready_run_q  <= pbb_ready;
            clear_fail_q <= 1'b1;
            step_count_q <= '0;
            bist_state_q <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (step_count_q == 4'd1) begin
            done_q <= 1'b0;
          end
          if (step_count_q != DRAIN_LAST) begin
            step_count_q <= step_count_q + 4'd1;
          end else if (~flood_clearing & (pbb_ready | pbb_quiet)) begin
            hold_q       <= 1'b1;
            bist_state_q <= BIST_HOLD;
          end
        end
        BIST_HOLD: begin
          if (pbb_idle) begin
            step_count_q <= '0;
            bist_state_q <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          step_count_q <= step_count_q + 4'd1;
          if (step_count_q == 4'd4) begin
            element_q     <= '0;
            address_q     <= '0;
            write_phase_q <= 1'b0;
            bist_state_q  <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          if (op_last) begin
            write_phase_q <= 1'b0;
            address_q     <= address_q + 9'd1;
            if (address_q == 9'd511) begin
              element_q <= element_q + 3'd1;
            end
            if (march_end) begin
              step_count_q <= '0;
              bist_state_q <= BIST_LEAVE;
            end
          end else begin
            write_phase_q <= 1'b1;
          end
        end
        BIST_LEAVE: begin
          step_count_q <= step_count_q + 4'd1;
          if (step_count_q == 4'd5) begin
            step_count_q <= '0;
            bist_state_q <= BIST_RELEASE;
          end
        end
        default: begin
          step_count_q <= step_count_q + 4'd1;
          if (step_count_q == 4'd1) begin
            done_q <= 1'b1;
          end
          if (step_count_q == RESULT_STEP) begin
            hold_q        <= 1'b0;
            table_clear_q <= ready_run_q;
            flood_clear_q <= 1'b1;
          end
          if (step_count_q == RESULT_STEP + 4'd3) begin
            busy_q       <= 1'b0;
            bist_state_q <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  // The results have no asynchronous reset, so that rst_n never changes
  // them under an APB read. They are cleared at the first edge after rst_n
  // is released, when pclk has long seen the clk side in reset.
  logic released_q;
  logic result_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_q <= 1'b0;
    end else begin
      released_q <= 1'b1;
    end
  end

  assign result_write = (bist_state_q == BIST_RELEASE) & (step_count_q == RESULT_STEP);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (!released_q) begin
        fail_q   <= '0;
        tested_q <= '0;
      end else if (result_write) begin
        fail_q   <= {flood_fail, pbb_fail & {10{ready_run_q}}};
        tested_q <= {1'b1, {10{ready_run_q}}};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Macro BIST ports
  // ----------------------------------------------------------------------------

  logic select_next;
  logic access_next;
  logic read_next;
  logic read_value_q;
  logic check_stage_q;
  logic expect_stage_q;

  // A_BIST_EN rises three cycles into BIST_ENTER and falls four cycles into
  // BIST_LEAVE, after the last read has reached its compare.
  assign select_next = ((bist_state_q == BIST_ENTER) & (step_count_q >= 4'd2))
                     | (bist_state_q == BIST_MARCH)
                     | ((bist_state_q == BIST_LEAVE) & (step_count_q < 4'd3));
  assign access_next = (bist_state_q == BIST_MARCH);
  assign read_next   = access_next & op_read;

  // These registers drive macro pins, so they have no asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select_q <= 1'b0;
      bist_men      <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_addr     <= '0;
      bist_data     <= 1'b0;
    end else begin
      bist_select_q <= select_next;
      bist_men      <= access_next;
      bist_wen      <= access_next & op_write;
      bist_ren      <= read_next;
      bist_addr     <= element_down ? ~address_q : address_q;
      bist_data     <= write_value;
    end
  end

  // The read register takes the data one edge after the macro, and the
  // compare one edge after that. Each compare keeps its own copy of the check
  // and expected bit, loaded from these stage registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value_q   <= 1'b0;
      check_stage_q  <= 1'b0;
      expect_stage_q <= 1'b0;
    end else begin
      read_value_q   <= read_value;
      check_stage_q  <= bist_ren;
      expect_stage_q <= read_value_q;
    end
  end

  assign busy                = busy_q;
  assign done                = done_q;
  assign fail                = fail_q;
  assign tested              = tested_q;
  assign bist_hold           = hold_q;
  assign bist_check_stage    = check_stage_q;
  assign bist_expect_stage   = expect_stage_q;
  assign bist_clear_fail     = clear_fail_q;
  assign table_clear_request = table_clear_q;
  assign flood_clear_request = flood_clear_q;

endmodule
