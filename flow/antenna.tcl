# ============================================================================
# antenna.tcl -- diode rounds on the routed database
# ============================================================================

source $::env(FLOW_COMMON)

# One round a session, since a second detailed route in one session looked
# up the fillers that the first round had removed and made again (DRT-0297).
# The rounds run after the routed repair (8_eco into 8_antenna) and again
# after the last repair (8_fix into 8_fix_antenna, ANTENNA_SOURCE and
# ANTENNA_STAGE set), whose rerouted nets can break the rule again.
set round $::env(ANTENNA_ROUND)
set antenna_source [expr {[info exists ::env(ANTENNA_SOURCE)] ? $::env(ANTENNA_SOURCE) : "8_eco"}]
set antenna_stage  [expr {[info exists ::env(ANTENNA_STAGE)] ? $::env(ANTENNA_STAGE) : "8_antenna"}]
load_stage [expr {$round == 1 ? $antenna_source : $antenna_stage}]

set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_clock_min_layer-$route_clock_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 93 "antenna summary not found in the checker's output"
    }
    return $count
}

proc antenna_report_nets {report} {
    set channel [open $report r]
    set nets [regexp -all -inline -line {^Net:\s+(\S+)} [read $channel]]
    close $channel
    return [lmap {line net} $nets {set net}]
}

proc report_iterm {pin} {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc diode_beside {net iterm} {
    set reach [expr {round($::antenna_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $::route_diode} {
            continue
        }
        set box [[$other getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set report $report_dir/${antenna_stage}_round_$round.rpt
set left [antenna_nets $report]
puts "antenna: $left nets over the ratio before round $round"
if {$left > 0} {
    remove_fillers
    global_route -start_incremental

    # repair_antennas on the routed database crashed in its diode placement
    # (signal 11 in RepairAntennas::setDiodeLoc), and its diodes, renamed
    # into u_pbb afterwards, stopped the router (DRT-0297), so the round
    # places its own.
    #
    # A net keeps its wires, and its gates within the margin get a diode
    # each, unless a gate over the ratio already has a diode beside it or
    # the net was over the ratio in the round before. The router joins a
    # diode to the nearest part of the route, so such a net means that the
    # join missed the gate's piece (run 26: net21836 at 279.92 on Metal2
    # through five rounds, with eight diodes beside the gate). That net loses
    # its wires and is routed whole, where any gate may end on a long piece,
    # so every gate gets a diode in the same round (run 27: net22636 moved
    # its violation over its fanout buffers, one diode a round).
    set gates [antenna_gate_ratios $report]
    set before {}
    if {$round > 1} {
        set before [antenna_report_nets $report_dir/${antenna_stage}_round_[expr {$round - 1}].rpt]
    }
    set threshold [expr {1.0 - $route_antenna_margin / 100.0}]
    set reported {}
    dict for {pin figures} $gates {
        lassign $figures net_name worst whole
        dict lappend reported $net_name [list $pin $worst]
    }
    set pins {}
    set stripped 0
    dict for {net_name list} $reported {
        set net [$block findNet $net_name]
        set whole [expr {[lsearch -exact $before $net_name] >= 0}]
        foreach item $list {
            lassign $item pin worst
            set iterm [report_iterm $pin]
            if {$worst >= 1.0 && $iterm ne "NULL" && [diode_beside $net $iterm]} {
                set whole 1
            }
        }
        set candidates {}
        if {$whole} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $route_diode} {
                    continue
                }
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set worst 0.0
                if {[dict exists $gates $pin]} {
                    set worst [lindex [dict get $gates $pin] 1]
                }
                lappend candidates [list $pin [expr {max($worst, $threshold)}]]
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set first [lindex [$net getITerms] 0]
            $first disconnect
            $first connect $net
            incr stripped
        } else {
            foreach item $list {
                if {[lindex $item 1] >= $threshold} {
                    lappend candidates $item
                }
            }
        }
        set free {}
        foreach item $candidates {
            set iterm [report_iterm [lindex $item 0]]
            if {$iterm ne "NULL" && ![diode_beside $net $iterm]} {
                lappend free $item
            }
        }
        foreach pin [pick_diode_gates $net_name $free] {
            dict set pins $pin $net_name
        }
    }

    # The rounds after the last repair name their diodes apart, since the
    # first rounds' names are taken (odb::dbInst_create gave NULL).
    set stage_prefix [expr {$antenna_stage eq "8_antenna" ? "" : "fix_"}]
    set names [place_gate_diodes $pins $route_diode ${stage_prefix}antenna_diode_$round]
    puts "antenna: round $round, [llength $names] diodes beside gates of [dict size $reported] nets, wires of $stripped nets removed"

    set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
    if {[catch {detailed_placement -max_displacement $place_max_displacement} message] == 1} {
        save_stage ${antenna_stage}_failed
        utl::error FLW 96 "detailed placement failed, database in ${antenna_stage}_failed.odb: $message"
    }
    global_route -end_incremental
    add_fillers
    connect_supplies
    detailed_route -droute_end_iter $droute_iterations \
        -output_drc $report_dir/${antenna_stage}_drc.rpt \
        -verbose 1

    set channel [open $report_dir/${antenna_stage}_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "droute: $markers violations left by the router"
    set left [antenna_nets $report_dir/${antenna_stage}.rpt]
}
puts "antenna: $left nets over the ratio after round $round"

# The Makefile runs another round while this file holds 1
set channel [open $build_dir/${antenna_stage}.next w]
puts $channel [expr {$left > 0 && $round < $antenna_rounds}]
close $channel

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/${antenna_stage}_supplies.txt
check_region $report_dir/${antenna_stage}_region.txt
check_placement -verbose

save_stage $antenna_stage
