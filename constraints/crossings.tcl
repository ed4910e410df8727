# ============================================================================
# crossings.tcl -- bounds on clock crossings and asynchronous inputs
# ============================================================================

# ----------------------------------------------------------------------------
# clk and pclk
# ----------------------------------------------------------------------------

# clk and pclk are asynchronous. Every path between them ends in the first
# stage of a ple_sync, or carries held data that changes only while a
# synchronized level keeps the other side from reading it: the request or
# acknowledge of a handshake, and for the counter snapshot and BIST results
# alive, done and busy. Each direction is bounded to 8 ns and has no hold
# check. The clk side spaces the changes of busy, done and the BIST results
# by at least two clk cycles, which relies on this bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and released through reset
# synchronizers, and pwr_pbb_good enters through a ple_sync. Each is bounded
# to 8 ns and has no removal or hold check.
set asynchronous_inputs [get_ports {rst_n presetn pwr_pbb_good}]
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# OpenSTA's check_setup counts a register input that only an unclocked port
# reaches as unconstrained, even under a max delay. A zero input delay on pclk
# gives these ports a clocked start, and the bound above still replaces the
# period on every path from them.
set_input_delay 0.0 -clock pclk $asynchronous_inputs
