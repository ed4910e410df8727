# ============================================================================
# flood_command_preset_clear.sed -- held APB commands cleared by presetn at once
# ============================================================================

# sed -f tests/cases/flood_command_preset_clear.sed rtl/ple_apb.sv
#
# The held table and flood-list commands take an asynchronous clear from
# presetn, so the clk side can load a command whose bits are part old and
# part cleared.

/^  always_ff @(posedge pclk) begin$/{
  N
  s/^  always_ff @(posedge pclk) begin\n    if (!pclk_rst_n) begin$/  always_ff @(posedge pclk or negedge pclk_rst_n) begin\n    if (!pclk_rst_n) begin/
}
s/^      if (held_clear_q\[1\]) begin$/      if (1'b1) begin/
