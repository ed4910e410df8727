# ============================================================================
# cts.tcl -- clock trees, insertion delay and macro clock taps
# ============================================================================

source $::env(FLOW_COMMON)

load_stage 4_place
read_constraints
read_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set original {}
foreach inst [$block getInsts] {
    lappend original [$inst getName]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros are taken off the clock nets while the trees are built and are
# tapped by hand afterwards, since each must lead its input registers.
set macro_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    foreach pin $cts_macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            utl::error FLW 60 "[$inst getName]: $pin and A_CLK are on different nets"
        }
        $iterm disconnect
    }
    lappend macro_clock_nets $inst [$net getName]
}
puts "cts: [expr {[llength $macro_clock_nets] / 2}] macros taken off the clock nets"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on the layers that global route gives them.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# The always-on flops form an L along the west and south edges around the
# switched region. One tree over the L's bounding box puts its branch
# points inside the region, and moving them out stretched the clk tree to
# 5.3 ns. Each arm therefore gets its own root buffer and its own tree.
set region_box [lindex [[$block findRegion pbb_region] getBoundaries] 0]

proc new_buffer {master name net_in net_out x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm X] connect $net_out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc split_always_on_clock {port} {
    global block region_box cts_root_buffer
    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    array set arm {west {} south {}}
    set gate_pins {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {[[$iterm getInst] getName] eq $::cts_clock_gate} {
            lappend gate_pins $iterm
        } elseif {$y < [$region_box yMin]} {
            lappend arm(south) $iterm
        } else {
            lappend arm(west) $iterm
        }
    }
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    new_buffer $cts_root_buffer ${port}_root_buffer $port_net $root_net [$pin_box xMax] [$pin_box yMin]
    foreach iterm $gate_pins {
        $iterm disconnect
        $iterm connect $root_net
    }
    set nets {}
    foreach side {west south} {
        if {[llength $arm($side)] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $arm($side) {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $arm($side)]
        set net [odb::dbNet_create $block ${port}_$side]
        $net setSigType CLOCK
        new_buffer $cts_root_buffer ${port}_${side}_buffer $root_net $net \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        foreach iterm $arm($side) {
            $iterm disconnect
            $iterm connect $net
        }
        lappend nets ${port}_$side
        puts "cts: $port $side arm, $count sinks"
    }
    return $nets
}

# The switched tree starts at its clock gate, which placement left beside
# the sequencer in the south-west. Moved to the middle of the region's south
# edge, it is 1,200 um nearer the centre of the switched flops.
set gate [$block findInst $cts_clock_gate]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$gate setLocation [expr {([$region_box xMin] + [$region_box xMax]) / 2}] \
    [expr {[$region_box yMin] - 3 * $row_height}]

# The switched flops lie in two bands, below and above the lowest row of
# customer macros. One tree over the whole region put its branch points
# inside the macro rows, and legalization left 26 of its buffers 500 to
# 1,200 um from their loads, in a cluster on the rows above the macros.
# Each band gets its own tree, and a strong buffer beside the gate drives
# both roots, since the gate cell itself has a single drive strength.
proc split_switched_clock {gate} {
    global block cts_root_buffer fp_key_macro
    set gate_net [[$gate findITerm GCLK] getNet]
    set split_y ""
    foreach inst [find_insts_by_pattern [lindex $fp_key_macro 1]] {
        set box [$inst getBBox]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$split_y eq "" || $centre_y < $split_y} {
            set split_y $centre_y
        }
    }
    array set band {south {} north {}}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {$y < $split_y} {
            lappend band(south) $iterm
        } else {
            lappend band(north) $iterm
        }
    }

    set trunk [odb::dbNet_create $block pbb_clk_trunk]
    $trunk setSigType CLOCK
    lassign [$gate getLocation] gate_x gate_y
    new_buffer $cts_root_buffer pbb_clk_driver $gate_net $trunk $gate_x $gate_y

    set nets {}
    foreach side {south north} {
        if {[llength $band($side)] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $band($side) {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $band($side)]
        set net [odb::dbNet_create $block pbb_clk_$side]
        $net setSigType CLOCK
        new_buffer $cts_root_buffer u_pbb.pbb_clk_${side}_buffer $trunk $net \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        foreach iterm $band($side) {
            $iterm disconnect
            $iterm connect $net
        }
        lappend nets pbb_clk_$side
        puts "cts: switched $side band, $count sinks"
    }
    return $nets
}

set tree_nets {}
foreach port {clk pclk} {
    lappend tree_nets {*}[split_always_on_clock $port]
}
lappend tree_nets {*}[split_switched_clock $gate]

# A buffer that drives a millimetre of trunk takes most of its delay from
# the wire's load, which hardly changes with the corner, while the delay
# chains of the other arms scale with the cells. Aligned at the slow corner,
# the south arm ran 0.49 ns behind the west arm at the fast corner. Every
# trunk from a root to an arm, the clock gate or a band root therefore gets
# repeaters, one every cts_trunk_step um along its first vertical and then
# horizontal leg, which keeps the always-on trunks in the west column and
# south band and the switched trunk in the vertical channel. The two band
# roots share the gate's chain, so both get as many repeaters as the longer
# one needs.
proc add_repeaters {net_name balanced} {
    global block dbu cts_root_buffer cts_trunk_step
    set net [$block findNet $net_name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set most 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x1 y1
        set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
        set most [expr {max($most, int($length / ($cts_trunk_step * $dbu)))}]
    }
    set added 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x1 y1
        set rise [expr {abs($y1 - $y0)}]
        set length [expr {$rise + abs($x1 - $x0)}]
        set count [expr {int($length / ($cts_trunk_step * $dbu))}]
        if {$balanced} {
            set count $most
        }
        if {$count == 0} {
            continue
        }
        set name [[$sink getInst] getName]
        set prefix [string map {u_pbb. {} . _} $name]
        set driver_net $net
        for {set stage 1} {$stage <= $count} {incr stage} {
            set along [expr {$stage * $length / ($count + 1.0)}]
            if {$along <= $rise} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
            } else {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
                set y $y1
            }
            set repeater_net [odb::dbNet_create $block ${prefix}_trunk_$stage]
            $repeater_net setSigType CLOCK
            new_buffer $cts_root_buffer ${prefix}_repeater_$stage $driver_net $repeater_net \
                [expr {round($x)}] [expr {round($y)}]
            set driver_net $repeater_net
            incr added
        }
        $sink disconnect
        $sink connect $driver_net
    }
    puts "cts: $net_name, $added repeaters"
}
foreach {trunk balanced} {clk_root 0 pclk_root 0 pbb_clk_trunk 1} {
    add_repeaters $trunk $balanced
}

clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock net queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Nets below a root net through buffers only, so a tree never crosses the
# clock gate
proc buffered_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

proc sink_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc arrival {inst_name pin} {
    return [get_property [get_pins $inst_name/$pin] arrival_max_rise]
}

proc clock_spread {label pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set count [llength $values]
    set mean [expr {$sum / $count}]
    puts [format "cts: %-22s %5d pins, min %.3f, mean %.3f, max %.3f ns" \
        $label $count [lindex $values 0] $mean [lindex $values end]]
    return [list [lindex $values 0] $mean [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Domains and legalization
# ----------------------------------------------------------------------------

proc legalize {original} {
    assign_new_cells $original
    pull_into_domain
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
    if {[catch {detailed_placement -max_displacement $::place_max_displacement} message] == 1} {
        save_stage 5_cts_failed
        utl::error FLW 61 "detailed placement failed, database in 5_cts_failed.odb: $message"
    }
}

legalize $original
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clk_pins [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin $clk_pins {
    set clk_pin_set([get_full_name $pin]) 1
}
lassign [clock_spread "clk flops, tree" $clk_pins] tree_min tree_mean tree_max

# Flops by arm of the tree
proc arm_pins {pins} {
    global region_box
    array set arm {west {} south {} switched {}}
    foreach pin $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        if {[string match $::switched_pattern [$inst getName]]} {
            lappend arm(switched) $pin
        } elseif {$y < [$region_box yMin]} {
            lappend arm(south) $pin
        } else {
            lappend arm(west) $pin
        }
    }
    return [array get arm]
}
foreach {side pins} [arm_pins $clk_pins] {
    clock_spread "clk $side arm" $pins
}
save_stage 5_cts_tree

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The three arms come out of the builder 1.0, 1.6 and 2.4 ns deep, and no
# arm reaches the window by itself. A chain of buffers ahead of each arm's
# root shifts that arm as a whole, so that every arm centres on the target.
# The first stage of each chain is measured, and the rest follow from it.
proc insert_chain {iterm count prefix} {
    global block cts_chain_buffer chain_length
    set source_net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    if {![info exists chain_length($prefix)]} {
        set chain_length($prefix) 0
    }
    set driver_net $source_net
    for {set stage 0} {$stage < $count} {incr stage} {
        set name ${prefix}_delay_[incr chain_length($prefix)]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        new_buffer $cts_chain_buffer $name $driver_net $net $x $y
        set driver_net $net
    }
    $iterm disconnect
    $iterm connect $driver_net
}

proc arm_means {} {
    global clk_pins
    set means {}
    foreach {side pins} [arm_pins $clk_pins] {
        lassign [clock_spread "clk $side arm" $pins] low mean high
        dict set means $side $mean
    }
    return $means
}

# The pin ahead of which each arm's chain goes
set arm_roots [dict create \
    west     [[$block findInst clk_west_buffer] findITerm A] \
    south    [[$block findInst clk_south_buffer] findITerm A] \
    switched [$gate findITerm CLK]]

# A first stage is measured alone, since it also moves the arm's root, and
# later rounds take the delay a stage from the one before.
# Each arm is aimed at the target less the amount by which its extracted
# latency exceeded the estimate. An arm deeper than that sets the target
# for the others.
set means [arm_means]
set target $cts_flop_target
dict for {side mean} $means {
    set target [expr {max($target, $mean + [dict get $cts_arm_correction $side])}]
}
set arm_target [dict create]
dict for {side mean} $means {
    dict set arm_target $side [expr {$target - [dict get $cts_arm_correction $side]}]
    puts [format "cts: %s arm aimed at %.3f ns for %.3f ns once extracted" $side [dict get $arm_target $side] $target]
}
set growing {}
dict for {side root} $arm_roots {
    if {[dict get $means $side] < [dict get $arm_target $side] - $cts_chain_stage_ns} {
        lappend growing $side
    }
}
set added [dict create]
foreach side $growing {
    dict set added $side 1
}
for {set round 0} {$round < $cts_chain_rounds && [llength $growing] > 0} {incr round} {
    foreach side $growing {
        insert_chain [dict get $arm_roots $side] [dict get $added $side] clk_$side
    }
    legalize $original
    estimate_parasitics -placement
    set previous $means
    set means [arm_means]
    set next {}
    foreach side $growing {
        set gained [expr {[dict get $means $side] - [dict get $previous $side]}]
        set per_stage [expr {max($gained / [dict get $added $side], 0.02)}]
        set more [expr {int(floor(([dict get $arm_target $side] - [dict get $means $side]) / $per_stage + 0.5))}]
        puts [format "cts: %s arm, %.3f ns a stage, %d more stages" $side $per_stage $more]
        if {$more > 0} {
            dict set added $side $more
            lappend next $side
        }
    }
    set growing $next
}

legalize $original
estimate_parasitics -placement
arm_means
lassign [clock_spread "clk flops, shifted" $clk_pins] tree_min tree_mean tree_max

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------

# Registers that drive a macro's inputs or take its read data, traced
# through the logic between them. The BIST sequencer's registers serve
# every macro and are left out.
proc macro_registers {inst} {
    array set registers {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [lsearch $::cts_macro_clock_pins $pin] >= 0} {
            continue
        }
        set macro_pin [get_pins [$inst getName]/$pin]
        if {[$iterm isInputSignal]} {
            set cells [get_fanin -to $macro_pin -startpoints_only -only_cells -flat]
        } elseif {[$iterm isOutputSignal]} {
            set cells [get_fanout -from $macro_pin -endpoints_only -only_cells -flat]
        } else {
            continue
        }
        foreach cell $cells {
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
            if {[llength $clock_pin] == 1 && [info exists ::clk_pin_set([get_full_name $clock_pin])]
                    && ![string match $::cts_shared_registers [get_full_name $clock_pin]]} {
                set registers([get_full_name $clock_pin]) $clock_pin
            }
        }
    }
    return [lmap {name pin} [array get registers] {set pin}]
}

proc pin_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [lsort -real $arrivals]
}

# Each macro gets its own buffer, fed from the net of its own tree whose
# arrival puts the pin the wanted lead ahead of its registers. The buffer
# sits at that net's driver and carries the long wire to the macro itself,
# since a long branch on a tree net slowed the whole subtree below it. A
# second and third round correct each tap by what was measured.
proc macro_target {inst} {
    global cts_macro_floor cts_macro_lead_min cts_macro_lead_max
    set registers [macro_registers $inst]
    if {[llength $registers] == 0} {
        utl::error FLW 62 "[$inst getName]: no input or read registers found"
    }
    set arrivals [pin_arrivals $registers]
    set early [lindex $arrivals 0]
    set late [lindex $arrivals end]
    set target [expr {max($cts_macro_floor, ($early - $cts_macro_lead_min + $late - $cts_macro_lead_max) / 2.0)}]
    return [list $target $early $late [llength $registers]]
}

proc choose_tap {inst net_name aim} {
    global block dbu cts_max_fanout cts_tap_stage_ns cts_tap_ns_per_um
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set current [[$inst findITerm A_CLK] getNet]
    set best ""
    set best_cost 1e9
    set best_estimate 0.0
    foreach net [buffered_nets [$block findNet $net_name]] {
        if {[sink_count $net] >= $cts_max_fanout || [string match *_clock [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set net_arrival [arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set estimate [expr {$net_arrival + $cts_tap_stage_ns + $distance * $cts_tap_ns_per_um}]
        set cost [expr {abs($estimate - $aim)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_estimate $estimate
        }
    }
    if {$best eq ""} {
        utl::error FLW 63 "[$inst getName]: no clock net to tap"
    }
    return [list $best $best_estimate]
}

proc connect_tap {inst net} {
    global block cts_tap_buffer cts_macro_clock_pins
    set name [$inst getName]
    set tap_name "[string map {.u_macro {}} $name].clock_tap"
    set tap [$block findInst $tap_name]
    if {$tap eq "NULL"} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cts_tap_buffer] $tap_name]
        set tap_net [odb::dbNet_create $block "${name}_clock"]
        $tap_net setSigType CLOCK
        [$tap findITerm X] connect $tap_net
        foreach pin $cts_macro_clock_pins {
            [$inst findITerm $pin] connect $tap_net
        }
    } else {
        [$tap findITerm A] disconnect
    }
    [$tap findITerm A] connect $net
    lassign [[[net_driver $net] getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
}

set tap_report [open $report_dir/5_cts_macro_taps.txt w]
puts $tap_report [format "%-5s %-44s %9s %7s %7s %7s %7s %7s  %s" \
    round macro registers early late target aim arrival net]
array set aim {}
for {set round 1} {$round <= $cts_tap_rounds} {incr round} {
    set changed 0
    foreach {inst net_name} $macro_clock_nets {
        set name [$inst getName]
        lassign [macro_target $inst] target early late count
        if {$round == 1} {
            set aim($name) $target
            set arrival_now ""
        } else {
            set arrival_now [arrival $name A_CLK]
            set error [expr {$arrival_now - $target}]
            if {abs($error) <= $cts_tap_tolerance} {
                puts $tap_report [format "%-5d %-44s %9d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" \
                    $round $name $count $early $late $target $aim($name) $arrival_now kept]
                continue
            }
            set aim($name) [expr {$aim($name) - $error}]
        }
        lassign [choose_tap $inst $net_name $aim($name)] net estimate
        connect_tap $inst $net
        incr changed
        puts $tap_report [format "%-5d %-44s %9d %7.3f %7.3f %7.3f %7.3f %7s  %s" \
            $round $name $count $early $late $target $aim($name) $arrival_now [$net getName]]
    }
    legalize $original
    estimate_parasitics -placement
    if {$changed == 0} {
        break
    }
}
close $tap_report

legalize $original
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Supplies and checks
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/5_cts_supplies.txt
check_region $report_dir/5_cts_region.txt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

lassign [clock_spread "clk flops" $clk_pins] flop_min flop_mean flop_max
set macro_pins {}
foreach {inst net_name} $macro_clock_nets {
    lappend macro_pins [get_pins [$inst getName]/A_CLK]
}
clock_spread "clk macros" $macro_pins
clock_spread "pclk flops" [all_registers -clock pclk -clock_pins]

set tap_report [open $report_dir/5_cts_macro_taps.txt a]
puts $tap_report ""
foreach {inst net_name} $macro_clock_nets {
    set name [$inst getName]
    set macro_arrival [arrival $name A_CLK]
    set arrivals [pin_arrivals [macro_registers $inst]]
    set leads [list [expr {[lindex $arrivals 0] - $macro_arrival}] [expr {[lindex $arrivals end] - $macro_arrival}]]
    puts $tap_report [format "%-44s arrival %.3f, lead over its registers %.3f to %.3f ns" \
        $name $macro_arrival [lindex $leads 0] [lindex $leads end]]
}
close $tap_report
puts [exec cat $report_dir/5_cts_macro_taps.txt]

report_clock_skew > $report_dir/5_cts_skew.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

save_stage 5_cts
