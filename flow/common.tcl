# ============================================================================
# common.tcl -- libraries, constraints and supplies for every stage
# ============================================================================

source $::env(FLOW_CONFIG)

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Stages from the clock tree on repair hold, so they load the fast corner
# beside the slow one.
proc read_libraries {} {
    global tech_lef cell_lef macro_lefs cell_lib_slow macro_libs_slow
    global cell_lib_fast macro_libs_fast
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    if {[info exists ::multi_corner] && $::multi_corner} {
        define_corners slow fast
        read_liberty -corner slow $cell_lib_slow
        read_liberty -corner fast $cell_lib_fast
        foreach slow $macro_libs_slow fast $macro_libs_fast {
            read_liberty -corner slow $slow
            read_liberty -corner fast $fast
        }
    } else {
        read_liberty $cell_lib_slow
        foreach lib $macro_libs_slow {
            read_liberty $lib
        }
    }
}

# The platform's wire values put Metal5 at half the capacitance of Metal4.
# Against this design's own extraction, nets over 50 fF come out about a
# third above the global-route estimate, and paths repaired at global
# route fail once routed. Metal5 is therefore estimated at Metal4's value.
# Capacitance is then scaled by corner, as sign-off's timing scales it.
proc read_wire_rc {} {
    global platform_dir rc_cap_scale
    set channel [open $platform_dir/setRC.tcl r]
    set lines [split [read $channel] "\n"]
    close $channel
    set commands {}
    foreach line $lines {
        if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
            set arguments [option_dict $arguments]
            lappend commands [list $command $arguments]
            if {[dict exists $arguments -layer] && [dict get $arguments -layer] eq "Metal4"} {
                set metal4_cap [dict get $arguments -capacitance]
            }
        }
    }
    set multi [expr {[info exists ::multi_corner] && $::multi_corner}]
    foreach {corner scale} $rc_cap_scale {
        if {!$multi && $corner ne "slow"} {
            continue
        }
        foreach item $commands {
            lassign $item command arguments
            if {[dict exists $arguments -layer] && [dict get $arguments -layer] eq "Metal5"} {
                dict set arguments -capacitance $metal4_cap
            }
            if {[dict exists $arguments -capacitance]} {
                dict set arguments -capacitance [expr {[dict get $arguments -capacitance] * $scale}]
            }
            if {$multi} {
                dict set arguments -corner $corner
            }
            $command {*}[flag_list $arguments]
        }
    }
}

# setRC.tcl also gives flags without a value (set_wire_rc -signal). They
# are kept as keys with an empty value.
proc option_dict {words} {
    set options {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set key [lindex $words $i]
        set next [lindex $words [expr {$i + 1}]]
        if {$next ne "" && ![string match -* $next]} {
            dict set options $key $next
            incr i
        } else {
            dict set options $key ""
        }
    }
    return $options
}

proc flag_list {options} {
    set words {}
    dict for {key value} $options {
        lappend words $key
        if {$value ne ""} {
            lappend words $value
        }
    }
    return $words
}

# Extracted parasitics are read once a corner, from a copy whose C_UNIT
# carries the corner's scale.
proc read_extracted {spef} {
    global rc_cap_scale
    set multi [expr {[info exists ::multi_corner] && $::multi_corner}]
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text line unit_value unit]} {
        utl::error FLW 4 "$spef has no *C_UNIT line"
    }
    foreach {corner scale} $rc_cap_scale {
        if {!$multi && $corner ne "slow"} {
            continue
        }
        set copy [file rootname $spef].$corner.spef
        set scaled "*C_UNIT [expr {$unit_value * $scale}] $unit"
        set channel [open $copy w]
        puts -nonewline $channel [string map [list $line $scaled] $text]
        close $channel
        if {$multi} {
            read_spef -corner $corner $copy
        } else {
            read_spef $copy
        }
        puts "parasitics: [file tail $copy] read, capacitance x $scale"
    }
}

proc load_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
}

# An interrupted write leaves no database that make would take as current.
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning of the SDC read fails the stage, so that a constraint that
# matches nothing (STA-0366, STA-0368 and the like) never passes unseen.
proc read_constraints {} {
    foreach file $::env(FLOW_SDC) {
        utl::teeStringBegin
        set failed [catch {read_sdc $file} message]
        set text [utl::teeStringEnd]
        if {$failed} {
            utl::error FLW 1 "SDC $file: $message"
        }
        set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $text]
        if {[llength $warnings] > 0} {
            utl::error FLW 2 "SDC $file gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
        }
    }
}

# repair_design skips nets under case analysis, and scan_en reaches every
# scan flop. Its functional constant is lifted while buffering, or its tree
# keeps the buffers of the first pass however far legalization moves them.
proc repair_electrical {args} {
    set scan_enable [get_ports $::scan_enable_port]
    unset_case_analysis $scan_enable
    repair_design {*}$args
    set_case_analysis 0 $scan_enable
}

# The tree's nets are held during the repairs after the tree. Otherwise the
# global-route repair can buffer a clock trunk and push the switched
# domain's insertion delay out of its window.
proc hold_clock_nets {hold} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch $hold
            incr count
        }
    }
    puts "clock nets: [expr {$hold ? {held} : {released}}], $count nets"
}

# check_setup prints one warning a class. Any of them fails.
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks
    set text [drop_tied_clocks [utl::teeStringEnd]]
    set channel [open $report w]
    puts $channel $text
    close $channel
    if {[string trim $text] ne ""} {
        utl::error FLW 3 "check_setup is not clean, see $report"
    }
    puts "check_setup: clean"
}

# The spare flops' clock pins are tied off, and check_setup lists them as
# unclocked registers although a tie cell holds them. Such pins are taken
# out of that warning, and the warning goes when none is left.
proc drop_tied_clocks {text} {
    set ties [list [lindex $::synth_tie_low 0] [lindex $::synth_tie_high 0]]
    set kept {}
    set unclocked {}
    set listing 0
    foreach line [concat [split $text "\n"] [list ""]] {
        if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
            set listing 1
            continue
        }
        if {$listing && [regexp {^\s+(\S+)/(\S+?)\s*$} $line -> inst_name pin_name]} {
            set tied 0
            set inst [[ord::get_db_block] findInst $inst_name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend unclocked "  $inst_name/$pin_name"
            }
            continue
        }
        if {$listing && [llength $unclocked] > 0} {
            set count [llength $unclocked]
            lappend kept [expr {$count == 1 ? "Warning: There is 1 unclocked register/latch pin." \
                : "Warning: There are $count unclocked register/latch pins."}] {*}$unclocked
        }
        set listing 0
        lappend kept $line
    }
    return [join [lrange $kept 0 end-1] "\n"]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc supply_net {name type} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    if {[$block findBTerm $name] eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType $type
        $bterm setIoType INOUT
    }
    return $net
}

proc expected_supply {inst_name type} {
    global switched_pattern supply_always_on supply_switched supply_ground
    if {$type eq "GROUND"} {
        return $supply_ground
    }
    if {[string match $switched_pattern $inst_name]} {
        return $supply_switched
    }
    return $supply_always_on
}

# add_global_connection -region leaves region cells on the first rule's net
# without a message, so every supply pin is connected here by name instead.
proc connect_supplies {} {
    global supply_always_on supply_switched supply_ground
    set block [ord::get_db_block]
    supply_net $supply_always_on POWER
    supply_net $supply_switched POWER
    supply_net $supply_ground GROUND
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$block findNet [expected_supply $name $type]]
            if {[$iterm getNet] ne $net} {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
            $iterm setSpecial
        }
    }
}

proc check_supplies {report} {
    global supply_always_on supply_switched supply_ground
    set block [ord::get_db_block]
    array set pins [list $supply_always_on 0 $supply_switched 0 $supply_ground 0]
    array set cells [list $supply_always_on 0 $supply_switched 0]
    set faults {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set power_net ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set expected [expected_supply $name $type]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "$name/[$mterm getName] unconnected, expected $expected"
                continue
            }
            set actual [$net getName]
            if {$actual ne $expected} {
                lappend faults "$name/[$mterm getName] on $actual, expected $expected"
                continue
            }
            incr pins($actual)
            if {$type eq "POWER"} {
                set power_net $actual
            }
        }
        if {$power_net ne ""} {
            incr cells($power_net)
        }
    }
    set channel [open $report w]
    puts $channel [format "%-10s %10s %10s" net pins instances]
    foreach net [list $supply_always_on $supply_switched $supply_ground] {
        set count [expr {[info exists cells($net)] ? $cells($net) : "-"}]
        puts $channel [format "%-10s %10d %10s" $net $pins($net) $count]
    }
    puts $channel "faults: [llength $faults]"
    foreach fault $faults {
        puts $channel "  $fault"
    }
    close $channel
    puts [exec cat $report]
    if {[llength $faults] > 0} {
        utl::error FLW 4 "[llength $faults] supply pins unconnected or on the wrong net, see $report"
    }
}

# ----------------------------------------------------------------------------
# Filler and decap cells
# ----------------------------------------------------------------------------

# Decaps and fillers go in one pass (with_decaps 0: fillers only). A decap
# takes its own prefix, and a cell in the switched region joins u_pbb and its
# supply. A cell whose name changes is made again under its final name rather
# than renamed: after a rename, the next detailed_route of the same session
# stops with DRT-0297 (inst not found in db), since the router
# keeps the name that the cell was made with.
proc add_fillers {{with_decaps 1}} {
    global fill_prefix fill_cells decap_prefix decap_cells supply_always_on supply_switched
    set block [ord::get_db_block]
    set masters $fill_cells
    if {$with_decaps} {
        set masters [concat $decap_cells $fill_cells]
    }
    filler_placement -prefix $fill_prefix $masters

    set region_box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
    set group [$block findGroup pbb_group]
    foreach kind {decap filler} {
        foreach supply [list $supply_always_on $supply_switched] {
            set count($kind,$supply) 0
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $fill_prefix* $name]} {
            continue
        }
        set master [$inst getMaster]
        set kind filler
        set final $name
        if {[lsearch -exact $decap_cells [$master getName]] >= 0} {
            set kind decap
            set final $decap_prefix[string range $name [string length $fill_prefix] end]
        }
        set supply $supply_always_on
        lassign [$inst getLocation] x y
        set switched [expr {$x >= [$region_box xMin] && $y >= [$region_box yMin]}]
        if {$switched} {
            set final u_pbb.$final
            set supply $supply_switched
        }
        if {$final ne $name} {
            set orient [$inst getOrient]
            set status [$inst getPlacementStatus]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $master $final]
            if {$inst eq "NULL"} {
                utl::error FLW 130 "fill cell $name could not be made again as $final"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
        }
        if {$switched} {
            $group addInst $inst
        }
        incr count($kind,$supply)
    }
    foreach supply [list $supply_always_on $supply_switched] {
        puts [format "fill: %-8s %6d decap cells, %6d filler cells" $supply \
            $count(decap,$supply) $count(filler,$supply)]
    }
}

# ----------------------------------------------------------------------------
# Switched region
# ----------------------------------------------------------------------------

proc find_insts_by_pattern {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_switched {inst} {
    global switched_pattern joined
    return [expr {[string match $switched_pattern [$inst getName]] || [info exists joined($inst)]}]
}

# The tree builder's dummy loads drive nothing. They follow their driver
# and are left out when a driver's loads are counted.
proc is_dummy_load {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
            return 1
        }
    }
    return 0
}

# Cells that a tool added since the list was taken join u_pbb when a switched
# cell drives them, so the clamps remain the first always-on cells on every
# path out. A cell that drives switched cells only joins when the tool put
# it inside the region. Moving one in from outside leaves always-on drivers on
# wires of several hundred um that no later repair sees. Clamps added by the
# flow are always-on by definition.
proc assign_new_cells {original} {
    global joined
    array unset joined
    set block [ord::get_db_block]
    set group [$block findGroup pbb_group]
    foreach name $original {
        set old($name) 1
    }
    set fresh {}
    foreach inst [$block getInsts] {
        if {![info exists old([$inst getName])]} {
            lappend fresh $inst
        }
    }
    set box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $fresh {
            set name [$inst getName]
            if {[info exists joined($inst)] || [string match $::switched_pattern $name] \
                    || [string match $::clamp_pattern $name]} {
                continue
            }
            set driven_by_switched 0
            set loads 0
            set switched_loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [is_switched [$other getInst]]} {
                            set driven_by_switched 1
                        }
                    }
                } elseif {[$iterm isOutputSignal]} {
                    incr loads [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        if {$other ne $iterm && ![is_dummy_load [$other getInst]]} {
                            incr loads
                            incr switched_loads [is_switched [$other getInst]]
                        }
                    }
                }
            }
            set bbox [$inst getBBox]
            set centre_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set centre_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            set inside [expr {$centre_x >= [$box xMin] && $centre_x < [$box xMax] \
                && $centre_y >= [$box yMin] && $centre_y < [$box yMax]}]
            if {$driven_by_switched || ($inside && $loads > 0 && $switched_loads == $loads)} {
                set joined($inst) 1
                set changed 1
            }
        }
    }
    set moved 0
    foreach inst $fresh {
        if {[info exists joined($inst)]} {
            $inst rename "u_pbb.[$inst getName]"
            $group addInst $inst
            incr moved
        } elseif {[string match $::switched_pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr moved
        }
    }
    array unset joined
    puts "region: [llength $fresh] new cells, $moved of them joined u_pbb"
}

# The region holds exactly the u_pbb cells, and they lie inside its box.
proc check_region {report} {
    global switched_pattern
    set block [ord::get_db_block]
    set region [$block findRegion pbb_region]
    set box [lindex [$region getBoundaries] 0]
    set faults {}
    set inside 0
    set outside 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set member [expr {[$inst getGroup] ne "NULL"}]
        set switched [string match $switched_pattern $name]
        if {$member != $switched} {
            lappend faults "$name: group member $member, switched name $switched"
        }
        set bbox [$inst getBBox]
        set within [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
            && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
        set overlap [expr {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax] \
            && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]}]
        if {$switched} {
            incr inside
            if {!$within} {
                lappend faults "$name: switched cell outside the region"
            }
        } else {
            incr outside
            if {$overlap} {
                lappend faults "$name: always-on cell inside the region"
            }
        }
    }
    set channel [open $report w]
    puts $channel "switched instances:  $inside"
    puts $channel "always-on instances: $outside"
    puts $channel "faults: [llength $faults]"
    foreach fault $faults {
        puts $channel "  $fault"
    }
    close $channel
    puts "region: $inside switched and $outside always-on instances, [llength $faults] faults"
    if {[llength $faults] > 0} {
        utl::error FLW 5 "switched region check failed, see $report"
    }
}

# Global placement and repair leave some cells on the wrong side of the
# region edge, since their group is only known afterwards. Each is moved to
# the nearest point on its own side, so that legalization stays local.
proc pull_into_domain {} {
    global switched_pattern
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
    set site [[lindex [$block getRows] 0] getSite]
    set gap [expr {4 * [$site getHeight]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set bbox [$inst getBBox]
        set width [expr {[$bbox xMax] - [$bbox xMin]}]
        set height [expr {[$bbox yMax] - [$bbox yMin]}]
        lassign [$inst getLocation] x y
        if {[string match $switched_pattern [$inst getName]]} {
            set new_x [expr {min(max($x, [$box xMin] + $gap), [$box xMax] - $width)}]
            set new_y [expr {min(max($y, [$box yMin] + $gap), [$box yMax] - $height)}]
        } elseif {[$bbox xMax] > [$box xMin] && [$bbox yMax] > [$box yMin]} {
            set west_x [expr {[$box xMin] - $gap - $width}]
            set south_y [expr {[$box yMin] - $gap - $height}]
            if {$x - $west_x < $y - $south_y} {
                set new_x $west_x
                set new_y $y
            } else {
                set new_x $x
                set new_y $south_y
            }
        } else {
            continue
        }
        if {$new_x != $x || $new_y != $y} {
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    puts "region: $moved cells moved to their own side of the region edge"
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# Each gate pin of a check_antennas report, with its net and two fractions
# of the rule: the worst cumulative ratio against the required one on any
# metal layer, and the cumulative ratio on the top layer against the
# required one on the pin's first layer. A diode raises the required ratio
# only from the layer on which it joins the gate, so the second fraction
# leaves out diodes that join the net above the gate's first layer.
proc antenna_gate_ratios {report} {
    set gates {}
    set pin ""
    set ratio ""
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        switch -glob -- $line {
            "Net:*" {
                regexp {^Net:\s+(\S+)} $line -> net
                set pin ""
            }
            "Pin:*" {
                regexp {^Pin:\s+(\S+)} $line -> pin
                set worst 0.0
                set first ""
            }
            "Cumulative area ratio:*" {
                set ratio [lindex $line 3]
            }
            "Required ratio:*(Cumulative area)*" {
                set required [lindex $line 2]
                if {$pin ne "" && $ratio ne "" && $required > 0} {
                    set worst [expr {max($worst, $ratio / $required)}]
                    if {$first eq ""} {
                        set first $required
                    }
                    dict set gates $pin [list $net $worst [expr {$ratio / $first}]]
                }
                set ratio ""
            }
            "Required ratio:*" {
                set ratio ""
            }
        }
    }
    close $channel
    return $gates
}

# A macro's location is its lower left corner, so a diode placed there for
# one of its input pins ends up hundreds of um from that pin, joined to the
# net above the layer that breaks the rule. Its diode goes outside the halo on
# the pin's edge, at the pin, for the router to join at the pin's level.
proc macro_pin_diode_location {macro iterm master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [expr {round($::fp_macro_halo * $dbu)}]
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set edges [list \
        [list [expr {$pin_y - [$box yMin]}] bottom] \
        [list [expr {[$box yMax] - $pin_y}] top] \
        [list [expr {$pin_x - [$box xMin]}] left] \
        [list [expr {[$box xMax] - $pin_x}] right]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    switch $edge {
        bottom { return [list $pin_x [expr {[$box yMin] - $halo - $row_height}]] }
        top    { return [list $pin_x [expr {[$box yMax] + $halo}]] }
        left   { return [list [expr {[$box xMin] - $halo - [$master getWidth]}] $pin_y] }
        right  { return [list [expr {[$box xMax] + $halo}] $pin_y] }
    }
}

# One diode beside each gate pin of the dictionary (pin to net), named into
# the gate's domain when it is made and placed on the gate for the
# legalizer to move aside, so that no name changes once the router has read
# the design. Names are the prefix and a count; a name that is taken stops
# the stage (odb::dbInst_create gives NULL).
proc place_gate_diodes {pins master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set group [$block findGroup pbb_group]
    set names {}
    dict for {pin net_name} $pins {
        set slash [string last / $pin]
        set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$gate eq "NULL" || $net eq "NULL"} {
            utl::error FLW 95 "antenna report names $pin on $net_name, which the database lacks"
        }
        set switched [string match $::switched_pattern [$gate getName]]
        set name [expr {$switched ? "u_pbb." : ""}]${prefix}_[llength $names]
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            utl::error FLW 97 "antenna diode $name could not be made (name taken)"
        }
        [$diode findITerm A] connect $net
        if {[[$gate getMaster] isBlock]} {
            set iterm [$gate findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                utl::error FLW 128 "antenna report names $pin, whose macro has no such pin"
            }
            $diode setLocation {*}[macro_pin_diode_location $gate $iterm $master]
        } else {
            $diode setLocation {*}[$gate getLocation]
        }
        $diode setPlacementStatus PLACED
        if {$switched} {
            $group addInst $diode
        }
        lappend names $name
    }
    return $names
}

# Gates of one net (pin and fraction of the rule), in order of fraction.
# Those over the rule always get a diode. The others get one while the
# driver stays within the fanout limit, since each diode is a load of
# fanout 1 (default_fanout_load) and no repair follows the last diodes.
proc pick_diode_gates {net_name candidates} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set room [expr {$::route_max_fanout - $loads}]
    set picked {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate pin fraction
        if {$fraction >= 1.0} {
            lappend picked $pin
            incr room -1
        } elseif {$room > 0} {
            lappend picked $pin
            incr room -1
        }
    }
    return $picked
}
