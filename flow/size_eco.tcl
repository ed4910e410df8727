# ============================================================================
# size_eco.tcl -- measured upsizing on the last repair's failing paths
# ============================================================================

# The resizer judges a net that it has changed as a wire of no length
# (EST-0027), so on the routed database it reads its own moves better than
# their extraction: run 36's last repair read +0.155 ns and its extraction
# -0.031 ns on the same paths. Here each cell on a path below
# eco_size_slack is tried at every larger drive of its own function while
# the extracted parasitics of its nets still stand, and the size that
# improves the worst setup slack most is kept, where hold stays at or above
# eco_hold_margin and no pin comes over its slew or load limit. Sourced by
# eco.tcl, which calls size_failing_paths ahead of the last repair's
# resizer, inside the router's incremental mode.

proc size_worst_setup {} {
    sta::find_timing
    return [sta::worst_slack -max]
}

proc size_worst_hold {} {
    sta::find_timing
    return [sta::worst_slack -min]
}

proc size_electrical_count {} {
    sta::find_timing
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Sizes of a master's function, from its name (sg13g2_FUNCTION_DRIVE)
proc size_choices {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> base drive]} {
        return {}
    }
    set larger {}
    foreach candidate [get_lib_cells -quiet */${base}_*] {
        set name [get_name $candidate]
        if {[regexp "^${base}_(\\d+)\$" $name -> size] && $size > $drive} {
            lappend larger [list $size $name]
        }
    }
    return [lsort -unique [lmap entry [lsort -integer -index 0 $larger] {lindex $entry 1}]]
}

proc size_failing_paths {} {
    global eco_size_slack eco_size_paths eco_size_rounds eco_hold_margin eco_size_skip
    set start [size_worst_setup]
    set electrical [size_electrical_count]
    set resized {}
    for {set round 1} {$round <= $eco_size_rounds} {incr round} {
        set cells {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_size_paths \
                              -endpoint_path_count 1 -slack_max $eco_size_slack] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[lsearch -exact $cells $name] < 0} {
                    lappend cells $name
                }
            }
        }
        set changed 0
        foreach name $cells {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            set skip 0
            foreach pattern $eco_size_skip {
                if {[string match $pattern $master]} {
                    set skip 1
                }
            }
            set inst [[ord::get_db_block] findInst [db_name $name]]
            if {$skip || $inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set skip 1
                }
            }
            if {$skip} {
                continue
            }
            set best ""
            set best_setup [size_worst_setup]
            foreach candidate [size_choices $master] {
                replace_cell $cell $candidate
                set setup [size_worst_setup]
                set hold [size_worst_hold]
                set count [size_electrical_count]
                replace_cell $cell $master
                if {$setup > $best_setup + 0.0005 && $hold >= $eco_hold_margin && $count <= $electrical} {
                    set best $candidate
                    set best_setup $setup
                }
            }
            if {$best ne ""} {
                replace_cell $cell $best
                lappend resized [list $name $master $best]
                puts [format "eco: size %s %s to %s, worst setup %.4f ns" $name $master $best $best_setup]
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    puts [format "eco: %d cells upsized on the extracted paths, worst setup %.4f to %.4f ns" \
              [llength $resized] $start [size_worst_setup]]
    return $resized
}
