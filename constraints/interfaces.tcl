# ============================================================================
# interfaces.tcl -- port budgets from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Descriptor interface (clk)
# ----------------------------------------------------------------------------

set descriptor_inputs [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$clk_outside -max 3.6 $descriptor_inputs
set_input_delay  {*}$clk_outside -min 0.0 $descriptor_inputs
set_output_delay {*}$clk_outside -max 3.6 [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports desc_ready]

# ----------------------------------------------------------------------------
# Result interface (clk)
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$clk_outside -max 4.0 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# APB and power control (pclk)
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr pwr_pbb_en}]
set_input_delay  {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# A chain takes the clock of the flip-flop that its scan input feeds, since
# the chains are cut by clock only at placement. An input that feeds nothing
# yet is timed against clk.
set pclk_flops {}
foreach flop [all_registers -clock pclk -cells] {
    lappend pclk_flops [get_full_name $flop]
}

# The scan ports keep the result budget in every mode. The clamped outputs of
# the switched chains also carry the 8 ns bound from pwr_pbb_good in shift,
# and the timer counts the output delay into that bound, so this budget must
# stay well below 8 ns.
set scan_budget_ns 4.0

for {set chain 0} {$chain < 16} {incr chain} {
    set scan_input  [get_ports "scan_in\[$chain\]"]
    set scan_output [get_ports "scan_out\[$chain\]"]

    set outside $clk_outside
    foreach endpoint [get_fanout -from $scan_input -endpoints_only -flat] {
        if {[get_full_name [get_cells -of_objects $endpoint]] in $pclk_flops} {
            set outside $pclk_outside
        }
    }

    set_input_delay  {*}$outside -max $scan_budget_ns $scan_input
    set_input_delay  {*}$outside -min 0.0             $scan_input
    set_output_delay {*}$outside -max $scan_budget_ns $scan_output
    set_output_delay {*}$outside -min 0.0             $scan_output
}
