# ============================================================================
# func_off.sdc -- functional mode, switched rail off and clamped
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

# With the rail off both clamp enables stay asserted, so the clamp gates in
# u_clamp hold every output of u_pbb at its clamp value. The switched clock
# is left running so that no register of u_pbb becomes unclocked.
set_case_analysis 1 [held_register_output u_power_seq.data_clamp_q_reg]
set_case_analysis 1 [held_register_output u_power_seq.status_clamp_q_reg]

source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl
