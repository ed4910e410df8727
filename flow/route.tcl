# ============================================================================
# route.tcl -- filler cells, detailed route, decap cells
# ============================================================================

source $::env(FLOW_COMMON)

set multi_corner 1
load_stage 6_groute
set ::clock_tree_built 1
read_constraints
read_wire_rc

# ----------------------------------------------------------------------------
# Filler cells and the first route
# ----------------------------------------------------------------------------

# The first route sees filler cells only. With a decap in every gap, the
# router's iterations take several times as long ("Outline and closure
# runs", section 13.8).
# No check_placement here: after it, the next fill pass of the session
# places no cell ("Placed 0 filler instances"), since the placer keeps the
# sites of the removed fillers as taken.
add_fillers 0
connect_supplies

read_guides $build_dir/6_groute.guide
set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_clock_min_layer-$route_clock_max_layer
detailed_route -output_drc $report_dir/7_route_fill_drc.rpt \
    -droute_end_iter $droute_iterations \
    -save_guide_updates \
    -verbose 1

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

# The decaps and fillers then take the gaps, and the router keeps its routes
# and mends any marker that the decaps make.
remove_fillers
add_fillers
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] >= 0} {
        incr decaps
    }
}
if {$decaps == 0} {
    utl::error FLW 131 "the fill pass after the first route placed no decap cell"
}
connect_supplies
check_supplies $report_dir/7_route_supplies.txt
check_region $report_dir/7_route_region.txt
check_placement -verbose
detailed_route -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter $droute_iterations \
    -verbose 1

set channel [open $report_dir/7_route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "droute: $markers violations left by the router"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

utl::teeStringBegin
check_antennas -report_file $report_dir/7_route_antenna.rpt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    utl::error FLW 80 "antenna summary not found in the checker's output"
}
puts "antenna: $antenna_nets nets over the ratio"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
# The SPEF serves the routed repair as well.
save_stage 7_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $build_dir/7_route.spef
read_extracted $build_dir/7_route.spef
check_constraints $report_dir/7_route_check_setup.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/7_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/7_route_hold.txt
