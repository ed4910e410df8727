# ============================================================================
# func_on.sdc -- functional mode, switched rail on
# ============================================================================

set clk_period_ns   8.0
set pclk_period_ns  20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.tcl

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test inputs are tied low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl
