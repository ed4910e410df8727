# ============================================================================
# pdn.tcl -- power grid of the always-on and switched domains
# ============================================================================

source $::env(FLOW_COMMON)

load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set region_box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
set region_x0 [to_um [$region_box xMin]]

# ----------------------------------------------------------------------------
# TopMetal1 strap plan
# ----------------------------------------------------------------------------

# Macros block Metal1 to Metal4, so the rails between them form islands. Each
# island gets a TopMetal1 strap of each of its nets: the west column VDD and
# VSS, every customer macro column VSS, VDD_PBB and VDD, and the vertical
# channel VSS and VDD_PBB. The same columns also cross the backbone row, the
# south band and the flood macro. The north row's four macros set the
# columns, and the south row's key macros share their spans. The south
# row's result macros stand under the key macros' outer ends, so each gets
# untapped VSS and VDD_PBB straps for its own grid.
set customer_macros {}
set south_results {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]]]
    if {[string match [lindex $fp_key_macro 1] $name] || [string match [lindex $fp_result_macro 1] $name]} {
        lappend customer_macros $macro
    }
    if {[string match [lindex $fp_result_macro 1] $name]} {
        lappend south_results $macro
    }
}
set highest [lindex [lsort -real -decreasing -index 2 $customer_macros] 0 2]
set all_nets [list $supply_ground $supply_switched $supply_always_on]
set columns {}
foreach macro [lsort -real -index 0 $customer_macros] {
    lassign $macro x0 x1 y0
    if {$y0 == $highest} {
        lappend columns [list $x0 $x1 $all_nets $all_nets]
    }
}
if {[llength $columns] != 4} {
    utl::error FLW 21 "expected 4 customer macros in the north row, found [llength $columns]"
}
foreach macro $south_results {
    lassign $macro x0 x1 y0
    if {$y0 != $highest} {
        lappend columns [list $x0 $x1 [list $supply_ground $supply_switched] {}]
    }
}

# The channel strap of VSS only joins islands, so it carries no tap.
set channel_x0 [lindex $columns 1 1]
set channel_x1 [lindex $columns 2 0]
lappend columns [list $channel_x0 $channel_x1 [list $supply_ground $supply_switched] [list $supply_switched]]
set west_x1 [expr {$region_x0 - 2.0}]
set west_nets [list $supply_always_on $supply_ground]
lappend columns [list [to_um [$core xMin]] $west_x1 $west_nets $west_nets]

set straps {}
foreach column $columns {
    lassign $column x0 x1 nets tapped_nets
    set count [llength $nets]
    set step [expr {($x1 - $x0) / $count}]
    if {$step < $pdn_tm1_width + 2 * 1.64} {
        utl::error FLW 22 "column $x0 to $x1 um is too narrow for $count TopMetal1 straps"
    }
    for {set i 0} {$i < $count} {incr i} {
        set net [lindex $nets $i]
        set tap [expr {[lsearch -exact $tapped_nets $net] >= 0}]
        set center [expr {$x0 + $step * ($i + 0.5)}]
        lappend straps [list [expr {round($center / 0.01) * 0.01}] $net $tap]
    }
}

# Ground returns the current of both supplies, so a ground gap wider than
# the limit gets an untapped strap at its middle. Without one, the rows
# above the first customer macro row between the west and second column
# straps dropped 22 mV at the peak workload, against 5 mV a few rows higher.
set ground_centers {}
foreach strap $straps {
    lassign $strap center net tap
    if {$net eq $supply_ground && $tap} {
        lappend ground_centers $center
    }
}
set ground_centers [lsort -real $ground_centers]
foreach left [lrange $ground_centers 0 end-1] right [lrange $ground_centers 1 end] {
    if {$right - $left <= $pdn_ground_gap_max || $left < $region_x0} {
        continue
    }
    set center [expr {round(($left + $right) / 2.0 / 0.01) * 0.01}]
    foreach strap $straps {
        if {abs([lindex $strap 0] - $center) < $pdn_tm1_width + 2 * 1.64} {
            utl::error FLW 24 "ground strap at $center um would overlap the strap at [lindex $strap 0] um"
        }
    }
    lappend straps [list $center $supply_ground 0]
    puts [format "pdn: untapped ground strap at %.2f um, between %.2f and %.2f um" $center $left $right]
}

# The backbone row is split under the way channel, so its rows form islands
# west of, between and east of its macros. An island that no strap of a
# switched net crosses gets an untapped one in the middle of its widest
# free span. pdngen dropped one placed 3.3 um from a ground strap.
set backbone_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [lindex $fp_backbone_macro 1] [$inst getName]]} {
        set box [$inst getBBox]
        lappend backbone_boxes [list [to_um [$box xMin]] [to_um [$box xMax]]]
    }
}
set edges [list $region_x0]
foreach box [lsort -real -index 0 $backbone_boxes] {
    lappend edges [expr {[lindex $box 0] - $fp_macro_halo}] [expr {[lindex $box 1] + $fp_macro_halo}]
}
lappend edges [to_um [$core xMax]]
foreach {left right} $edges {
    foreach net [list $supply_switched $supply_ground] {
        set inside {}
        foreach strap $straps {
            set center [lindex $strap 0]
            if {$center - $pdn_tm1_width / 2.0 > $left && $center + $pdn_tm1_width / 2.0 < $right} {
                lappend inside $strap
            }
        }
        if {[lsearch -index 1 $inside $net] >= 0} {
            continue
        }
        set points [list $left]
        foreach strap [lsort -real -index 0 $inside] {
            lappend points [lindex $strap 0]
        }
        lappend points $right
        set widest 0
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            if {$b - $a > $widest} {
                set widest [expr {$b - $a}]
                set center [expr {($a + $b) / 2.0}]
            }
        }
        set center [expr {round($center / 0.01) * 0.01}]
        if {$widest < 4 * $pdn_tm1_width} {
            utl::error FLW 25 "backbone island $left to $right um has no room for a $net strap"
        }
        lappend straps [list $center $net 0]
        puts [format "pdn: untapped %s strap at %.2f um, in the backbone island %.2f to %.2f um" $net $center $left $right]
    }
}

array set taps {}
foreach strap $straps {
    lassign $strap center net tap
    incr taps($net) $tap
}
foreach net [list $supply_always_on $supply_switched $supply_ground] {
    if {$taps($net) != $pdn_tm1_taps} {
        utl::error FLW 23 "$net has $taps($net) tapped TopMetal1 straps, not $pdn_tm1_taps"
    }
}

# A strap's offset is its centre line, counted from the grid's own
# lower-left corner.
proc add_tm1_straps {grid origin_x limit_x0 nets} {
    foreach strap $::straps {
        lassign $strap center net tap
        set left [expr {$center - $::pdn_tm1_width / 2.0}]
        if {$left < $limit_x0 || [lsearch -exact $nets $net] < 0} {
            continue
        }
        add_pdn_stripe -grid $grid -layer TopMetal1 -width $::pdn_tm1_width \
            -pitch [expr {4 * $::pdn_tm1_width}] -spacing $::pdn_tm1_width -number_of_straps 1 \
            -offset [expr {$center - $origin_x}] -nets [list $net]
    }
}

# ----------------------------------------------------------------------------
# Standard-cell grids
# ----------------------------------------------------------------------------

# Rails join TopMetal1 directly. A Metal5 strap over the rows would block the
# via stacks of the rails beneath it.
set_voltage_domain -name CORE -power $supply_always_on -ground $supply_ground
set_voltage_domain -name PBB -region pbb_region -power $supply_switched -ground $supply_ground

set core_nets [list $supply_always_on $supply_ground]
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $pdn_rail_width -followpins -nets $core_nets
add_tm1_straps core_grid [to_um [$core xMin]] 0 $core_nets
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

set switched_nets [list $supply_switched $supply_ground]
define_pdn_grid -name pbb_grid -voltage_domains PBB
add_pdn_stripe -grid pbb_grid -layer Metal1 -width $pdn_rail_width -followpins -nets $switched_nets
add_tm1_straps pbb_grid $region_x0 $region_x0 $switched_nets
add_pdn_connect -grid pbb_grid -layers {Metal1 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Continuous TopMetal1 straps and taps
# ----------------------------------------------------------------------------

# pdngen ends each domain's straps at the other domain, so every strap is
# redrawn in one piece across the block: tapped ones from die edge to die
# edge, the channel strap across the core. The vias below stay as they are,
# so a strap drops vias only into its own domain.
set die [$block getDieArea]
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set pin_length [expr {round($pdn_tm1_pin_length * $dbu)}]
foreach strap $straps {
    lassign $strap center net tap
    set x0 [expr {round(($center - $pdn_tm1_width / 2.0) * $dbu)}]
    set x1 [expr {$x0 + round($pdn_tm1_width * $dbu)}]
    set net_object [$block findNet $net]
    set first_wire ""
    foreach wire [$net_object getSWires] {
        if {$first_wire eq ""} {
            set first_wire $wire
        }
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box xMin] == $x0 && [$box xMax] == $x1} {
                odb::dbSBox_destroy $box
            }
        }
    }
    if {$tap} {
        set y0 [$die yMin]
        set y1 [$die yMax]
    } else {
        set y0 [$core yMin]
        set y1 [$core yMax]
    }
    odb::dbSBox_create $first_wire $tm1 $x0 $y0 $x1 $y1 STRIPE
    if {!$tap} {
        continue
    }
    set bterm [$block findBTerm $net]
    foreach {pin_y0 pin_y1} [list $y0 [expr {$y0 + $pin_length}] [expr {$y1 - $pin_length}] $y1] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm1 $x0 $pin_y0 $x1 $pin_y1
        $pin setPlacementStatus FIRM
    }
}

# The macro grids are a second pdngen pass without the region domain, since
# pdngen leaves instance grids inside a region domain empty. Its vias land on
# the straps drawn above.
pdngen -reset
set_voltage_domain -name CORE -power $supply_always_on -ground $supply_ground \
    -secondary_power $supply_switched
define_pdn_grid -name drawn -existing

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Metal5 straps over each macro cross its upright Metal4 supply pins. The
# masters of the two domains differ, so the grids select by master.
set masters_switched {}
set masters_always_on {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match $switched_pattern [$inst getName]]} {
        set list_name masters_switched
    } else {
        set list_name masters_always_on
    }
    if {[lsearch -exact [set $list_name] $master] < 0} {
        lappend $list_name $master
    }
}
foreach master $masters_switched {
    if {[lsearch -exact $masters_always_on $master] >= 0} {
        utl::error FLW 20 "macro master $master sits in both domains"
    }
}

set macro_halo [list $fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo]
foreach {grid domain masters power} [list sram_pbb CORE $masters_switched $supply_switched \
        sram_core CORE $masters_always_on $supply_always_on] {
    define_pdn_grid -macro -name $grid -voltage_domains $domain -cells $masters \
        -halo $macro_halo -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $pdn_macro_m5_width \
        -pitch $pdn_macro_m5_pitch -offset [expr {$pdn_macro_m5_pitch / 4.0}] \
        -spacing [expr {$pdn_macro_m5_pitch / 2.0 - $pdn_macro_m5_width}] \
        -nets [list $power $supply_ground]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net [list $supply_always_on $supply_switched $supply_ground] {
    check_power_grid -net $net -error_file $report_dir/3_pdn_$net.rpt
}

save_stage 3_pdn
