// ============================================================================
// ple_flood.sv -- flood-list macro with lookup, APB and clear access
// ============================================================================

module ple_flood (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_alive,

  // Lookup (descriptor register, E0)
  input  logic        slot_phase,
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_service,
  output logic [13:0] flood_entry,

  // APB access, held pclk data qualified by apb_request
  input  logic        apb_request,
  input  logic        apb_write,
  input  logic [8:0]  apb_index,
  input  logic [31:0] apb_wdata,
  output logic        apb_ack,
  output logic        apb_error,
  output logic [31:0] apb_rdata,

  // Clear
  input  logic        clear_request,
  output logic        clearing,

  // BIST
  input  logic        bist_busy,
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
  output logic        bist_fail
);

  // The clear runs four cycles past its last write (index 511) so that
  // desc_ready opens in the 520th cycle after rst_n is released.
  localparam logic [9:0] CLEAR_LAST = 10'd515;

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_SLOT,
    APB_READ,
    APB_SAMPLE,
    APB_CAPTURE,
    APB_DONE
  } apb_state_t;

  logic        request_sync;
  apb_state_t  apb_state_q;
  logic        apb_ack_q;
  logic        apb_error_q;
  logic [31:0] apb_rdata_q;
  logic        apb_slot;
  logic        clear_q;
  logic [9:0]  clear_count_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;
  logic [31:0] dout;
  logic [31:0] read_q;

  // ----------------------------------------------------------------------------
  // Clear
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q       <= 1'b1;
      clear_count_q <= '0;
    end else if (clear_request) begin
      clear_q       <= 1'b1;
      clear_count_q <= '0;
    end else if (clear_q) begin
      clear_q       <= (clear_count_q != CLEAR_LAST);
      clear_count_q <= clear_count_q + 10'd1;
    end
  end

  assign clearing = clear_q;

  // ----------------------------------------------------------------------------
  // APB access
  // ----------------------------------------------------------------------------

  ple_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_request),
    .q     (request_sync)
  );

  // APB owns the odd slots. Its access is loaded in a phase-0 cycle, so the
  // macro samples it at an odd edge.
  assign apb_slot = (apb_state_q == APB_SLOT) & ~slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_state_q <= APB_IDLE;
      apb_ack_q   <= 1'b0;
    end else if (!apb_alive) begin
      apb_state_q <= APB_IDLE;
      apb_ack_q   <= 1'b0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          if (request_sync & ~apb_ack_q) begin
            if (clear_q | bist_busy) begin
              apb_ack_q   <= 1'b1;
              apb_state_q <= APB_DONE;
            end else begin
              apb_state_q <= APB_SLOT;
            end
          end
        end
        APB_SLOT: begin
          if (apb_slot) begin
            if (apb_write) begin
              apb_ack_q   <= 1'b1;
              apb_state_q <= APB_DONE;
            end else begin
              apb_state_q <= APB_READ;
            end
          end
        end
        APB_READ: begin
          apb_state_q <= APB_SAMPLE;
        end
        APB_SAMPLE: begin
          apb_state_q <= APB_CAPTURE;
        end
        APB_CAPTURE: begin
          apb_ack_q   <= 1'b1;
          apb_state_q <= APB_DONE;
        end
        default: begin
          if (!request_sync) begin
            apb_ack_q   <= 1'b0;
            apb_state_q <= APB_IDLE;
          end
        end
      endcase
    end
  end

  assign apb_ack   = apb_ack_q;
  // Held response
  // It has no reset, so that a response already acknowledged to pclk stays
  // intact when rst_n meets the end of the transfer.
  logic apb_begin;

  assign apb_begin = (apb_state_q == APB_IDLE) & request_sync & ~apb_ack_q;

  always_ff @(posedge clk) begin
    if (rst_n & apb_alive) begin
      if (apb_begin) begin
        apb_error_q <= clear_q | bist_busy;
      end
      if (apb_state_q == APB_CAPTURE) begin
        apb_rdata_q <= read_q;
      end
    end
  end

  assign apb_error = apb_error_q;
  assign apb_rdata = apb_rdata_q;

  // ----------------------------------------------------------------------------
  // Macro inputs
  // ----------------------------------------------------------------------------

  // These registers drive macro pins, so they have no asynchronous reset and
  // are cleared through D.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else if (clear_q) begin
      men_q  <= ~clear_count_q[9];
      wen_q  <= 1'b1;
      ren_q  <= 1'b0;
      addr_q <= clear_count_q[8:0];
      din_q  <= '0;
    end else if (bist_hold) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else if (slot_phase) begin
      men_q  <= lookup_valid;
      wen_q  <= 1'b0;
      ren_q  <= 1'b1;
      addr_q <= lookup_service;
    end else begin
      men_q  <= apb_slot;
      wen_q  <= apb_write;
      ren_q  <= ~apb_write;
      addr_q <= apb_index;
      din_q  <= apb_wdata;
    end
  end

  ple_sram_512x32 u_list (
    .clk         (clk),
    .men         (men_q),
    .wen         (wen_q),
    .ren         (ren_q),
    .addr        (addr_q),
    .din         (din_q),
    .dout        (dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data)
  );

  // ----------------------------------------------------------------------------
  // Read register (E3)
  // ----------------------------------------------------------------------------

  // The macro's clock-to-output leaves about 0.6 ns, so the read register
  // takes A_DOUT at every edge with no logic before it, and has no reset.
  always_ff @(posedge clk) begin
    read_q <= dout;
  end

  assign flood_entry = read_q[13:0];

  ple_bist_compare #(
    .WIDTH (32)
  ) u_bist_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .data           (read_q),
    .check_stage    (bist_check_stage),
    .expected_stage (bist_expect_stage),
    .clear_fail     (bist_clear_fail),
    .fail           (bist_fail)
  );

endmodule
