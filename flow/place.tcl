# ============================================================================
# place.tcl -- pins, placement, scan stitching and legalization
# ============================================================================

source $::env(FLOW_COMMON)
source [file join [file dirname [info script]] repair.tcl]

load_stage 3_pdn
read_constraints
read_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
    lappend original [$inst getName]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports are resolved by pattern and must all land on one side.
proc side_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            utl::error FLW 40 "pin pattern $pattern matches no port"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

set west_pins [side_ports $fp_pins_west]
set south_pins [side_ports $fp_pins_south]
foreach name $west_pins {
    if {[lsearch -exact $south_pins $name] >= 0} {
        utl::error FLW 41 "port $name matches both the west and the south side"
    }
}
set all_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
set sided [lsort [concat $west_pins $south_pins]]
set supply_ports [list $supply_always_on $supply_switched $supply_ground]
foreach name $all_pins {
    if {[lsearch -exact $sided $name] < 0 && [lsearch -exact $supply_ports $name] < 0} {
        utl::error FLW 42 "port $name has no side"
    }
}

# The west edge above the flood macro and the south edge east of it
set flood [lindex [find_insts_by_pattern [lindex $fp_flood_macro 1]] 0]
set flood_box [$flood getBBox]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2 * $fp_macro_halo * $dbu)}]
set west_from [expr {([$flood_box yMax] + $clearance) / double($dbu)}]
set south_from [expr {([$flood_box xMax] + $clearance) / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set_io_pin_constraint -pin_names $west_pins -region left:$west_from-$die_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_from-$die_x1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement rebuffers nets and may rename them, so the clamp
# enable that scan stitching looks for is held until then.
set clamp_enable [get_nets $scan_clamp_enable]
set_dont_touch $clamp_enable

set pad [list -pad_left $place_pad_global -pad_right $place_pad_global]
global_placement -skip_io -density $place_density {*}$pad
place_pins -hor_layers $fp_pin_layer_h -ver_layers $fp_pin_layer_v -min_distance 2
# Buffers that timing-driven placement would keep know nothing of the region
# and land on either side of it, so only its net weights are kept here and
# repair_design buffers after the chains exist.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density {*}$pad

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

unset_dont_touch $clamp_enable
source $::env(FLOW_SCAN)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every digital port meets a buffer of its own first: sign-off's electrical
# check (port_buffers) found 181 ports that met logic directly in runs 19b
# and 21 (158 in run 20), among them the clamped scan outputs. buffer_ports
# passes inputs under case analysis by, so scan_en's is lifted meanwhile.
# The buffers join a domain as the repair's do (assign_new_cells): one that
# drives switched cells only, inside the region, becomes part of u_pbb.
set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Buffering and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns

# Buffers added here join no supply domain by themselves. One that a switched
# cell drives, or that drives switched cells only, becomes part of u_pbb.
proc legalize {original} {
    assign_new_cells $original
    pull_into_domain
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
    if {[catch {detailed_placement -max_displacement $::place_max_displacement} message] == 1} {
        save_stage 4_place_failed
        utl::error FLW 43 "detailed placement failed, database in 4_place_failed.odb: $message"
    }
}
legalize $original

# The first pass leaves fanout buffers that drive macro pins beyond their
# 0.6 ns slew limit, and legalization moves cells across the region edge.
# A second pass on legal positions repairs both.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns
if {[remove_buffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
        -sequence unbuffer,sizeup,swap,clone
}
legalize $original
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies $report_dir/4_place_supplies.txt
check_region $report_dir/4_place_region.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $report_dir/4_place_check_setup.txt

report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/4_place_electrical.txt
set channel [open $report_dir/4_place_electrical.txt r]
puts "electrical: [regexp -all {VIOLATED} [read $channel]] slew, capacitance and fanout violators"
close $channel

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
