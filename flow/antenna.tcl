# ============================================================================
# antenna.tcl -- diode rounds on the routed database
# ============================================================================

source $::env(FLOW_COMMON)

# One round a session, since a second detailed route in one session looks
# up the fillers that the first round removed and made again (DRT-0297).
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

# First layer over the rule, by pin
proc antenna_violated_layers {report} {
    set layers {}
    set pin ""
    set layer ""
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^Layer:\s+(\S+)} $line -> layer]} {
            continue
        }
        if {[string match "Required ratio:*(Cumulative area) (VIOLATED)*" $line]
                && $pin ne "" && ![dict exists $layers $pin]} {
            dict set layers $pin $layer
        }
    }
    close $channel
    return $layers
}

# The router joins a diode to the nearest part of the route, which for a
# gate pin is often a via stack up to the next layer. The checker then
# credits the diode only from that layer up, and the long piece below it
# stays over the rule however many diodes sit beside the gate. This finds
# the piece itself: the shapes on the violated layer and below that reach
# the gate's pin, and the middle of its longest segment on the violated
# layer, where a diode has that segment as its nearest shape.
proc gate_piece_spot {net iterm layer_name} {
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set wire [$net getWire]
    if {$layer eq "NULL" || $wire eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        return ""
    }
    set top [$layer getNumber]

    # Shapes as {lowest highest xmin ymin xmax ymax}, by layer number
    set shapes {}
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set low [[$via getBottomLayer] getNumber]
                set high [[$via getTopLayer] getNumber]
            } else {
                set low [[$shape getTechLayer] getNumber]
                set high $low
            }
            if {$high <= $top} {
                lappend shapes [list $low $high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # Grow the piece from the pin's Metal1 box
    set pin_box [$iterm getBBox]
    set metal1 [[$tech findRoutingLayer 1] getNumber]
    set piece [list [list $metal1 $metal1 [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
    set rest $shapes
    for {set index 0} {$index < [llength $piece]} {incr index} {
        lassign [lindex $piece $index] low high x0 y0 x1 y1
        set left {}
        foreach shape $rest {
            lassign $shape other_low other_high u0 v0 u1 v1
            if {$other_low <= $high && $low <= $other_high && $u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
                lappend piece $shape
            } else {
                lappend left $shape
            }
        }
        set rest $left
    }

    set best ""
    set best_length -1
    foreach shape [lrange $piece 1 end] {
        lassign $shape low high x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$low == $top && $high == $top && $length > $best_length} {
            set best_length $length
            set best [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return $best
}

# One diode centred on each spot (pin to net and spot), named into the
# gate's domain like the diodes beside gates
proc place_piece_diodes {spots master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set group [$block findGroup pbb_group]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set names {}
    dict for {pin figures} $spots {
        lassign $figures net_name x y
        set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set switched [string match $::switched_pattern [$gate getName]]
        set name [expr {$switched ? "u_pbb." : ""}]${prefix}_[llength $names]
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            utl::error FLW 97 "antenna diode $name could not be made (name taken)"
        }
        [$diode findITerm A] connect [$block findNet $net_name]
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $row_height / 2}]
        $diode setPlacementStatus PLACED
        if {$switched} {
            $group addInst $diode
        }
        lappend names $name
    }
    return $names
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
    # each. A gate over the ratio that already has a diode beside it means
    # that the join missed the gate's piece, which then stays over the ratio
    # however many diodes follow. Its diode goes on the middle of that
    # piece's longest segment, and the net keeps its wires for the router
    # to join it there. A net over the ratio in the round before with no
    # such piece found (a macro pin) loses its wires and is routed whole,
    # where any gate may end on a long piece, so every gate gets a diode in
    # the same round rather than one a round.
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
    set layers [antenna_violated_layers $report]
    set pins {}
    set spots {}
    set stripped 0
    dict for {net_name list} $reported {
        set net [$block findNet $net_name]
        set whole [expr {[lsearch -exact $before $net_name] >= 0}]
        set pieces 0
        foreach item $list {
            lassign $item pin worst
            set iterm [report_iterm $pin]
            if {$worst >= 1.0 && $iterm ne "NULL" && [diode_beside $net $iterm]} {
                set spot ""
                if {[dict exists $layers $pin]} {
                    set spot [gate_piece_spot $net $iterm [dict get $layers $pin]]
                }
                if {$spot eq ""} {
                    set whole 1
                } else {
                    dict set spots $pin [list $net_name {*}$spot]
                    incr pieces
                }
            }
        }

        # A net with a diode on the piece keeps its wires for the diode to join
        if {$pieces > 0} {
            set whole 0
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
    set piece_names [place_piece_diodes $spots $route_diode ${stage_prefix}antenna_piece_$round]
    puts "antenna: round $round, [llength $names] diodes beside gates and [llength $piece_names] on the pieces over the rule of [dict size $reported] nets, wires of $stripped nets removed"

    set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
    if {[catch {detailed_placement -max_displacement $place_max_displacement} message] == 1} {
        save_stage ${antenna_stage}_failed
        utl::error FLW 96 "detailed placement failed, database in ${antenna_stage}_failed.odb: $message"
    }
    # Congestion left to the detailed router, as in eco.tcl, since the
    # same call can otherwise stop on GRT-0232.
    global_route -end_incremental -allow_congestion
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
