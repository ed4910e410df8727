# ============================================================================
# final.tcl -- final database, netlist, parasitics and reports
# ============================================================================

source $::env(FLOW_COMMON)

set multi_corner 1
load_stage 8_fix_antenna
set ::clock_tree_built 1
read_constraints
read_wire_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/9_final_supplies.txt
check_region $report_dir/9_final_region.txt
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 9_final
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $build_dir/9_final.spef

# The timer uses extracted parasitics only once they are read back. Without
# this, the reports below were made with no wire load at all.
read_extracted $build_dir/9_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_constraints $report_dir/9_final_check_setup.txt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/9_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/9_final_hold.txt
report_clock_skew > $report_dir/9_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/9_final_electrical.txt
set channel [open $report_dir/9_final_electrical.txt r]
puts "electrical: [regexp -all {VIOLATED} [read $channel]] slew, capacitance and fanout violators"
close $channel
