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
# switched region. One tree over the L's bounding box puts its branch points
# inside the region, and moving them out stretches the clk tree far past the
# window. Each arm therefore gets its own root buffer and its own tree.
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

# The switched tree starts at its clock gate, which placement leaves beside
# the sequencer in the south-west. Moved to the middle of the region's south
# edge, it is 1,200 um nearer the centre of the switched flops.
set gate [$block findInst $cts_clock_gate]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$gate setLocation [expr {([$region_box xMin] + [$region_box xMax]) / 2}] \
    [expr {[$region_box yMin] - 3 * $row_height}]

# The switched flops lie in two bands, below and above the lowest row of
# customer macros. One tree over the whole region puts its branch points
# inside the macro rows, and legalization then leaves many of its buffers
# hundreds of um from their loads, on the rows above the macros.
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
# the south arm runs about 0.5 ns behind the west arm at the fast corner.
# Every trunk from a root to an arm, the clock gate or a band root therefore
# gets repeaters, one every cts_trunk_step um along its first vertical and
# then horizontal leg, which keeps the always-on trunks in the west column
# and south band and the switched trunk in the vertical channel. The two
# band roots get as many repeaters as the longer trunk needs, so that both
# bands scale alike with the corner.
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

# No non-default rules from the builder: with them, the setup repair at
# global route stops when it undoes a move on a tree net (ODB-0445, no
# undo_updateField support for dbTechNonDefaultRule).
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none \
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

# Clock arrival as the clock window check reads it: the mean of early and
# late arrival, so that the constraints' symmetric derate cancels and the
# window and the leads apply as written.
proc clock_time {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc clock_spread {label pins} {
    set values {}
    foreach pin $pins {
        lappend values [clock_time $pin]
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

# Branches
# The builder can leave a buffer a few hundred um from the leaf buffers that
# it drives, and their flops then run behind the rest of the arm. A tree
# buffer whose own net shows more wire delay than cts_branch_wire_ns is
# moved to the centre of its loads. The longer wire ahead of it delays its
# siblings by about 0.02 ns.
set moved 0
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match *clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set driven [clock_time [get_pins [$inst getName]/X]]
    set wire 0.0
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [is_dummy_load [$iterm getInst]]} {
            continue
        }
        set load [$iterm getInst]
        set arrival [clock_time [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
        set wire [expr {max($wire, $arrival - $driven)}]
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$wire > $cts_branch_wire_ns && $count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        puts [format "cts: %s, %.3f ns of wire, moved to the centre of its %d loads" [$inst getName] $wire $count]
        incr moved
    }
}
if {$moved > 0} {
    legalize $original
    estimate_parasitics -placement
}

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

# The arms come out of the builder 1.0 (west), 1.6 (south) and 2.4 ns
# (switched) deep, and none reaches the window by itself. A chain of buffers
# ahead of each root shifts its flops as a whole, until the latest of them,
# predicted once extracted, lies at cts_flop_ceiling. The switched arm is
# shifted band by band, because the builder's north band ends later than the
# south band, and one chain at the clock gate would narrow the south band's
# macro windows by as much.
proc insert_chain {iterm count prefix} {
    global block cts_chain_buffer chain_length chain_stages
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
        lappend chain_stages($prefix) [new_buffer $cts_chain_buffer $name $driver_net $net $x $y]
        set driver_net $net
    }
    $iterm disconnect
    $iterm connect $driver_net
}

# Bands of the switched arm by the nets below each band root
array set band_of_net {}
foreach band {south north} {
    set root_net [[[$block findInst u_pbb.pbb_clk_${band}_buffer] findITerm X] getNet]
    foreach net [buffered_nets $root_net] {
        set band_of_net([$net getName]) $band
    }
}

proc chain_groups {} {
    global clk_pins band_of_net
    array set group {west {} south {} switched_south {} switched_north {}}
    foreach {side pins} [arm_pins $clk_pins] {
        if {$side ne "switched"} {
            set group($side) $pins
            continue
        }
        foreach pin $pins {
            set net [[[sta::sta_to_db_pin $pin] getNet] getName]
            if {![info exists band_of_net($net)]} {
                utl::error FLW 63 "[get_full_name $pin] lies below no band root"
            }
            lappend group(switched_$band_of_net($net)) $pin
        }
    }
    return [array get group]
}

# Latest flop of each group, predicted once extracted
proc group_latest {} {
    global cts_ceiling_correction
    set latest {}
    foreach {name pins} [chain_groups] {
        lassign [clock_spread "clk $name" $pins] low mean high
        dict set latest $name [expr {$high + [dict get $cts_ceiling_correction $name]}]
    }
    return $latest
}

set chain_roots [dict create \
    west           [[$block findInst clk_west_buffer] findITerm A] \
    south          [[$block findInst clk_south_buffer] findITerm A] \
    switched_south [[$block findInst u_pbb.pbb_clk_south_buffer] findITerm A] \
    switched_north [[$block findInst u_pbb.pbb_clk_north_buffer] findITerm A]]

# Stages that the trim may swap
proc trim_stages {prefix} {
    global chain_stages
    if {![info exists chain_stages($prefix)]} {
        return 0
    }
    return [expr {max(0, [llength $chain_stages($prefix)] - 1)}]
}

# Coarse chains
# A first stage is measured alone, since it also moves the group's root
# (0.14 ns against 0.10 for later stages), and later rounds take the delay
# of a stage from the round before. A round stops below the ceiling where
# the trim can close the rest, and goes to the nearest stage otherwise.
set latest [group_latest]
set growing {}
set added [dict create]
dict for {name value} $latest {
    puts [format "cts: %s latest flop at %.3f ns once extracted, ceiling %.3f ns" $name $value $cts_flop_ceiling]
    if {$value < $cts_flop_ceiling - $cts_chain_stage_ns} {
        lappend growing $name
        dict set added $name 1
    }
}
for {set round 0} {$round < $cts_chain_rounds && [llength $growing] > 0} {incr round} {
    foreach name $growing {
        insert_chain [dict get $chain_roots $name] [dict get $added $name] clk_$name
    }
    legalize $original
    estimate_parasitics -placement
    set previous $latest
    set latest [group_latest]
    set next {}
    foreach name $growing {
        set gained [expr {[dict get $latest $name] - [dict get $previous $name]}]
        set per_stage [expr {max($gained / [dict get $added $name], 0.02)}]
        if {$round == 0} {
            set per_stage $cts_chain_stage_ns
        }
        set gap [expr {$cts_flop_ceiling - [dict get $latest $name]}]
        set more [expr {int(floor($gap / $per_stage))}]
        set rest [expr {$gap - $more * $per_stage}]
        set reach [expr {([trim_stages clk_$name] + $more) * $cts_chain_trim_ns}]
        if {$rest > $reach && $rest > $per_stage / 2.0} {
            incr more
        }
        puts [format "cts: %s, %d stages gained %.3f ns, %d more stages" $name \
            [dict get $added $name] $gained $more]
        if {$more > 0} {
            dict set added $name $more
            lappend next $name
        }
    }
    set growing $next
}

# Trim
# A chain stage given cts_trim_buffer in place of cts_chain_buffer runs
# about cts_chain_trim_ns slower, which closes the last fraction of a stage.
# The gain of a swap is measured once and the count corrected, and a
# chain passes the ceiling by no more than a quarter of a swap. The last
# stage drives the root buffer, and there the stronger cell gains nothing
# (0.003 ns faster in a band's single stage), so it is never swapped.
proc set_trim {prefix count} {
    global chain_stages cts_chain_buffer cts_trim_buffer
    set index 0
    foreach inst $chain_stages($prefix) {
        set master [expr {$index < $count ? $cts_trim_buffer : $cts_chain_buffer}]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        incr index
    }
}

# A group that the coarse chain left over the ceiling gets cts_fast_buffer
# as its last stage, which drives the root faster by about one swap. The
# taps add load to the tree nets afterwards, and the flops then move 0.01
# to 0.03 ns later, so even a small excess is taken back.
set fast {}
dict for {name value} $latest {
    if {$value > $cts_flop_ceiling && [info exists chain_stages(clk_$name)]} {
        [lindex $chain_stages(clk_$name) end] swapMaster [[ord::get_db] findMaster $cts_fast_buffer]
        lappend fast $name
    }
}
if {[llength $fast] > 0} {
    legalize $original
    estimate_parasitics -placement
    set previous $latest
    set latest [group_latest]
    foreach name $fast {
        puts [format "cts: %s, last stage %s, %.3f ns gained" $name $cts_fast_buffer \
            [expr {[dict get $latest $name] - [dict get $previous $name]}]]
    }
}

set trimmed [dict create]
set trim_step [dict create]
dict for {name value} $latest {
    dict set trimmed $name 0
    dict set trim_step $name $cts_chain_trim_ns
}
for {set round 0} {$round < 2} {incr round} {
    set changed {}
    dict for {name value} $latest {
        if {[trim_stages clk_$name] == 0} {
            continue
        }
        set count [dict get $trimmed $name]
        set needed [expr {($cts_flop_ceiling - $value) / [dict get $trim_step $name]}]
        set wanted [expr {$count + int(floor($needed + 0.25))}]
        set wanted [expr {max(0, min($wanted, [trim_stages clk_$name]))}]
        if {$wanted != $count} {
            set_trim clk_$name $wanted
            dict set trimmed $name $wanted
            dict set changed $name [expr {$wanted - $count}]
        }
    }
    if {[dict size $changed] == 0} {
        break
    }
    legalize $original
    estimate_parasitics -placement
    set previous $latest
    set latest [group_latest]
    dict for {name swaps} $changed {
        set gained [expr {[dict get $latest $name] - [dict get $previous $name]}]
        dict set trim_step $name [expr {max($gained / $swaps, 0.005)}]
        puts [format "cts: %s, %d of %d stages trimmed, %.3f ns a swap" $name \
            [dict get $trimmed $name] [llength $chain_stages(clk_$name)] [dict get $trim_step $name]]
    }
}

legalize $original
estimate_parasitics -placement
dict for {name value} [group_latest] {
    set stages [expr {[info exists chain_stages(clk_$name)] ? [llength $chain_stages(clk_$name)] : 0}]
    puts [format "cts: %s latest flop at %.3f ns once extracted, %d stages, %d trimmed" $name $value \
        $stages [dict get $trimmed $name]]
}
lassign [clock_spread "clk flops, shifted" $clk_pins] tree_min tree_mean tree_max

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------

# Taps and registers are judged on their predicted extracted arrival: the
# placed estimate plus the correction of the group (arm, or band of the
# switched arm) whose tree clocks them. The groups are taken before any
# register gets a chain of its own.
array set register_arm {}
foreach {side pins} [arm_pins $clk_pins] {
    foreach pin $pins {
        set register_arm([get_full_name $pin]) $side
    }
}
array set register_group {}
foreach {name pins} [chain_groups] {
    foreach pin $pins {
        set register_group([get_full_name $pin]) $name
    }
}

proc predicted_time {pin} {
    set group $::register_group([get_full_name $pin])
    return [expr {[clock_time $pin] + [dict get $::cts_arm_correction $group]}]
}

proc pin_times {pins} {
    return [lsort -real [lmap pin $pins {predicted_time $pin}]]
}

# The arm of every tree net: the nets below each arm's root buffer or the
# clock gate, and the always-on arms' own delay chains ahead of them
array set net_arm {}
foreach {side root} [list \
        west     [[[$block findInst clk_west_buffer] findITerm X] getNet] \
        south    [[[$block findInst clk_south_buffer] findITerm X] getNet] \
        switched [[$gate findITerm GCLK] getNet]] {
    foreach net [buffered_nets $root] {
        set net_arm([$net getName]) $side
    }
}
foreach net [$block getNets] {
    if {[regexp {^clk_(west|south)_delay_[0-9]+_net$} [$net getName] -> side]} {
        set net_arm([$net getName]) $side
    }
}

# A net below a band root takes its band's tap correction, any other net
# of the switched arm (the trunk from the clock gate to the band roots)
# that of the south band.
proc tap_correction {net_name} {
    if {![info exists ::net_arm($net_name)]} {
        return 0.0
    }
    set group $::net_arm($net_name)
    if {$group eq "switched"} {
        set band [expr {[info exists ::band_of_net($net_name)] ? $::band_of_net($net_name) : "south"}]
        set group switched_$band
    }
    return [dict get $::cts_tap_correction $group]
}

# Registers that drive a macro's inputs or take its read data, traced
# through the logic between them. The BIST sequencer's registers serve
# every macro, so they bound its lead from below only.
proc macro_registers {inst} {
    array set found {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [lsearch $::cts_macro_clock_pins $pin] >= 0} {
            continue
        }
        set macro_pin [get_pins [$inst getName]/$pin]
        if {[$iterm isInputSignal]} {
            set kind input
            set cells [get_fanin -to $macro_pin -startpoints_only -only_cells -flat]
        } elseif {[$iterm isOutputSignal]} {
            set kind read
            set cells [get_fanout -from $macro_pin -endpoints_only -only_cells -flat]
        } else {
            continue
        }
        foreach cell $cells {
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
            if {[llength $clock_pin] != 1 || ![info exists ::clk_pin_set([get_full_name $clock_pin])]} {
                continue
            }
            set group $kind
            if {$kind eq "input" && [string match $::cts_shared_registers [get_full_name $clock_pin]]} {
                set group shared
            }
            set found($group,[get_full_name $clock_pin]) $clock_pin
        }
    }
    set registers {input {} shared {} read {}}
    foreach key [array names found] {
        dict lappend registers [lindex [split $key ,] 0] $found($key)
    }
    if {[llength [dict get $registers input]] == 0 || [llength [dict get $registers read]] == 0} {
        utl::error FLW 62 "[$inst getName]: no input or read registers found"
    }
    return $registers
}

# Clock window of a macro: late enough for its latest input register and
# the insertion floor, early enough to lead every input register and never
# to follow a read register
proc macro_window {registers} {
    global cts_macro_floor cts_macro_lead_min cts_macro_lead_max
    set inputs [pin_times [dict get $registers input]]
    set reads [pin_times [dict get $registers read]]
    set earliest [lindex $inputs 0]
    foreach time [pin_times [dict get $registers shared]] {
        set earliest [expr {min($earliest, $time)}]
    }
    set low [expr {max($cts_macro_floor, [lindex $inputs end] - $cts_macro_lead_max)}]
    set high [expr {min($earliest - $cts_macro_lead_min, [lindex $reads 0])}]
    return [list $low $high [expr {($low + $high) / 2.0}] [lindex $inputs 0] [lindex $inputs end]]
}

# The routed tap wire is faster than its estimate, so a measured arrival
# is taken with only cts_tap_wire_scale of the wire's estimated delay, and
# with the tap correction of the arm whose net feeds the tap.
proc tap_arrival {inst} {
    global block cts_tap_wire_scale tap_source
    set name [$inst getName]
    set tap [$block findInst "[string map {.u_macro {}} $name].clock_tap"]
    set pin_time [clock_time [get_pins $name/A_CLK]]
    set wire [expr {$pin_time - [clock_time [get_pins [$tap getName]/X]]}]
    set time [expr {$pin_time - (1.0 - $cts_tap_wire_scale) * $wire + [tap_correction $tap_source($name)]}]
    return [list $time $pin_time $wire]
}

# Arrival that a tap fed from a net through a chain of stages is expected
# to give, before the macro's own measured offset
proc tap_estimate {net_time stages distance} {
    global cts_tap_chain_ns cts_tap_stage_ns cts_tap_wire_ns cts_tap_wire_scale
    lassign $cts_tap_chain_ns first next
    set chain [expr {$stages == 0 ? 0.0 : $first + ($stages - 1) * $next}]
    set wire [expr {$cts_tap_wire_ns * ($distance / 1000.0) ** 2}]
    return [expr {$net_time + $chain + $cts_tap_stage_ns + $cts_tap_wire_scale * $wire}]
}

# Every net of the macro's own arm with every chain length. The buffers of
# the taps are no candidates. The arm is that of most of the macro's input
# registers, so that the tap and its registers share one correction.
# Allowed any arm, a tap can take another arm's root net, whose tap
# correction is unmeasured, and its load delays that arm.
proc tap_choices {inst net_name current} {
    global block dbu cts_max_fanout cts_tap_chain_max macro_arm
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set choices {}
    foreach net [buffered_nets [$block findNet $net_name]] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *.clock_* [[$driver getInst] getName]]
                || [string match clk_register_* [[$driver getInst] getName]]} {
            continue
        }
        if {![info exists ::net_arm([$net getName])] || $::net_arm([$net getName]) ne $macro_arm([$inst getName])} {
            continue
        }
        if {[sink_count $net] >= $cts_max_fanout && [$net getName] ne $current} {
            continue
        }
        set net_time [expr {[clock_time [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] \
            + [tap_correction [$net getName]]}]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        for {set stages 0} {$stages <= $cts_tap_chain_max} {incr stages} {
            lappend choices [list [$net getName] $stages [tap_estimate $net_time $stages $distance] $distance]
        }
    }
    return $choices
}

# The tap buffer and its chain sit at the driver of the chosen net and
# carry the long wire to the macro, since a long branch on a tree net
# slows the whole subtree below it.
proc connect_tap {inst net_name stages} {
    global block cts_tap_buffer cts_chain_buffer cts_macro_clock_pins tap_chain tap_serial tap_source
    set name [$inst getName]
    set tap_source($name) $net_name
    set base [string map {.u_macro {}} $name]
    set tap [$block findInst $base.clock_tap]
    if {$tap eq "NULL"} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cts_tap_buffer] $base.clock_tap]
        set tap_net [odb::dbNet_create $block "${name}_clock"]
        $tap_net setSigType CLOCK
        [$tap findITerm X] connect $tap_net
        foreach pin $cts_macro_clock_pins {
            [$inst findITerm $pin] connect $tap_net
        }
        set tap_chain($name) {}
    } else {
        [$tap findITerm A] disconnect
    }

    foreach old $tap_chain($name) {
        set buffer [$block findInst $old]
        set old_net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
    set tap_chain($name) {}

    set net [$block findNet $net_name]
    lassign [[[net_driver $net] getInst] getLocation] x y
    set driver_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer_name $base.clock_delay_[incr tap_serial]
        set chain_net [odb::dbNet_create $block ${buffer_name}_net]
        $chain_net setSigType CLOCK
        new_buffer $cts_chain_buffer $buffer_name $driver_net $chain_net $x $y
        lappend tap_chain($name) $buffer_name
        set driver_net $chain_net
    }
    [$tap findITerm A] connect $driver_net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
}

set tap_serial 0
array set tap_registers {}
array set macro_arm {}
foreach {inst net_name} $macro_clock_nets {
    set tap_registers([$inst getName]) [macro_registers $inst]
    array unset votes
    foreach pin [dict get $tap_registers([$inst getName]) input] {
        incr votes($register_arm([get_full_name $pin]))
    }
    set macro_arm([$inst getName]) [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
}

# An input register that the tree clocks well ahead of its macro's other
# input registers narrows the macro's window below the 0.2 ns that the
# leads allow (a sink of a branch net, for example). Such a register gets
# a chain of its own ahead of its clock pin, about as long as it falls
# short of the median of the macro's input registers. So does one
# predicted below the macro floor plus the least lead and
# cts_register_margin, which leaves its macro no window at all.
set register_floor [expr {$cts_macro_floor + $cts_macro_lead_min + $cts_register_margin}]
array set register_delay {}
foreach {inst net_name} $macro_clock_nets {
    set pins [dict get $tap_registers([$inst getName]) input]
    set times [pin_times $pins]
    set median [lindex $times [expr {[llength $times] / 2}]]
    foreach pin $pins {
        set time [predicted_time $pin]
        set short [expr {$median - $time}]
        set below [expr {$register_floor - $time}]
        if {$short <= $cts_register_early && $below <= 0.0} {
            continue
        }
        set stages [expr {max(1, int(floor($short / $cts_chain_stage_ns + 0.5)), int(ceil($below / $cts_chain_stage_ns)))}]
        set short [expr {max($short, $below)}]
        set key [get_full_name $pin]
        if {![info exists register_delay($key)] || $stages > [lindex $register_delay($key) 1]} {
            set register_delay($key) [list $pin $stages $short [$inst getName]]
        }
    }
}
set serial 0
foreach key [lsort [array names register_delay]] {
    lassign $register_delay($key) pin stages short macro
    insert_chain [sta::sta_to_db_pin $pin] $stages clk_register_[incr serial]
    puts [format "cts: %s %.3f ns early for %s, %d stages" $key $short $macro $stages]
}
puts "cts: $serial early input registers delayed"
if {$serial > 0} {
    legalize $original
    estimate_parasitics -placement
}

# Each round first tries the few most promising choices of every macro
# still off its target on the placed estimate, then connects the best one
# measured and ends with a legalized measurement. A macro's offset from the
# estimate is carried to its untried choices, and a choice once measured is
# judged by its measurement. The best measured choice is kept at the end.
set tap_report [open $report_dir/5_cts_macro_taps.txt w]
puts $tap_report [format "%-5s %-44s %5s %6s %6s %6s %6s %6s %6s %6s  %-7s %s" \
    round macro regs low high target expect pin wire tapped state net]
array set choice {}
array set offset {}
array set measured {}
set pending {}
foreach {inst net_name} $macro_clock_nets {
    set offset([$inst getName]) 0.0
    set measured([$inst getName]) {}
    lappend pending $inst $net_name
}

proc ranked_choices {inst net_name target} {
    global choice offset measured cts_tap_reach cts_tap_reach_penalty cts_tap_reach_max
    set name [$inst getName]
    set current [expr {[info exists choice($name)] ? [lindex $choice($name) 0] : ""}]
    set ranked {}
    foreach candidate [tap_choices $inst $net_name $current] {
        lassign $candidate candidate_net stages estimate distance
        set key [list $candidate_net $stages]
        if {[dict exists $measured($name) $key]} {
            continue
        }
        set cost [expr {abs($estimate + $offset($name) - $target)}]
        if {$distance > $cts_tap_reach_max} {
            continue
        }
        if {$distance > $cts_tap_reach} {
            set cost [expr {$cost + $cts_tap_reach_penalty}]
        }
        lappend ranked [list $cost $candidate_net $stages $estimate]
    }
    return [lsort -real -index 0 $ranked]
}

proc best_measured {name target} {
    global measured
    set best ""
    set best_cost 1e9
    dict for {key time} $measured($name) {
        if {abs($time - $target) < $best_cost} {
            set best_cost [expr {abs($time - $target)}]
            set best $key
        }
    }
    return $best
}

for {set round 1} {$round <= $cts_tap_rounds + 1 && [llength $pending] > 0} {incr round} {
    set final [expr {$round > $cts_tap_rounds}]

    # Trials on the placed estimate
    if {!$final} {
        array unset trial
        foreach {inst net_name} $pending {
            set name [$inst getName]
            lassign [macro_window $tap_registers($name)] low high target
            set trial($name) [lrange [ranked_choices $inst $net_name $target] 0 [expr {$cts_tap_trials - 1}]]
        }
        for {set index 0} {$index < $cts_tap_trials} {incr index} {
            set tried {}
            foreach {inst net_name} $pending {
                set candidate [lindex $trial([$inst getName]) $index]
                if {$candidate ne ""} {
                    connect_tap $inst [lindex $candidate 1] [lindex $candidate 2]
                    lappend tried $inst $candidate
                }
            }
            if {[llength $tried] == 0} {
                break
            }
            estimate_parasitics -placement
            foreach {inst candidate} $tried {
                set name [$inst getName]
                lassign $candidate cost candidate_net stages estimate
                set time [lindex [tap_arrival $inst] 0]
                dict set measured($name) [list $candidate_net $stages] $time
                set offset($name) [expr {$time - $estimate}]
            }
        }
    }

    array unset state
    foreach {inst net_name} $macro_clock_nets {
        set state([$inst getName]) kept
    }
    foreach {inst net_name} $pending {
        set name [$inst getName]
        lassign [macro_window $tap_registers($name)] low high target
        set best [best_measured $name $target]
        if {[info exists choice($name)] && $best eq [lrange $choice($name) 0 1]} {
            set state($name) kept
        } else {
            set state($name) [expr {$final ? "best" : "moved"}]
        }
        lassign $best best_net stages
        connect_tap $inst $best_net $stages
        set choice($name) [list $best_net $stages [dict get $measured($name) $best]]
    }

    legalize $original
    estimate_parasitics -placement
    set pending {}
    foreach {inst net_name} $macro_clock_nets {
        set name [$inst getName]
        lassign $choice($name) tapped_net stages expect
        lassign [macro_window $tap_registers($name)] low high target
        lassign [tap_arrival $inst] time pin_time wire
        dict set measured($name) [list $tapped_net $stages] $time
        set inside [expr {$time >= $low && $time <= $high && abs($time - $target) <= $cts_tap_tolerance}]
        if {!$inside && !$final} {
            lappend pending $inst $net_name
        }
        puts $tap_report [format "%-5d %-44s %5d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %-7s %s+%d" \
            $round $name [llength [dict get $tap_registers($name) input]] $low $high $target \
            $expect $pin_time $wire $time $state($name) $tapped_net $stages]
    }
}
close $tap_report

# ----------------------------------------------------------------------------
# Trunk spacing
# ----------------------------------------------------------------------------

# The long nets of the trees route with a non-default rule of wider spacing,
# so that the wires that the router lays beside them do not set their
# capacitance. Without it, a band's arrival moves by a few hundredths of a
# nanosecond from one route of the same tree to the next ("Outline and
# closure runs", section 14.4). The nets are those driven by a root buffer,
# a trunk driver or repeater, a band or arm root buffer, an insertion chain
# stage or the builder's four upper levels (clkbuf_0 to clkbuf_3), whose
# half-perimeter exceeds cts_spaced_min_um. Leaf nets, the macro taps and
# their chains keep the default rule.
proc spaced_clock_nets {} {
    global block dbu cts_spaced_drivers cts_spaced_min_um
    set picked {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_name [[$driver getInst] getName]
        if {![regexp $cts_spaced_drivers $driver_name] || [string match *.clock_delay_* $driver_name]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
            + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        if {$hpwl > $cts_spaced_min_um} {
            lappend picked $net
        }
    }
    return $picked
}
create_ndr -name $cts_spacing_rule -spacing "*$cts_spacing_factor"
set spaced [spaced_clock_nets]
foreach net $spaced {
    assign_ndr -ndr $cts_spacing_rule -net [$net getName]
}
puts "cts: [llength $spaced] clock nets with rule $cts_spacing_rule"
if {[llength $spaced] == 0} {
    utl::error FLW 64 "no clock net found for rule $cts_spacing_rule"
}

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
foreach {side pins} [arm_pins $clk_pins] {
    set times [pin_times $pins]
    puts [format "cts: clk %-8s arm, predicted once extracted: min %.3f, max %.3f ns" \
        $side [lindex $times 0] [lindex $times end]]
}
set macro_pins {}
foreach {inst net_name} $macro_clock_nets {
    lappend macro_pins [get_pins [$inst getName]/A_CLK]
}
clock_spread "clk macros" $macro_pins
set macro_times [lsort -real [lmap {inst net_name} $macro_clock_nets {lindex [tap_arrival $inst] 0}]]
puts [format "cts: clk macros,       predicted once extracted: min %.3f, max %.3f ns" \
    [lindex $macro_times 0] [lindex $macro_times end]]
set flop_times [pin_times $clk_pins]
set first [expr {min([lindex $flop_times 0], [lindex $macro_times 0])}]
set last [expr {max([lindex $flop_times end], [lindex $macro_times end])}]
puts [format "cts: clk window,       predicted once extracted: %.3f to %.3f ns, skew %.3f ns" \
    $first $last [expr {$last - $first}]]
clock_spread "pclk flops" [all_registers -clock pclk -clock_pins]

set tap_report [open $report_dir/5_cts_macro_taps.txt a]
puts $tap_report ""
foreach {inst net_name} $macro_clock_nets {
    set name [$inst getName]
    lassign [macro_window $tap_registers($name)] low high target early late
    lassign [tap_arrival $inst] time pin_time wire
    puts $tap_report [format "%-44s window %.3f to %.3f, arrival %.3f (%.3f as placed), lead %.3f to %.3f ns" \
        $name $low $high $time $pin_time [expr {$early - $time}] [expr {$late - $time}]]
}
close $tap_report
puts [exec cat $report_dir/5_cts_macro_taps.txt]

report_clock_skew > $report_dir/5_cts_skew.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

save_stage 5_cts
