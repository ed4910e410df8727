# ============================================================================
# bist.sdc -- memory BIST through the macros' BIST ports
# ============================================================================

set clk_period_ns   8.0
set pclk_period_ns  20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.tcl
source $constraints_dir/registers.tcl

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test inputs are tied low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST select stays high for a whole run, so only the BIST ports of the
# macros and the March sequencer's paths into them are timed here.
set_case_analysis 1 [held_register_output u_bist_ctrl.bist_select_q_reg]

source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl
