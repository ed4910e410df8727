# ============================================================================
# scan_stitch.tcl -- scan chains by domain, clock and location
# ============================================================================

# Sourced by place.tcl after global placement. Chains never mix the supply
# domains or the two clocks, and each group of chains is cut from one snake
# through its flops, so that lengths differ by one at most.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Clock source of a pin, traced back through buffers, inverters and the
# clock gate to the top-level port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by group
# ----------------------------------------------------------------------------

set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}

array set group_flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [$inst getName]
    set domain [expr {[string match $switched_pattern $name] ? "pbb" : "aon"}]
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 30 "scan flop $name has no clock port behind its CLK pin"
    }
    lappend group_flops($domain,$clock) $inst
}

set total 0
foreach group [array names group_flops] {
    incr total [llength $group_flops($group)]
}
set groups [lsort [array names group_flops]]
if {[llength $groups] > $scan_chain_count} {
    utl::error FLW 31 "[llength $groups] scan groups need more than $scan_chain_count chains"
}

# Chains per group in proportion to its flops, one at least
array set chains_of {}
set assigned 0
foreach group $groups {
    set share [expr {$scan_chain_count * [llength $group_flops($group)] / double($total)}]
    set chains_of($group) [expr {max(1, int($share))}]
    incr assigned $chains_of($group)
}
while {$assigned < $scan_chain_count} {
    set best ""
    set best_length 0
    foreach group $groups {
        set length [expr {[llength $group_flops($group)] / double($chains_of($group))}]
        if {$length > $best_length} {
            set best $group
            set best_length $length
        }
    }
    incr chains_of($best)
    incr assigned
}
while {$assigned > $scan_chain_count} {
    set best ""
    set best_length 1e12
    foreach group $groups {
        if {$chains_of($group) < 2} {
            continue
        }
        set length [expr {[llength $group_flops($group)] / double($chains_of($group) - 1)}]
        if {$length < $best_length} {
            set best $group
            set best_length $length
        }
    }
    incr chains_of($best) -1
    incr assigned -1
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Snake through bands of rows, west to east and back
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {($row % 2) == 0 ? $x : -$x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

set chains {}
foreach group $groups {
    set count $chains_of($group)
    set ordered [snake_order $group_flops($group) [expr {round($scan_band * $dbu)}]]
    set length [llength $ordered]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set size [expr {$length / $count + ($k < $length % $count ? 1 : 0)}]
        set chain [lrange $ordered $start [expr {$start + $size - 1}]]
        incr start $size

        # A synchronizer's first stage may not end a chain: move the last
        # ordinary flop to the end instead.
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i >= 0} {incr i -1} {
            if {![scan_name_matches [[lindex $chain $i] getName] $scan_sync_first]} {
                break
            }
        }
        if {$i < 0} {
            utl::error FLW 32 "chain of $group holds only synchronizer first stages"
        }
        if {$i != $last} {
            set tail [lindex $chain $i]
            set chain [concat [lreplace $chain $i $i] [list $tail]]
        }
        lappend chains [list $group $chain]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The port's old driver is the tie cell of the RTL, which goes away.
proc free_output_port {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            utl::error FLW 33 "[$bterm getName] is driven by [$inst getName], not by a tie cell"
        }
    }
    return $net
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set clamp_net [$block findNet $scan_clamp_enable]
if {$clamp_net eq "NULL"} {
    utl::error FLW 34 "clamp enable net $scan_clamp_enable not found"
}
set clamp_master [[ord::get_db] findMaster [lindex $scan_clamp_cell 0]]
set scan_gate_master [[ord::get_db] findMaster [lindex $scan_out_gate_cell 0]]
set test_mode_net [[$block findBTerm $scan_test_port] getNet]

set report [open $report_dir/scan_chains.txt w]
set order [open $report_dir/scan_chain_order.txt w]
puts $report [format "%-6s %-12s %-8s %7s  %s" chain domain clock flops "first ... last"]
set index 0
foreach entry $chains {
    lassign $entry group chain
    lassign [split $group ,] domain clock
    set in_bterm [$block findBTerm "${scan_in_port}\[$index\]"]
    set out_bterm [$block findBTerm "${scan_out_port}\[$index\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        utl::error FLW 35 "scan port $index not found"
    }
    set previous [$in_bterm getNet]
    set position 0
    foreach inst $chain {
        puts $order "$index [incr position] [$inst getName]"
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set previous [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
    }
    set out_net [free_output_port $out_bterm]
    set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]

    # Switched chains leave u_pbb through a clamp like every other output.
    if {$domain eq "pbb"} {
        set clamp [odb::dbInst_create $block $clamp_master "u_clamp.scan_out_clamp_$index"]
        set clamped [odb::dbNet_create $block "u_clamp.scan_out_clamped_$index"]
        [$clamp findITerm [lindex $scan_clamp_cell 1]] connect $clamp_net
        [$clamp findITerm [lindex $scan_clamp_cell 2]] connect $previous
        [$clamp findITerm [lindex $scan_clamp_cell 3]] connect $clamped
        $clamp setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
        $clamp setPlacementStatus PLACED
        set previous $clamped
    }

    # Outside test mode the port reads 0, as in the RTL, and never shows
    # the last flop of a chain, which may have no reset.
    set gate [odb::dbInst_create $block $scan_gate_master "u_clamp.scan_out_gate_$index"]
    [$gate findITerm [lindex $scan_out_gate_cell 1]] connect $test_mode_net
    [$gate findITerm [lindex $scan_out_gate_cell 2]] connect $previous
    [$gate findITerm [lindex $scan_out_gate_cell 3]] connect $out_net
    $gate setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $gate setPlacementStatus PLACED
    puts $report [format "%-6d %-12s %-8s %7d  %s ... %s" $index $domain $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
close $order
puts [exec cat $report_dir/scan_chains.txt]
