# ============================================================================
# groute.tcl -- timing repair with the tree, global route, antennas
# ============================================================================

source $::env(FLOW_COMMON)
source [file join [file dirname [info script]] repair.tcl]

# The stage runs in two sessions, the repairs on the tree and the first
# routes, then the antenna rounds with the last repair. In one session the
# last repair stops on the parasitics that the first repairs leave
# (EST-0104, inconsistent parasitics state).
set part [expr {[info exists ::env(GROUTE_PART)] ? $::env(GROUTE_PART) : "repair"}]
set multi_corner 1
load_stage [expr {$part eq "repair" ? "5_cts" : "6_groute_repaired"}]
set ::clock_tree_built 1
read_constraints
add_cross_rail_hold_margin $route_cross_rail_hold

# Input ports that feed registers of the switched domain cross the rails as
# well: their buffers are always-on cells, and their budget counts from the
# clock pin of the register nearest the mean arrival, which may be an
# always-on one. Hold into a switched register then depends on the domain
# of the clock that the budget takes, and can fail with the always-on
# cells at 1.35 V.
# Those paths get the same minimum delay as the registers' crossings. Of
# the input ports, the scan inputs of the switched chains are the only data
# inputs that reach switched registers directly; rst_n and test_mode, which
# do as well, are a reset and a static mode input without a port budget.
proc add_port_cross_rail_hold_margin {margin} {
    set ports {}
    set pins {}
    foreach port [get_ports scan_in*] {
        set crossing 0
        foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $endpoint is_port]} {
                continue
            }
            if {[string match $::switched_pattern [get_full_name [get_cells -of_objects $endpoint]]]} {
                lappend pins $endpoint
                set crossing 1
            }
        }
        if {$crossing} {
            lappend ports $port
        }
    }
    if {[llength $pins] > 0} {
        set_min_delay $margin -from $ports -to $pins
    }
    puts "cross_rail: [llength $ports] input ports into [llength [lsort -unique $pins]] switched register inputs, repaired for hold with a minimum delay of [format %.2f $margin] ns"
}
add_port_cross_rail_hold_margin $route_cross_rail_hold
read_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
    lappend original [$inst getName]
}

# The tree carries no non-default rules (cts.tcl, -apply_ndr none), and its
# nets are held through every repair of the stage.
hold_clock_nets 1

proc legalize {original} {
    assign_new_cells $original
    pull_into_domain
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
    if {[catch {detailed_placement -max_displacement $::place_max_displacement} message] == 1} {
        save_stage 6_groute_failed
        utl::error FLW 70 "detailed placement failed, database in 6_groute_failed.odb: $message"
    }
}

if {$part eq "repair"} {

    # Repair with the tree

    # Port budgets now count from the tree's mean arrival, so setup and hold
    # are repaired at both corners before routing. Hold repair here may not
    # cost setup: the cross-rail hold margin applies to every hold path into
    # its registers, and with setup violations allowed the repair puts delay
    # cells of a nanosecond or more on the worst setup paths ("Outline and
    # closure runs", section 9.2). The routed repair (eco.tcl) still allows
    # them, so that hold is met at the end.
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    repair_electrical -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $place_repair_tns
    repair_timing -hold -hold_margin $route_hold_margin \
        -max_buffer_percent $route_hold_buffer_percent
    remove_buffer_chains
    legalize $original
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Metal2 and Metal3 keep spare capacity for the detailed router. Clock nets
# stay on Metal4 and Metal5, whose resistance the tree was built with.
set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_clock_min_layer-$route_clock_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc route_and_count {label} {
    utl::teeStringBegin
    global_route -congestion_report_file $::report_dir/6_groute_congestion_$label.rpt \
        -congestion_iterations $::route_iterations -verbose -allow_congestion
    set route_log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> over_h over_v over_total]} {
        utl::error FLW 71 "global route summary not found in the router's output"
    }
    puts "groute: $label, overflow horizontal $over_h, vertical $over_v, total $over_total"
    return $over_total
}

if {$part eq "repair"} {
    pin_access
    route_and_count first

    # Repair on routed parasitics

    # The router's incremental mode legalizes each new buffer at once, and
    # always-on buffers that repair drops inside the switched region then fail
    # (DPL-0036). The repair runs on the routed estimate without it, and the
    # design is routed again once the domains are sorted out.
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    repair_electrical -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $place_repair_tns
    repair_timing -hold -hold_margin $route_hold_margin \
        -max_buffer_percent $route_hold_buffer_percent
    # No remove_buffer_chains here: removing a buffer that the repair inserted
    # after the route destroys a net that the router does not know, and the
    # router then crashes (segmentation fault in GlobalRouter::removeNet).
    legalize $original
    pin_access
    route_and_count repaired
    save_stage 6_groute_repaired
    exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Far-driven macro inputs get their diodes beside the pins first.
set original {}
foreach inst [$block getInsts] {
    lappend original [$inst getName]
}
place_macro_diodes $route_diode $route_macro_diode_reach
legalize $original
pin_access
route_and_count diodes

# Each round checks the global routes and gives every gate at risk a diode
# of the flow's own. A gate is at risk within the margin of the rule, or
# where the rule would break without the diodes that join its net above the
# gate's first layer, since the detailed router picks its own layers and
# can move a net's run beside a diode down a layer.
# Clock nets are left to the routed rounds, so that the tree keeps its
# arrivals.
#
# repair_antennas is not used: its diodes are legalized before they have a
# domain (DPL-0036), a failed round stops the incremental route after it
# (GRT-0183), and its jumpers need not survive the detailed route. Each
# round ends on a full route, which keeps the diodes. The incremental route
# leaves pins without a route (EST-0026), and the repair after it stops
# (EST-0104).
proc antenna_round {label margin} {
    global block original
    # The verbose check prints every pin of the violators to the log as
    # well, so its output is only captured.
    set report $::report_dir/6_groute_antenna_$label.rpt
    utl::redirectStringBegin
    check_antennas -verbose -report_file $report
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> over]} {
        utl::error FLW 73 "antenna summary not found in the checker's output"
    }
    set gates [antenna_gate_ratios $report]
    file delete $report

    set threshold [expr {1.0 - $margin / 100.0}]
    set candidates {}
    dict for {pin figures} $gates {
        lassign $figures net_name worst whole
        if {[info exists ::diode_gates($pin)] || ($worst < $threshold && $whole < 1.0)} {
            continue
        }
        if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend candidates $net_name [list $pin [expr {max($worst, $whole)}]]
    }
    set pins {}
    set channel [open $::report_dir/6_groute_antenna_$label.txt w]
    dict for {net_name list} $candidates {
        foreach pin [pick_diode_gates $net_name $list] {
            dict set pins $pin $net_name
            set ::diode_gates($pin) 1
            lassign [dict get $gates $pin] net worst whole
            puts $channel [format "%-60s %-40s %6.2f %6.2f" $pin $net_name $worst $whole]
        }
    }
    close $channel
    puts "antenna: round $label, $over nets over the ratio on the global routes, [dict size $pins] gates of [dict size $candidates] nets at risk"
    if {[dict size $pins] == 0} {
        return 0
    }

    lappend original {*}[place_gate_diodes $pins $::route_diode groute_diode_$label]
    legalize $original
    pin_access
    set ::over_total [route_and_count antenna_$label]
    return [dict size $pins]
}

for {set round 1} {$round <= $route_antenna_iterations} {incr round} {
    if {[antenna_round $round $route_antenna_margin] == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Repair after the diodes
# ----------------------------------------------------------------------------

# The last repair comes after the diodes, which load their nets and moved
# cells aside, so the stage ends on repaired timing. One more round covers
# the nets that the repair changed; its few diodes get no repair after
# them. Pin access is taken again after each legalization, since the
# estimate reads it and stops on a buffer that the repair removed
# (DRT-0297).
set original {}
foreach inst [$block getInsts] {
    lappend original [$inst getName]
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_electrical -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $place_repair_tns
repair_timing -hold -hold_margin $route_hold_margin \
    -max_buffer_percent $route_hold_buffer_percent
legalize $original
pin_access
set over_total [route_and_count second]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# No repair follows this round, so only gates over the rule get a diode.
# With the margin, its extra diodes cost setup that nothing repairs.
antenna_round repaired $route_antenna_margin_last
hold_clock_nets 0

# ----------------------------------------------------------------------------
# Supplies and checks
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/6_groute_supplies.txt
check_region $report_dir/6_groute_region.txt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

utl::teeStringBegin
check_antennas -report_file $report_dir/6_groute_antenna.rpt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    utl::error FLW 74 "antenna summary not found in the checker's output"
}
puts "antenna: $antenna_nets nets over the ratio on the final global routes"

estimate_parasitics -global_routing
check_constraints $report_dir/6_groute_check_setup.txt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/6_groute_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/6_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_groute_electrical.txt
set channel [open $report_dir/6_groute_electrical.txt r]
puts "electrical: [regexp -all {VIOLATED} [read $channel]] slew, capacitance and fanout violators"
close $channel

save_stage 6_groute
write_guides $build_dir/6_groute.guide

if {$over_total > 0} {
    utl::error FLW 72 "global route left $over_total overflow, see 6_groute_congestion_final.rpt"
}
