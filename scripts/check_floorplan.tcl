# ============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ============================================================================

# CHECK_DB=DATABASE openroad -exit scripts/check_floorplan.tcl

source $::env(FLOW_CONFIG)

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
    puts "FAIL database '$database' not found"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set open_items {}

proc fail {check text} {
    incr ::failures
    puts "FAIL $check: $text"
}

proc pass {check text} {
    puts "PASS $check: $text"
}

proc overlaps {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] \
        && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
lassign $check_utilization low high
set text [format "%.1f%% of %.0f um2 (limits %.0f to %.0f%%)" [expr {100 * $utilization}] \
    $core_area [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    fail utilization $text
} else {
    pass utilization $text
}

set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $check_aspect low high
set text [format "%.3f (limits %.2f to %.2f)" $aspect $low $high]
if {$aspect < $low || $aspect > $high} {
    fail aspect $text
} else {
    pass aspect $text
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo [expr {round($fp_macro_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_faults 0
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {$orient ne "R0" && $orient ne "MX"} {
        fail macros "$name is in $orient, only R0 and MX are allowed"
        incr macro_faults
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
        incr macro_faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        fail macros "$name is off the site grid"
        incr macro_faults
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $box [$other getBBox]]} {
            fail macros "$name overlaps [$other getName]"
            incr macro_faults
        }
    }

    # The pin edge (bottom in R0, top in MX) must face placed logic within
    # the check distance.
    set reach [expr {round($check_pin_reach * $dbu)}]
    if {$orient eq "R0"} {
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $reach}]
    }
    set facing 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= $y0 && $y <= $y1} {
            incr facing
        }
    }
    if {$facing == 0} {
        fail macros "$name ($orient) has no logic within $check_pin_reach um of its pin edge"
        incr macro_faults
    }
}
if {$macro_faults == 0} {
    pass macros "[llength $macros] macros in R0 or MX, inside the core, on grid, pins facing logic"
}

# No cell inside a macro or its halo
set halo_faults 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr halo_faults
            if {$halo_faults <= 5} {
                fail halos "[$inst getName] lies within $fp_macro_halo um of [$macro getName]"
            }
        }
    }
}
if {$halo_faults == 0} {
    pass halos "no cell within $fp_macro_halo um of a macro"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set pin_faults 0
array set taps {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail pins "$name is not placed"
        incr pin_faults
        continue
    }
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set side [pin_side $box]
                set layer [[$box getTechLayer] getName]
                if {$layer ne "TopMetal1" || ($side ne "north" && $side ne "south")} {
                    fail pins "supply pin of $name on $layer at the $side edge"
                    incr pin_faults
                }
                incr taps($name,$side)
            }
        }
        continue
    }
    set expected ""
    foreach {side patterns} [list west $fp_pins_west south $fp_pins_south] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $expected eq ""} {
                set expected $side
            }
        }
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set side [pin_side $box]
            if {$side ne $expected} {
                fail pins "$name is on the $side edge, expected $expected"
                incr pin_faults
            }
        }
    }
}
foreach net [list $supply_always_on $supply_switched $supply_ground] {
    foreach side {north south} {
        set count [expr {[info exists taps($net,$side)] ? $taps($net,$side) : 0}]
        if {$count != $pdn_tm1_taps} {
            fail pins "$net has $count taps on the $side edge, expected $pdn_tm1_taps"
            incr pin_faults
        }
    }
}
if {$pin_faults == 0} {
    pass pins "signal ports on their sides, $pdn_tm1_taps TopMetal1 taps a rail on north and south"
}

# ----------------------------------------------------------------------------
# Switched region
# ----------------------------------------------------------------------------

set region [$block findRegion pbb_region]
if {$region eq "NULL"} {
    fail region "pbb_region not found"
} else {
    set box [lindex [$region getBoundaries] 0]
    set region_faults 0
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set switched [string match $switched_pattern $name]
        set member [expr {[$inst getGroup] ne "NULL"}]
        set bbox [$inst getBBox]
        set inside [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
            && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
        set overlap [overlaps $bbox $box]
        incr members $member
        if {$switched != $member || ($switched && !$inside) || (!$switched && $overlap)} {
            incr region_faults
            if {$region_faults <= 5} {
                fail region "$name: switched $switched, group member $member, inside $inside"
            }
        }
    }
    if {$region_faults == 0} {
        pass region "$members u_pbb instances, all inside pbb_region and no other cell in it"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}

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

# Scan pins and ports reached from a net through buffers and the clamp
proc scan_successors {net out_name} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] \
                    || [string match u_clamp.scan_out_clamp_* [$inst getName]] \
                    || [string match u_clamp.scan_out_gate_* [$inst getName]]} {
                lappend queue [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Follows a chain from its scan input through SCD and Q to its scan output.
proc trace_chain {index} {
    global block scan_in_port scan_out_port
    set out_name "${scan_out_port}\[$index\]"
    set net [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] < 100000} {
        set next [scan_successors $net $out_name]
        if {[llength $next] != 1} {
            return [list $flops ""]
        }
        if {$next eq "port"} {
            return [list $flops $out_name]
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return [list $flops ""]
}

set stitched 0
set scan_flops 0
foreach inst $cells {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        incr scan_flops
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            incr stitched
        }
    }
}

if {$stitched == 0} {
    fail chains "NOT-YET: no scan flop is stitched, so chain domains, clocks, ends and lengths were not checked"
} else {
    set chain_faults 0
    set covered 0
    array set lengths {}
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        lassign [trace_chain $index] flops end
        if {$end eq ""} {
            fail chains "chain $index does not reach ${scan_out_port}\[$index\]"
            incr chain_faults
            continue
        }
        set groups {}
        foreach inst $flops {
            set domain [expr {[string match $switched_pattern [$inst getName]] ? "pbb" : "aon"}]
            lappend groups "$domain,[clock_port [$inst findITerm CLK]]"
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1} {
            fail chains "chain $index mixes domains or clocks: $groups"
            incr chain_faults
        }
        set last [lindex $flops end]
        foreach pattern $scan_sync_first {
            if {[string match $pattern [$last getName]]} {
                fail chains "chain $index ends on synchronizer first stage [$last getName]"
                incr chain_faults
            }
        }
        set domain [lindex [split [lindex $groups 0] ,] 0]
        lappend lengths($domain) [llength $flops]
        incr covered [llength $flops]
    }
    if {$covered != $scan_flops} {
        fail chains "chains hold $covered of $scan_flops scan flops"
        incr chain_faults
    }
    set summary {}
    foreach domain [lsort [array names lengths]] {
        set shortest [tcl::mathfunc::min {*}$lengths($domain)]
        set longest [tcl::mathfunc::max {*}$lengths($domain)]
        lappend summary "$domain [llength $lengths($domain)] chains of $shortest to $longest"
        if {$longest > $shortest * (1.0 + $check_chain_spread)} {
            fail chains "$domain chain lengths $shortest to $longest differ by more than [expr {100 * $check_chain_spread}]%"
            incr chain_faults
        }
    }
    if {$chain_faults == 0} {
        pass chains "$scan_chain_count chains, one domain and one clock each, [join $summary {, }]"
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Names, places, status and ties of the spares, and their reach
set spare_faults 0

proc spare_fault {text} {
    incr ::spare_faults
    if {$::spare_faults <= 10} {
        fail spares $text
    }
}

# Anything named like a spare is held to the naming rule, so that a spare
# that lost its domain prefix still fails.
proc is_spare {name} {
    return [string match *spare_* $name]
}

if {$region eq "NULL"} {
    puts "check_floorplan: pbb_region not found, so the spares cannot be checked"
    exit 1
}
set region_box [lindex [$region getBoundaries] 0]

proc part_of {bbox} {
    global region_box
    if {[$bbox xMin] >= [$region_box xMin] && [$bbox yMin] >= [$region_box yMin]} {
        return region
    }
    return [expr {[$bbox yMin] >= [$region_box yMin] ? "west" : "south"}]
}

# Row segments by height, with their domain
array set row_spans {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend row_spans([$row_box yMin]) [list [$row_box xMin] [$row_box xMax] [part_of $row_box]]
}

set tie_masters [list [lindex $synth_tie_low 0] [lindex $synth_tie_high 0]]
array set group_cells {}
array set group_part {}
foreach inst $cells {
    set name [$inst getName]
    if {![is_spare $name]} {
        continue
    }
    if {![regexp {^(u_pbb\.)?spare_(west|south|region)([0-9]+)_([0-9]+)$} $name -> prefix part number index]} {
        spare_fault "$name is not named spare_<group>_<n> or u_pbb.spare_<group>_<n>"
        continue
    }
    set group $prefix$part$number
    lappend group_cells($group) $inst
    set group_part($group) $part
    set bbox [$inst getBBox]
    set where [part_of $bbox]
    set switched [expr {$prefix ne ""}]
    if {$where ne $part || $switched != ($part eq "region")} {
        spare_fault "$name lies in the $where part, its name gives $part"
    }
    if {$switched != ([$inst getGroup] ne "NULL")} {
        spare_fault "$name: switched name $switched, group member [expr {[$inst getGroup] ne "NULL"}]"
    }
    set in_row 0
    if {[info exists row_spans([$bbox yMin])]} {
        foreach span $row_spans([$bbox yMin]) {
            lassign $span x0 x1 row_part
            if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && ($row_part eq "region") == $switched} {
                set in_row 1
            }
        }
    }
    if {!$in_row} {
        spare_fault "$name lies in no row of its domain"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        spare_fault "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
    }
    if {![$inst isDoNotTouch]} {
        spare_fault "$name is not dont_touch"
    }
}

# Contents and ties of each group
set mix {}
foreach {master count} $spare_cells {
    dict incr mix $master $count
}
set group_x {}
set group_y {}
set group_switched {}
foreach group [lsort -dictionary [array names group_cells]] {
    set found {}
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst $group_cells($group) {
        set master [[$inst getMaster] getName]
        set bbox [$inst getBBox]
        set x0 [expr {min($x0, [$bbox xMin])}]
        set y0 [expr {min($y0, [$bbox yMin])}]
        set x1 [expr {max($x1, [$bbox xMax])}]
        set y1 [expr {max($y1, [$bbox yMax])}]
        if {$master in $tie_masters} {
            set loads [expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}]
            if {$loads > $spare_tie_fanout} {
                spare_fault "[$inst getName] drives $loads inputs, over $spare_tie_fanout"
            }
            continue
        }
        dict incr found $master
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    spare_fault "$pin drives [$net getName]"
                }
                continue
            }
            set driver [expr {$net eq "NULL" ? "" : [$net getFirstOutput]}]
            if {$driver eq "" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters
                    || [lsearch -exact $group_cells($group) [$driver getInst]] < 0} {
                spare_fault "$pin is not tied by a tie cell of $group"
            }
        }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} {
        spare_fault "$group holds {[lsort -stride 2 $found]}, expected {[lsort -stride 2 $mix]}"
    }
    lappend group_x [expr {($x0 + $x1) / 2.0}]
    lappend group_y [expr {($y0 + $y1) / 2.0}]
    lappend group_switched [expr {$group_part($group) eq "region"}]
}

set part_counts {}
foreach part {west south region} {
    set count [llength [lsearch -all [lmap group [array names group_part] {set group_part($group)}] $part]]
    lappend part_counts "$part $count"
    if {$count == 0} {
        spare_fault "no spare group in the $part part"
    }
}

# Distance from every logic cell to the nearest group of its domain
set farthest 0.0
set farthest_cell ""
foreach inst $cells {
    set name [$inst getName]
    if {[is_spare $name] || [[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    set switched [string match $switched_pattern $name]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    set nearest 1e18
    foreach group_x_value $group_x group_y_value $group_y group_domain $group_switched {
        if {$group_domain == $switched} {
            set nearest [expr {min($nearest, hypot($x - $group_x_value, $y - $group_y_value))}]
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell $name
    }
}
set farthest [um $farthest]
if {$farthest > $spare_reach} {
    spare_fault [format "%s lies %.1f um from the nearest spare group of its domain, over %.0f um" \
        $farthest_cell $farthest $spare_reach]
}

if {$spare_faults > 10} {
    fail spares "[expr {$spare_faults - 10}] more faults"
}
if {$spare_faults == 0} {
    pass spares [format "%d groups (%s), fixed, named by domain, in their rows, inputs tied;\
        farthest logic %.1f um from a group (%s, limit %.0f um)" [array size group_cells] \
        [join $part_counts {, }] $farthest $farthest_cell $spare_reach]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $route_max_layer] getRoutingLevel]
set layer_faults 0
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    fail layers "supply [$net getName] has a shape on TopMetal2"
                    incr layer_faults
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
        if {$layer_name ne "" && [[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
            fail layers "signal [$net getName] uses $layer_name"
            incr layer_faults
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail layers "port [$bterm getName] on [[$box getTechLayer] getName]"
                incr layer_faults
            }
        }
    }
}
if {$route_max_layer ne "Metal5"} {
    fail layers "the flow routes up to $route_max_layer"
    incr layer_faults
}
if {$layer_faults == 0} {
    if {$wired == 0} {
        pass layers "ports and flow settings within $route_max_layer, nothing on TopMetal2; no signal wires yet, so routed layers were not checked"
    } else {
        pass layers "$wired routed signal nets within $route_max_layer, nothing on TopMetal2"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: pass, $database"
