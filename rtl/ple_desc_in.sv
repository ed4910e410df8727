// ============================================================================
// ple_desc_in.sv -- descriptor register, slot phase and desc_ready
// ============================================================================

module ple_desc_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [189:0] desc_data,
  output logic         desc_ready,

  input  logic         lookup_enable,
  input  logic         flood_clearing,
  input  logic         bist_busy,
  input  logic         desc_hold,

  output logic         slot_phase,
  output logic         desc_open,
  output logic         lookup_valid,
  output logic         lookup_direction,
  output logic [3:0]   lookup_port,
  output logic [8:0]   lookup_service,
  output logic [23:0]  lookup_isid,
  output logic [47:0]  lookup_da,
  output logic [47:0]  lookup_sa,
  output logic [47:0]  lookup_bsa,
  output logic [7:0]   lookup_tag
);

  logic         slot_phase_q;
  logic         desc_open_q;
  logic         desc_ready_q;
  logic         lookup_valid_q;
  logic [189:0] desc_q;
  logic         accept;

  assign accept = desc_valid & desc_ready_q;

  // ----------------------------------------------------------------------------
  // Slot phase and ready
  // ----------------------------------------------------------------------------

  // desc_ready is registered in a phase-1 cycle, so it can be 1 only in
  // phase-0 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase_q <= 1'b0;
      desc_open_q  <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      slot_phase_q <= ~slot_phase_q;
      desc_open_q  <= lookup_enable & ~flood_clearing & ~bist_busy;
      desc_ready_q <= slot_phase_q & desc_open_q & ~desc_hold;
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor register (E0)
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      desc_q         <= '0;
    end else begin
      lookup_valid_q <= accept;
      if (accept) begin
        desc_q <= desc_data;
      end
    end
  end

  assign desc_ready       = desc_ready_q;
  assign slot_phase       = slot_phase_q;
  assign desc_open        = desc_open_q;
  assign lookup_valid     = lookup_valid_q;
  assign lookup_direction = desc_q[0];
  assign lookup_port      = desc_q[4:1];
  assign lookup_service   = desc_q[13:5];
  assign lookup_isid      = desc_q[37:14];
  assign lookup_da        = desc_q[85:38];
  assign lookup_sa        = desc_q[133:86];
  assign lookup_bsa       = desc_q[181:134];
  assign lookup_tag       = desc_q[189:182];

endmodule
