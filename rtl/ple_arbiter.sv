// ============================================================================
// ple_arbiter.sv -- slot owners and engine operation choice
// ============================================================================

module ple_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_phase,

  // Searches
  input  logic        search_enable,
  input  logic        lookup_valid,
  input  logic        lookup_direction,
  input  logic        sa_due,
  input  logic        peer_due,

  // Slot owners of the next slot, decided in the cycle before its port edge
  output logic        customer_da_slot,
  output logic        customer_sa_slot,
  output logic        backbone_search_slot,
  output logic        backbone_peer_slot,
  input  logic        customer_request,
  input  logic        backbone_request,
  input  logic        resolve_request,
  output logic        customer_grant,
  output logic        backbone_grant,
  output logic        resolve_grant,

  // Operation choice
  input  logic        engine_enable,
  input  logic        customer_idle,
  input  logic        backbone_idle,
  input  logic        customer_apb_pending,
  input  logic        backbone_apb_pending,
  input  logic        customer_learn_pending,
  input  logic        backbone_learn_pending,
  input  logic        purge_running,
  input  logic        aging_enable,
  input  logic [23:0] age_interval,
  output logic        customer_start_apb,
  output logic        customer_start_learn,
  output logic        customer_start_age,
  output logic        customer_start_purge,
  output logic        backbone_start_apb,
  output logic        backbone_start_learn,
  output logic        backbone_start_age,

  // APB starvation
  input  logic        apb_waiting,
  input  logic        apb_active,
  input  logic        apb_table,
  input  logic [7:0]  tbl_wait_limit,
  output logic        desc_hold
);

  // ==========================================================================
  // Slot owners
  // ==========================================================================

  // In a phase-1 cycle the port registers load the access of the next even
  // slot (DA search, decapsulation search), in a phase-0 cycle that of the
  // next odd slot (SA search, encapsulation peer read).
  logic customer_free;
  logic backbone_free;

  assign customer_da_slot     = slot_phase & lookup_valid & search_enable;
  assign customer_sa_slot     = ~slot_phase & sa_due;
  assign backbone_search_slot = slot_phase & lookup_valid & lookup_direction & search_enable;
  assign backbone_peer_slot   = ~slot_phase & peer_due;

  assign customer_free = ~customer_da_slot & ~customer_sa_slot;
  assign backbone_free = ~backbone_search_slot & ~backbone_peer_slot;

  assign customer_grant = customer_request & customer_free;
  assign resolve_grant  = resolve_request & backbone_free;
  assign backbone_grant = backbone_request & backbone_free & ~resolve_request;

  // ==========================================================================
  // Aging interval
  // ==========================================================================

  logic [23:0] age_count;
  logic [23:0] interval_last;
  logic        interval_end;
  logic        backbone_half;
  logic        customer_age_due;
  logic        backbone_age_due;

  // The interval copy lives in the always-on domain. Its last count is
  // registered here, so that only this register and not the whole compare
  // hangs on the crossing path. A new interval takes effect a cycle later,
  // and a count already past a lowered last value ends the interval at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_last <= '1;
    end else begin
      interval_last <= (age_interval == 24'd0) ? 24'd0 : age_interval - 24'd1;
    end
  end

  assign interval_end = (age_count >= interval_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count        <= '0;
      backbone_half    <= 1'b0;
      customer_age_due <= 1'b0;
      backbone_age_due <= 1'b0;
    end else if (!aging_enable) begin
      age_count        <= '0;
      backbone_half    <= 1'b0;
      customer_age_due <= 1'b0;
      backbone_age_due <= 1'b0;
    end else begin
      if (interval_end) begin
        age_count     <= '0;
        backbone_half <= ~backbone_half;
      end else begin
        age_count <= age_count + 24'd1;
      end

      if (interval_end) begin
        customer_age_due <= 1'b1;
      end else if (customer_start_age) begin
        customer_age_due <= 1'b0;
      end

      if (interval_end && backbone_half) begin
        backbone_age_due <= 1'b1;
      end else if (backbone_start_age) begin
        backbone_age_due <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Operation choice
  // ==========================================================================

  // APB first, then learning and aging in turn. A running purge takes the
  // aging turn of the customer engine.
  logic customer_turn_age;
  logic backbone_turn_age;
  logic customer_choose;
  logic backbone_choose;
  logic customer_age_ready;
  logic customer_take_learn;
  logic backbone_take_learn;

  assign customer_choose    = engine_enable & customer_idle;
  assign backbone_choose    = engine_enable & backbone_idle;
  assign customer_age_ready = purge_running | customer_age_due;

  assign customer_take_learn = customer_learn_pending & (~customer_age_ready | ~customer_turn_age);
  assign backbone_take_learn = backbone_learn_pending & (~backbone_age_due | ~backbone_turn_age);

  assign customer_start_apb   = customer_choose & customer_apb_pending;
  assign customer_start_learn = customer_choose & ~customer_apb_pending & customer_take_learn;
  assign customer_start_purge = customer_choose & ~customer_apb_pending & ~customer_take_learn & purge_running;
  assign customer_start_age   = customer_choose & ~customer_apb_pending & ~customer_take_learn & ~purge_running & customer_age_due;

  assign backbone_start_apb   = backbone_choose & backbone_apb_pending;
  assign backbone_start_learn = backbone_choose & ~backbone_apb_pending & backbone_take_learn;
  assign backbone_start_age   = backbone_choose & ~backbone_apb_pending & ~backbone_take_learn & backbone_age_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      customer_turn_age <= 1'b0;
      backbone_turn_age <= 1'b0;
    end else begin
      if (customer_start_learn) begin
        customer_turn_age <= 1'b1;
      end else if (customer_start_age || customer_start_purge) begin
        customer_turn_age <= 1'b0;
      end

      if (backbone_start_learn) begin
        backbone_turn_age <= 1'b1;
      end else if (backbone_start_age) begin
        backbone_turn_age <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // APB starvation
  // ==========================================================================

  // Slot pairs are counted at odd edges. A pair in which the table of the
  // waiting access had no free slot counts towards the limit. The hold fires
  // only once the access itself runs in its engine, so the slots it frees
  // never serve a learn, aging or purge step.
  logic       table_free;
  logic       pair_free;
  logic [7:0] pairs_waited;
  logic       hold_fire;
  logic       hold_second;

  logic [2:0] hold_guard;

  assign table_free = apb_table ? backbone_free : customer_free;
  assign hold_fire  = apb_waiting & apb_active & slot_phase & ~pair_free & ~table_free & ~desc_hold
                    & (hold_guard == 3'd0) & (pairs_waited >= tbl_wait_limit);

  // The slots that a hold frees reach the table only two to four cycles after
  // it, so no second hold fires before they have been offered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_guard <= '0;
    end else if (hold_fire) begin
      hold_guard <= 3'd6;
    end else if (hold_guard != 3'd0) begin
      hold_guard <= hold_guard - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_free    <= 1'b0;
      pairs_waited <= '0;
    end else if (!apb_waiting) begin
      pair_free    <= 1'b0;
      pairs_waited <= '0;
    end else if (!slot_phase) begin
      pair_free <= table_free;
    end else begin
      pair_free <= 1'b0;
      if (hold_fire) begin
        pairs_waited <= '0;
      end else if (!pair_free && !table_free && !desc_hold) begin
        pairs_waited <= pairs_waited + 8'd1;
      end
    end
  end

  // Hold for exactly one slot pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_hold   <= 1'b0;
      hold_second <= 1'b0;
    end else begin
      desc_hold   <= hold_fire | (desc_hold & ~hold_second);
      hold_second <= desc_hold & ~hold_second;
    end
  end

endmodule
