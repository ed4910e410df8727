# ============================================================================
# held_command_clear_early.sed -- held APB commands cleared at the first pclk edge
# ============================================================================

# sed -f tests/cases/held_command_clear_early.sed rtl/ple_apb.sv
#
# The held table and flood-list commands are cleared at the first pclk edge
# of presetn, which can land while the clk side still loads the command
# into the port registers of the flood-list macro.

s/^      if (held_clear_q\[1\]) begin$/      if (~held_clear_q[1]) begin/
