# ============================================================================
# groute.tcl -- global route, congestion and timing estimate
# ============================================================================

source $::env(FLOW_COMMON)

load_stage 4_place
read_constraints
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Metal2 and Metal3 keep spare capacity for the detailed router. At 0.65
# and 0.5, with 100 um channels, the first run overflowed at the macro rows.
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

pin_access
utl::teeStringBegin
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt \
    -congestion_iterations $route_iterations -verbose -allow_congestion
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> over_h over_v over_total]} {
    utl::error FLW 50 "global route summary not found in the router's output"
}
puts "groute: overflow horizontal $over_h, vertical $over_v, total $over_total"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Clocks stay ideal, since the tree is not built yet.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/5_groute_setup.txt

save_stage 5_groute
write_guides $build_dir/5_groute.guide

if {$over_total > 0} {
    utl::error FLW 51 "global route left $over_total overflow, see 5_groute_congestion.rpt"
}
