# ============================================================================
# repair.tcl -- domain handling and clean-up around repairs
# ============================================================================

# Antenna diodes protect the gate beside them and need no supply of their
# own, so a diode that the repair put inside the region joins u_pbb.
proc claim_region_diodes {master_name} {
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
    set group [$block findGroup pbb_group]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match $::switched_pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            # Each repair call numbers its diodes from the start again
            set name "u_pbb.[$inst getName]"
            set suffix 0
            while {[$block findInst $name] ne "NULL"} {
                set name "u_pbb.[$inst getName]_[incr suffix]"
            }
            $inst rename $name
            $group addInst $inst
            incr claimed
        }
    }
    puts "region: $claimed antenna diodes joined u_pbb"
}

# A macro input whose driver lies farther than the reach gets a diode beside
# its pin before routing. The repair's own diodes for these pins would sit in
# the macro halo, where its legalization failed (DPL-0036). Each diode is
# named into the macro's domain at once, so no name changes once the router
# has read the design.
proc place_macro_diodes {master_name reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set halo [expr {round($::fp_macro_halo * $dbu)}]
    set core [$block getCoreArea]
    set count 0
    set switched_count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set switched [string match $::switched_pattern [$macro getName]]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] \
                    || [lsearch -exact $::cts_macro_clock_pins [[$iterm getMTerm] getName]] >= 0} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] ok pin_x pin_y
            lassign [$driver getAvgXY] ok driver_x driver_y
            if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < $reach * $dbu} {
                continue
            }
            if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
                set y [expr {[$box yMin] - $halo - $row_height}]
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
                set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
            }
            set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_width) * $site_width}]
            set name [expr {$switched ? "u_pbb.macro_diode_$count" : "macro_diode_$count"}]
            set diode [odb::dbInst_create $block $master $name]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr count
            incr switched_count $switched
        }
    }
    puts "antenna: $count diodes beside macro inputs driven from over $reach um, $switched_count of them in u_pbb"
}

# Paths between the domains are also timed with one rail at its upper limit
# while the other stays at the slow corner's 1.08 V. With the launching
# domain fast, its clock arrives early and its data is fast, so hold into
# the other domain loses that difference. Paths from one domain's registers
# to the other's get a minimum delay of that difference during repair, which
# the hold check adds to the capture clock, so that hold is repaired to the
# result of the pairings. A clock uncertainty on the endpoints' clock pins
# would change no slack with propagated clocks. The exception is flow-only,
# and the sign-off constraints do not carry it.
proc add_cross_rail_hold_margin {margin} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach {from_switched label} {0 "switched registers fed from always-on ones" \
                                   1 "always-on registers fed from switched ones"} {
        lassign [cross_rail_endpoints $registers $from_switched] endpoints macro_pins
        set launch {}
        foreach name [dict keys $registers] {
            if {[string match $::switched_pattern $name] == $from_switched} {
                lappend launch $name
            }
        }
        set pins {}
        foreach name $endpoints {
            lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction==input"]
        }
        # Only macro inputs with a timing check (an arc of no sense from the
        # clock) are endpoints; A_BIST_EN has none (STA-1551 otherwise).
        set checked 0
        foreach name $macro_pins {
            set pin [get_pins $name]
            foreach edge [get_timing_edges -to $pin] {
                if {[get_property $edge sense] eq "unknown"} {
                    lappend pins $pin
                    incr checked
                    break
                }
            }
        }
        if {[llength $pins] > 0} {
            set_min_delay $margin -from [get_cells $launch] -to $pins
        }
        puts "cross_rail: [llength $endpoints] $label and $checked macro inputs, repaired for hold with a minimum delay of [format %.2f $margin] ns"
    }
}

# The database escapes the brackets of bus registers (key_din_q\[3\]_reg),
# the timer does not. Compared by the database's names, no bus register is
# taken for a register, and the crossings into and out of them go without
# the margin.
proc sta_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# The reset stages' (ple_reset_stage) logic is the test-mode bypass from
# their reset input to their output, which no functional mode uses, so the
# trace does not pass it. Through it, the trace takes in thousands of
# switched registers that it reaches by no other way, and a recovery path
# from u_power_seq.pbb_reset_n_q through that bypass then fails at global
# route.
set ::reset_stage_pattern {u_pbb.u_rst_*}

proc cross_rail_endpoints {registers from_switched} {
    set block [ord::get_db_block]
    set frontier {}
    foreach inst [$block getInsts] {
        set name [sta_name [$inst getName]]
        if {[dict exists $registers $name] && [string match $::switched_pattern $name] == $from_switched} {
            lappend frontier $inst
        }
    }
    set visited {}
    set endpoints {}
    set macro_pins {}
    set bypasses {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set sink [$load getInst]
                    set sink_name [sta_name [$sink getName]]
                    if {![$load isInputSignal]} {
                        continue
                    }
                    # A macro's inputs are endpoints in the macro's domain,
                    # or hold from u_bist_ctrl into the result macros' BIST
                    # inputs goes without the margin.
                    if {[[$sink getMaster] isBlock]} {
                        if {[string match $::switched_pattern $sink_name] != $from_switched} {
                            dict set macro_pins "$sink_name/[[$load getMTerm] getName]" 1
                        }
                        continue
                    }
                    if {[dict exists $visited $sink_name]} {
                        continue
                    }
                    dict set visited $sink_name 1
                    if {[dict exists $registers $sink_name]} {
                        if {[string match $::switched_pattern $sink_name] != $from_switched} {
                            lappend endpoints $sink_name
                        }
                    } elseif {[string match $::reset_stage_pattern $sink_name]} {
                        dict set bypasses $sink_name 1
                    } else {
                        lappend next $sink
                    }
                }
            }
        }
        set frontier $next
    }
    puts "cross_rail: [dict size $bypasses] cells of the reset stages' bypass not passed"
    return [list $endpoints [dict keys $macro_pins]]
}

# A diode that the repair could not legalize can end up on the other side of
# the region edge after the full legalization. It is taken out, so that the
# next round places a new one, and counted.
proc drop_stray_diodes {master_name} {
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
    set dropped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set bbox [$inst getBBox]
        set within [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
            && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
        set overlap [expr {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax] \
            && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]}]
        set switched [string match $::switched_pattern [$inst getName]]
        if {($switched && !$within) || (!$switched && $overlap)} {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "antenna: $dropped diodes across the region edge taken out"
}

# repair_timing can string buffers in series on a side path, each driving
# the next, dozens in a row within a few um that add nanoseconds to a path.
# Chained repair buffers are taken out, and the caller repairs the paths
# again without buffering.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![repair_buffer $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm} {
                    lappend loads [$load getInst]
                }
            }
            if {[llength $loads] == 1 && [repair_buffer [lindex $loads 0]]} {
                lappend chained [$inst getName] [[lindex $loads 0] getName]
            }
        }
    }
    set chained [lsort -unique $chained]
    puts "repair: [llength $chained] chained repair buffers removed"

    # remove_buffers without names strips every buffer, the clock tree too
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

proc repair_buffer {inst} {
    return [expr {[string match *rebuffer* [$inst getName]] \
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
