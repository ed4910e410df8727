# ============================================================================
# flow.sdc -- the implementation flow's constraints: functional timing with
# the test inputs left free
# ============================================================================

# The flow repairs one set of constraints, and sign-off judges four modes.
# func_on.sdc holds test_mode low, so the paths that exist only in test mode
# would go unrepaired and fail in shift at sign-off: the reset bypass of the
# unit reset stages (rst_n straight to the switched registers) and the clamp
# bypass (pwr_pbb_good to scan_out). Both bypasses are selected by test_mode
# alone, so here test_mode is left free and the repair sees the functional
# paths and these test-mode paths together. The clock periods are the
# functional ones, which bounds every such path at least as tightly as
# shift.sdc's 50 ns does; the bounds on asynchronous inputs are the same in
# every mode.
#
# scan_en stays low as in func_on.sdc: left free, it is an input without a
# delay that reaches the scan enable of every register (check_setup counts
# 6,700 unconstrained endpoints), and a delay of the flow's own making would
# size a tree that no sign-off mode times.

set clk_period_ns   8.0
set pclk_period_ns  20.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.tcl

set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl

# test_mode is static in every mode. Left without a delay, the test enable of
# the switched clock gate, which only test_mode reaches, is unconstrained;
# it gets the bound of the asynchronous inputs.
set_input_delay 0.0 -clock pclk [get_ports test_mode]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
