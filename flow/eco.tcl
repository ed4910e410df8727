# ============================================================================
# eco.tcl -- timing and antenna repair on the routed database
# ============================================================================

source $::env(FLOW_COMMON)
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]

# The stage runs twice: on the routed database (8_eco), and for the last
# violations on the database after the diode rounds (8_fix, ECO_SOURCE and
# ECO_STAGE set). The diode rounds can cost setup and leave a driver over
# its fanout limit or a net over its antenna ratio.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
set eco_stage  [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
set eco_rounds [expr {$eco_stage eq "8_eco" ? $eco_antenna_rounds : $fix_antenna_rounds}]

set multi_corner 1
load_stage $eco_source
set ::clock_tree_built 1
read_constraints
read_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_clock_min_layer-$route_clock_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The timer's names back to the database's, which escape the brackets.
# Without it, no instance of a bus register or of the ways' hierarchy is
# found for a timer's pin name, and buffer_long_wires passes them by.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [sta_name $name]]
}

# Each net's pins, their places and their cells' masters, so that only the
# nets that the repair touched lose their wires. A resized cell keeps its
# origin but not its pin shapes.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Legalization as at global route, since holding the unchanged cells left
# hold buffers at the macro edges without a free site (DPL-0017).
proc legalize {original} {
    assign_new_cells $original
    pull_into_domain
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
    if {[catch {detailed_placement -max_displacement $::place_max_displacement} message] == 1} {
        save_stage ${::eco_stage}_failed
        utl::error FLW 90 "detailed placement failed, database in ${::eco_stage}_failed.odb: $message"
    }
}

# A net that the resizer changes on the routed database loses its
# parasitics (EST-0027) and then reads as a wire of no length, so the
# resizer leaves long wires on failing paths as they are.
# Each slow stage on a failing path of the extracted timing whose farthest
# load lies beyond the reach gets a buffer beside its driver first.
proc buffer_long_wires {} {
    global block eco_setup_margin eco_wire_reach eco_wire_stage eco_wire_buffer eco_wire_paths
    set dbu [$block getDbUnitsPerMicron]
    set buffered {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_wire_paths \
                          -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        set points [get_property $path_end points]
        for {set index 1} {$index < [llength $points] - 1} {incr index} {
            set pin [get_property [lindex $points $index] pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set stage [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] \
                             - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
            if {$stage <= $eco_wire_stage} {
                continue
            }
            set pin_name [get_full_name $pin]
            set split [string last / $pin_name]
            set inst [$block findInst [db_name [string range $pin_name 0 [expr {$split - 1}]]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set driver [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
            set net [$driver getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $buffered [$net getName]]} {
                continue
            }
            lassign [$driver getAvgXY] ok driver_x driver_y
            set reach 0.0
            foreach load [$net getITerms] {
                if {$load ne $driver} {
                    lassign [$load getAvgXY] ok x y
                    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
                }
            }
            if {$reach <= $eco_wire_reach} {
                continue
            }
            set name "eco_wire_[dict size $buffered]"
            if {[string match $::switched_pattern [$inst getName]]} {
                set name "u_pbb.$name"
            }
            insert_buffer -buffer_cell $eco_wire_buffer -net [get_nets [$net getName]] \
                -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
                -buffer_name $name -net_name "${name}_net"
            dict set buffered [$net getName] $reach
        }
    }
    puts "eco: [dict size $buffered] wires beyond $eco_wire_reach um in stages over $eco_wire_stage ns on failing paths buffered at their drivers"
}

# Pins over their slew or load limit on the extracted parasitics, by the
# nets that hold them. The resizer judges these nets on its own estimate
# and leaves them over the limit, so each such net gets a buffer beside
# its driver, which then sees one input pin.
proc electrical_violator_nets {} {
    global block
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [utl::teeStringEnd]
    set nets {}
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        set pin_name [lindex $line 0]
        set split [string last / $pin_name]
        if {$split < 0} {
            utl::error FLW 92 "electrical violator line not read: $line"
        }
        set inst [$block findInst [db_name [string range $pin_name 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL"} {
            utl::error FLW 93 "electrical violator $pin_name not found in the database"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc buffer_electrical_violators {nets} {
    global block eco_wire_buffer
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    set skipped {}
    foreach net $nets {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [[[$driver getInst] getMaster] isBlock]} {
            lappend skipped [$net getName]
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        set name "eco_load_$buffered"
        if {[string match $::switched_pattern [[$driver getInst] getName]]} {
            set name "u_pbb.$name"
        }
        insert_buffer -buffer_cell $eco_wire_buffer -net [get_nets [sta_name [$net getName]]] \
            -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
            -buffer_name $name -net_name "${name}_net"
        incr buffered
    }
    puts "eco: $buffered nets over a slew or load limit buffered at their drivers; not buffered (port, macro or clock driven): [llength $skipped] [lrange $skipped 0 9]"
}

# Drivers over the fanout limit, the antenna diodes counted. The
# farthest gates that bring the count down to the limit, and one more, move
# behind a buffer at their centre.
proc split_fanout_violators {} {
    global block eco_fanout_buffer route_diode
    utl::teeStringBegin
    report_check_types -max_fanout -violators
    set text [utl::teeStringEnd]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+(-\d+)\s+\(VIOLATED\)} $line -> pin_name limit fanout slack]} {
            continue
        }
        set cut [string last / $pin_name]
        set inst [$block findInst [db_name [string range $pin_name 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL"} {
            utl::error FLW 99 "fanout violator $pin_name not found in the database"
        }
        set driver [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
        set net [$driver getNet]

        # A held clock net over the limit carries a diode of the antenna
        # rounds, which the sign-off counts as no fanout. Splitting it would
        # move the tree's arrivals, and the resizer stops on a held net
        # (RSZ-3006).
        if {[$net isDoNotTouch]} {
            puts "eco: fanout of held net [$net getName] left as it is ($fanout against $limit)"
            continue
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        set loads {}
        foreach load [$net getITerms] {
            if {$load eq $driver || ![$load isInputSignal]
                || [[[$load getInst] getMaster] getName] eq $route_diode} {
                continue
            }
            lassign [$load getAvgXY] ok x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
        }
        set count [expr {$fanout - $limit + 1}]
        set moved [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$count - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $moved {
            lassign $entry distance load x y
            lappend pins [get_pins [sta_name "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name "eco_fanout_$split"
        if {[string match $::switched_pattern [$inst getName]]} {
            set name "u_pbb.$name"
        }
        insert_buffer -buffer_cell $eco_fanout_buffer -load_pins $pins \
            -location [list [expr {$sum_x / [llength $moved] / $dbu}] [expr {$sum_y / [llength $moved] / $dbu}]] \
            -buffer_name $name -net_name "${name}_net"
        incr split
    }
    puts "eco: $split drivers over the fanout limit split"
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The cross-rail hold margin stays at global route, whose hold repair may
# not cost setup. Here, with setup violations allowed, the margin's hold
# repair puts delay cells on the worst setup paths, enough to make them
# fail.

# The routed stage's SPEF, since extraction here would drop the router's
# patches from the database
read_extracted $build_dir/$eco_source.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]
set electrical_before [electrical_violator_nets]
puts "eco: before, [llength $electrical_before] nets over a slew or load limit"

# Clock pins of macros and macro input registers that miss the floor or
# the least lead on the routed stage's extraction (clock_eco.tcl). The
# last repair leaves the tree as it is.
set clock_moves {}
if {$eco_stage eq "8_eco" && $eco_clock_moves} {
    set clock_moves [clock_moves]
}

# Nets over their antenna ratio on the source database lose their wires
# with the nets that the repair changes, so that the router takes them
# afresh beside their diodes. With its wires kept, such a net can stay over
# its ratio through every diode round.
proc antenna_net_names {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 97 "antenna summary not found in the checker's output"
    }
    set names {}
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    set names [lsort -unique $names]
    if {[llength $names] != $count} {
        utl::error FLW 98 "antenna report names [llength $names] nets, the checker counted $count"
    }
    return $names
}
# On the routed database the diode rounds follow, so only the last repair
# does this.
set antenna_before {}
if {$eco_stage ne "8_eco"} {
    set antenna_before [antenna_net_names $report_dir/${eco_stage}_antenna_before.rpt]
    puts "eco: before, [llength $antenna_before] nets over their antenna ratio"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set repair_needed [expr {$eco_timing_repair && ($setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin
                                               || [llength $electrical_before] > 0 || [llength $antenna_before] > 0
                                               || [llength $clock_moves] > 0)}]
if {!$eco_timing_repair} {
    puts "eco: timing repair is switched off in the settings"
}
if {$repair_needed} {
    set before [net_signatures]
    set original {}
    foreach inst [$block getInsts] {
        lappend original [$inst getName]
    }
    remove_fillers

    # The repair runs inside the router's incremental mode, so that the
    # router knows the nets of the new buffers. Started after the repair,
    # it leaves many of them without wires. The resizer legalizes each new
    # buffer at once, before it has a domain, so the region admits other
    # cells meanwhile (DPL-0036 otherwise), and the domains are sorted out
    # after.
    global_route -start_incremental
    set region [$block findRegion pbb_region]
    $region setRegionType INCLUSIVE
    insert_clock_moves $clock_moves
    hold_clock_nets 1
    if {$eco_stage eq "8_eco"} {
        buffer_electrical_violators $electrical_before
        buffer_long_wires
        repair_electrical -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
        repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations \
            -max_buffer_percent $route_hold_buffer_percent
    } else {
        # The last repair makes no new nets but the fanout splits. A net
        # that the resizer makes reads as a wire of no length (EST-0027),
        # so the full repair can put a weak buffer on a long wire.
        buffer_electrical_violators $electrical_before
        split_fanout_violators
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal
        if {[sta::worst_slack -min] < $eco_hold_margin} {
            repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations \
                -max_buffer_percent $route_hold_buffer_percent
        }
    }
    hold_clock_nets 0
    $region setRegionType EXCLUSIVE
    claim_region_diodes $route_diode
    legalize $original

    set after [net_signatures]
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [$block findNet $name]
        }
    }
    foreach name $antenna_before {
        set net [$block findNet $name]
        if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
        }
    }
    set rerouted 0
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    # Congestion is allowed here and left to the detailed router, whose
    # markers are counted below and judged by the sign-off's DRC. Otherwise
    # the incremental global route can stop the stage with GRT-0232, which
    # does not report where ("Outline and closure runs", section 14.3).
    global_route -end_incremental -allow_congestion
    add_fillers
    connect_supplies
    detailed_route -droute_end_iter $droute_iterations \
        -output_drc $report_dir/${eco_stage}_drc.rpt \
        -verbose 1
    set channel [open $report_dir/${eco_stage}_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "droute: $markers violations left by the router"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 91 "antenna summary not found in the checker's output"
    }
    return $count
}

set antenna_round 0
while {[antenna_nets $report_dir/${eco_stage}_antenna.rpt] > 0 && $antenna_round < $eco_rounds} {
    incr antenna_round
    set original {}
    foreach inst [$block getInsts] {
        lappend original [$inst getName]
    }
    remove_fillers
    set region [$block findRegion pbb_region]
    $region setRegionType INCLUSIVE
    set failed [catch {repair_antennas $route_diode -iterations 1 -ratio_margin $route_antenna_margin} message]
    $region setRegionType EXCLUSIVE

    # A diode that the repair could not legalize is taken out again, and the
    # rounds stop.
    if {$failed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $route_diode && ![$inst isPlaced]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "antenna: repair stopped ($message), $removed unplaced diodes removed"
        set antenna_round $eco_rounds
    }
    claim_region_diodes $route_diode
    legalize $original
    add_fillers
    connect_supplies
    detailed_route -droute_end_iter $droute_iterations \
        -output_drc $report_dir/${eco_stage}_drc.rpt \
        -verbose 1
}
set antenna_left [antenna_nets $report_dir/${eco_stage}_antenna.rpt]
puts "antenna: $antenna_left nets over the ratio after $antenna_round repair rounds"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/${eco_stage}_supplies.txt
check_region $report_dir/${eco_stage}_region.txt
check_placement -verbose

save_stage $eco_stage

extract_parasitics -ext_model_file $extract_rules
write_spef $build_dir/$eco_stage.spef
read_extracted $build_dir/$eco_stage.spef
check_constraints $report_dir/${eco_stage}_check_setup.txt
puts [format "eco: after, worst setup %.3f ns, worst hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${eco_stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${eco_stage}_hold.txt
