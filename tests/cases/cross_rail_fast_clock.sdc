# ============================================================================
# cross_rail_fast_clock.sdc -- clk at 4 ns, which the crossings cannot meet
# ============================================================================

# Read after func_on.sdc. The clock is defined again at twice the rate, so
# the register paths between the domains must miss setup in every pairing.
create_clock -name clk -period 4.0 [get_ports clk]
