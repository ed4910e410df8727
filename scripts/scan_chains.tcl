# ============================================================================
# scan_chains.tcl -- scan chains traced from the layout database
# ============================================================================

# SIM_DB=DATABASE SIM_CHAINS=FILE openroad -exit scripts/scan_chains.tcl
#
# Writes one line per chain for the scan shift bench:
#   index length parity switched clamp_value clock
# parity is 1 when the chain inverts, clock is 0 for clk and 1 for pclk.

source $::env(FLOW_CONFIG)

foreach name {SIM_DB SIM_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL scan chains: $name is not set"
        exit 1
    }
}
if {![file exists $::env(SIM_DB)]} {
    puts "FAIL scan chains: database $::env(SIM_DB) not found"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SIM_DB)

set block [ord::get_db_block]
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL scan chains: $text"
}

proc power_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# Clock port behind a pin, through buffers, inverters and the clock gate
proc clock_port {iterm} {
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
        set next ""
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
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
# Flops of the design
# ----------------------------------------------------------------------------

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || ([$master findMTerm Q] eq "NULL" && [$master findMTerm Q_N] eq "NULL")} {
        continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } else {
        lappend plain_flops $inst
    }
}
if {[llength $scan_flops] == 0} {
    fail "no scan flop in the database"
}

# Spare flops stay outside the chains until an ECO takes one into use.
set spare_flops 0
foreach inst $plain_flops {
    set name [string map {\\ {}} [$inst getName]]
    if {[lsearch -exact [lmap pattern $spare_pattern {string match $pattern $name}] 1] >= 0} {
        incr spare_flops
    } elseif {[lsearch -exact $scan_exclude $name] < 0} {
        fail "flop $name is neither a scan flop, nor excluded from the chains, nor a spare"
    }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Scan inputs and the scan output reached from a net. Only buffers, inverters
# and the clamp pass the chain on, and every other load is functional.
set clamp_master [lindex $scan_clamp_cell 0]
set clamp_data   [lindex $scan_clamp_cell 2]

set gate_master [lindex $scan_out_gate_cell 0]
set gate_data   [lindex $scan_out_gate_cell 2]

proc successors {net parity clamp_value out_name} {
    global clamp_master clamp_data gate_master gate_data
    set found {}
    set queue [list [list $net $parity $clamp_value]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity clamp_value
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} {
                lappend found [list port $parity $clamp_value]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output [$inst getFirstOutput]
            if {$pin eq "SCD"} {
                lappend found [list $inst $parity $clamp_value]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [$output getNet] $parity $clamp_value]
            } elseif {[regexp {^sg13g2_inv} $master]} {
                set flipped [expr {$clamp_value eq "-" ? "-" : !$clamp_value}]
                lappend queue [list [$output getNet] [expr {!$parity}] $flipped]
            } elseif {$master eq $clamp_master && $pin eq $clamp_data} {
                # The clamp gives data AND NOT clamp, so 0 while it is on
                lappend queue [list [$output getNet] $parity 0]
            } elseif {$master eq $gate_master && $pin eq $gate_data} {
                # The output gate passes the chain while test_mode is 1
                lappend queue [list [$output getNet] $parity $clamp_value]
            }
        }
    }
    return $found
}

set chain_lines {}
array set chain_of {}
puts [format "%-6s %7s  %-7s  %-5s  %-6s  %-5s  %s" chain flops domain clock parity clamp "last flop"]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_bterm [$block findBTerm "${scan_in_port}\[$index\]"]
    set out_name "${scan_out_port}\[$index\]"
    if {$in_bterm eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
        fail "scan ports of chain $index not found"
        continue
    }
    set net [$in_bterm getNet]
    set parity 0
    set clamp_value -
    set flops {}
    set ended 0
    while {[llength $flops] <= [llength $scan_flops]} {
        set next [successors $net $parity - $out_name]
        if {[llength $next] != 1} {
            set names [lmap entry $next {expr {[lindex $entry 0] eq "port" ? $out_name : [[lindex $entry 0] getName]}}]
            fail "chain $index after [llength $flops] flops reaches [llength $next] scan pins or ports: $names"
            break
        }
        lassign [lindex $next 0] target parity clamp_value
        if {$target eq "port"} {
            set ended 1
            break
        }
        if {$clamp_value ne "-"} {
            fail "chain $index passes a clamp before [$target getName]"
        }
        if {[info exists chain_of($target)]} {
            fail "chain $index reaches [$target getName] again, already in chain $chain_of($target)"
            break
        }
        set chain_of($target) $index
        lappend flops $target
        set output [$target findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set output [$target findITerm Q_N]
            set parity [expr {!$parity}]
        }
        set net [$output getNet]
    }
    if {!$ended} {
        if {[llength $flops] > [llength $scan_flops]} {
            fail "chain $index does not end"
        }
        continue
    }
    if {[llength $flops] == 0} {
        fail "chain $index holds no flop"
        continue
    }

    # One domain and one clock per chain
    set domains [lsort -unique [lmap inst $flops {power_net $inst}]]
    set clocks [lsort -unique [lmap inst $flops {clock_port [$inst findITerm CLK]}]]
    if {[llength $domains] != 1} {
        fail "chain $index mixes supplies: $domains"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk pclk}} {
        fail "chain $index has clock roots '$clocks'"
    }
    set domain [lindex $domains 0]
    set switched [expr {$domain eq $supply_switched}]
    if {$switched && $clamp_value eq "-"} {
        fail "switched chain $index leaves the domain without a clamp"
    }
    if {!$switched && $clamp_value ne "-"} {
        fail "always-on chain $index passes a clamp"
    }
    set clock_code [expr {[lindex $clocks 0] eq "pclk"}]
    lappend chain_lines [list $index [llength $flops] $parity $switched \
        [expr {$switched ? $clamp_value : 0}] $clock_code]
    puts [format "%-6d %7d  %-7s  %-5s  %-6d  %-5s  %s" $index [llength $flops] $domain [lindex $clocks 0] $parity \
        $clamp_value [[lindex $flops end] getName]]
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

set missing 0
foreach inst $scan_flops {
    if {![info exists chain_of($inst)]} {
        incr missing
        if {$missing <= 5} {
            fail "scan flop [$inst getName] is in no chain"
        }
    }
}
if {$missing > 5} {
    fail "[expr {$missing - 5}] more scan flops are in no chain"
}
puts "scan chains: [llength $chain_lines] chains, [array size chain_of] of [llength $scan_flops] scan flops,\
    [llength $plain_flops] flops outside the chains, $spare_flops of them spares"

if {$failures > 0 || [llength $chain_lines] != $scan_chain_count} {
    puts "FAIL scan chains: $failures faults"
    exit 1
}
set file [open $::env(SIM_CHAINS) w]
foreach line $chain_lines {
    puts $file $line
}
close $file
