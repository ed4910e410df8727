# ============================================================================
# clocks.tcl -- clocks, on-chip variation and port electrical settings
# ============================================================================

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period_ns [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# The switched clock pbb_clk leaves u_pbb_clock_gate (sg13g2_slgcp_1) and is
# timed as clk. The gate's enable gets its setup and hold checks from the
# cell's Liberty, so no generated clock is needed.

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------

create_clock -name pclk -period $pclk_period_ns [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# Every macro has slow, typical and fast Liberty, so the cell derate covers
# the SRAMs as well.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {res_valid res_data*}]

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------

# One eighth of the clk period in every mode, so that no long net is left at
# the Liberty default of 2.507 ns. Set on the design, it covers the clock
# nets too, whose tree is built far inside it.
set_max_transition 1.0 [current_design]
