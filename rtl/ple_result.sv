// ============================================================================
// ple_result.sv -- forwarding action and result register
// ============================================================================

module ple_result (
  input  logic        clk,
  input  logic        rst_n,

  // Descriptor register (E0)
  input  logic        slot_phase,
  input  logic        lookup_valid,
  input  logic        lookup_direction,
  input  logic [3:0]  lookup_port,
  input  logic [23:0] lookup_isid,
  input  logic [7:0]  lookup_tag,

  // Flood-list read register (E3)
  input  logic [13:0] flood_entry,

  // Clamped outputs of u_pbb (E7)
  input  logic        hit_local,
  input  logic        hit_remote,
  input  logic [3:0]  hit_port,
  input  logic [47:0] peer_mac,
  input  logic        peer_uplink,
  input  logic        sa_hit,
  input  logic        learn_queued,
  input  logic        learn_dropped,

  output logic        res_valid,
  output logic [79:0] res_data
);

  localparam logic [1:0]  ACTION_FILTER   = 2'd0;
  localparam logic [1:0]  ACTION_LOCAL    = 2'd1;
  localparam logic [1:0]  ACTION_BACKBONE = 2'd2;
  localparam logic [1:0]  ACTION_FLOOD    = 2'd3;
  localparam logic [23:0] GROUP_OUI       = 24'h011E83;

  // ----------------------------------------------------------------------------
  // Always-on pipeline
  // ----------------------------------------------------------------------------

  // Descriptors are at least two cycles apart, so the stages load only at
  // even edges (E2, E4, E6) and each holds one descriptor for two cycles.
  logic        stage_load;
  logic        valid_e1_q;
  logic        valid_e2_q;
  logic        valid_e4_q;
  logic        valid_e6_q;
  logic        decap_e2_q;
  logic        decap_e4_q;
  logic        decap_e6_q;
  logic [3:0]  port_e2_q;
  logic [3:0]  port_e4_q;
  logic [3:0]  port_e6_q;
  logic [23:0] isid_e2_q;
  logic [23:0] isid_e4_q;
  logic [23:0] isid_e6_q;
  logic [7:0]  tag_e2_q;
  logic [7:0]  tag_e4_q;
  logic [7:0]  tag_e6_q;
  logic [13:0] bitmap_e4_q;
  logic [13:0] bitmap_e6_q;
  logic [13:0] ingress_bit;
  logic [13:0] flood_mask;

  assign stage_load = ~slot_phase;

  // Flood bitmap mask
  always_comb begin
    ingress_bit = '0;
    for (int port = 0; port < 14; port++) begin
      ingress_bit[port] = (port_e2_q == 4'(port));
    end
  end

  assign flood_mask = decap_e2_q ? 14'h0FFF : ~ingress_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1_q  <= 1'b0;
      valid_e2_q  <= 1'b0;
      valid_e4_q  <= 1'b0;
      valid_e6_q  <= 1'b0;
      decap_e2_q  <= 1'b0;
      decap_e4_q  <= 1'b0;
      decap_e6_q  <= 1'b0;
      port_e2_q   <= '0;
      port_e4_q   <= '0;
      port_e6_q   <= '0;
      isid_e2_q   <= '0;
      isid_e4_q   <= '0;
      isid_e6_q   <= '0;
      tag_e2_q    <= '0;
      tag_e4_q    <= '0;
      tag_e6_q    <= '0;
      bitmap_e4_q <= '0;
      bitmap_e6_q <= '0;
    end else begin
      valid_e1_q <= lookup_valid;
      if (stage_load) begin
        valid_e2_q  <= valid_e1_q;
        decap_e2_q  <= lookup_direction;
        port_e2_q   <= lookup_port;
        isid_e2_q   <= lookup_isid;
        tag_e2_q    <= lookup_tag;
        valid_e4_q  <= valid_e2_q;
        decap_e4_q  <= decap_e2_q;
        port_e4_q   <= port_e2_q;
        isid_e4_q   <= isid_e2_q;
        tag_e4_q    <= tag_e2_q;
        bitmap_e4_q <= flood_entry & flood_mask;
        valid_e6_q  <= valid_e4_q;
        decap_e6_q  <= decap_e4_q;
        port_e6_q   <= port_e4_q;
        isid_e6_q   <= isid_e4_q;
        tag_e6_q    <= tag_e4_q;
        bitmap_e6_q <= bitmap_e4_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Forwarding decision
  // ----------------------------------------------------------------------------

  logic        same_port;
  logic        is_filter;
  logic        is_local;
  logic        is_backbone;
  logic        is_flood;
  logic [1:0]  action;
  logic [3:0]  egress_port;
  logic [13:0] flood_bitmap;
  logic [47:0] backbone_da;
  logic        da_hit;
  logic [79:0] result;

  assign same_port   = (hit_port == port_e6_q);
  assign is_filter   = decap_e6_q ? (hit_remote & ~hit_local) : (hit_local & same_port);
  assign is_local    = hit_local & (decap_e6_q | ~same_port);
  assign is_backbone = ~decap_e6_q & hit_remote & ~hit_local;
  assign is_flood    = ~hit_local & ~hit_remote;
  assign da_hit      = hit_local | hit_remote;

  always_comb begin
    if (is_filter) begin
      action = ACTION_FILTER;
    end else if (is_local) begin
      action = ACTION_LOCAL;
    end else if (is_backbone) begin
      action = ACTION_BACKBONE;
    end else begin
      action = ACTION_FLOOD;
    end
  end

  // Uplinks 12 and 13
  always_comb begin
    if (is_local) begin
      egress_port = hit_port;
    end else if (is_backbone) begin
      egress_port = {3'b110, peer_uplink};
    end else begin
      egress_port = 4'd0;
    end
  end

  always_comb begin
    if (is_backbone) begin
      backbone_da = peer_mac;
    end else if (is_flood & ~decap_e6_q) begin
      backbone_da = {GROUP_OUI, isid_e6_q};
    end else begin
      backbone_da = '0;
    end
  end

  assign flood_bitmap = is_flood ? bitmap_e6_q : 14'd0;

  assign result = {learn_dropped,
                   learn_queued,
                   sa_hit,
                   da_hit,
                   backbone_da,
                   flood_bitmap,
                   egress_port,
                   action,
                   tag_e6_q};

  // ----------------------------------------------------------------------------
  // Result register (E8)
  // ----------------------------------------------------------------------------

  // The register loads in every cycle, so res_valid lasts one cycle and
  // res_data is 0 between results.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= stage_load & valid_e6_q;
      res_data  <= (stage_load & valid_e6_q) ? result : 80'd0;
    end
  end

endmodule
