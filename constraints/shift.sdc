# ============================================================================
# shift.sdc -- scan shift at 20 MHz on both clocks
# ============================================================================

set clk_period_ns   50.0
set pclk_period_ns  50.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.tcl

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# The tester holds test mode and shift enable high for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl
