# ============================================================================
# place.tcl -- pins, placement, scan stitching and legalization
# ============================================================================

source $::env(FLOW_COMMON)
source [file join [file dirname [info script]] repair.tcl]

load_stage 3_pdn
read_constraints
read_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
    lappend original [$inst getName]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports are resolved by pattern and must all land on one side.
proc side_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            utl::error FLW 40 "pin pattern $pattern matches no port"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

set west_pins [side_ports $fp_pins_west]
set south_pins [side_ports $fp_pins_south]
foreach name $west_pins {
    if {[lsearch -exact $south_pins $name] >= 0} {
        utl::error FLW 41 "port $name matches both the west and the south side"
    }
}
set all_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
set sided [lsort [concat $west_pins $south_pins]]
set supply_ports [list $supply_always_on $supply_switched $supply_ground]
foreach name $all_pins {
    if {[lsearch -exact $sided $name] < 0 && [lsearch -exact $supply_ports $name] < 0} {
        utl::error FLW 42 "port $name has no side"
    }
}

# The west edge above the flood macro and the south edge east of it
set flood [lindex [find_insts_by_pattern [lindex $fp_flood_macro 1]] 0]
set flood_box [$flood getBBox]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2 * $fp_macro_halo * $dbu)}]
set west_from [expr {([$flood_box yMax] + $clearance) / double($dbu)}]
set south_from [expr {([$flood_box xMax] + $clearance) / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set_io_pin_constraint -pin_names $west_pins -region left:$west_from-$die_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_from-$die_x1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement rebuffers nets and may rename them, so the clamp
# enable that scan stitching looks for is held until then.
set clamp_enable [get_nets $scan_clamp_enable]
set_dont_touch $clamp_enable

set pad [list -pad_left $place_pad_global -pad_right $place_pad_global]
global_placement -skip_io -density $place_density {*}$pad
place_pins -hor_layers $fp_pin_layer_h -ver_layers $fp_pin_layer_v -min_distance 2
# Buffers that timing-driven placement would keep know nothing of the region
# and land on either side of it, so only its net weights are kept here and
# repair_design buffers after the chains exist.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density {*}$pad

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

unset_dont_touch $clamp_enable
source $::env(FLOW_SCAN)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every digital port meets a buffer of its own first, the clamped scan
# outputs included, as sign-off's electrical check (port_buffers) requires.
# buffer_ports passes inputs under case analysis by, so scan_en's is lifted
# meanwhile. The buffers join a domain as the repair's do
# (assign_new_cells): one that drives switched cells only, inside the
# region, becomes part of u_pbb.
set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Buffering and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns

# Buffers added here join no supply domain by themselves. One that a switched
# cell drives, or that drives switched cells only, becomes part of u_pbb.
proc legalize {original} {
    assign_new_cells $original
    pull_into_domain
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
    if {[catch {detailed_placement -max_displacement $::place_max_displacement} message] == 1} {
        save_stage 4_place_failed
        utl::error FLW 43 "detailed placement failed, database in 4_place_failed.odb: $message"
    }
}
legalize $original

# The first pass leaves fanout buffers that drive macro pins beyond their
# 0.6 ns slew limit, and legalization moves cells across the region edge.
# A second pass on legal positions repairs both.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns
if {[remove_buffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
        -sequence unbuffer,sizeup,swap,clone
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The groups are fixed at legal sites before the last legalization, which
# then moves the logic aside. Placed after it, a group would have to be
# split over whatever gaps the legal cells leave.
set region_box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
set pbb_group [$block findGroup pbb_group]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($fp_macro_halo * $dbu)}]
set reach [expr {$spare_reach * $dbu}]
set pitch [expr {$spare_pitch * $dbu}]

proc inside_region {x y} {
    global region_box
    return [expr {$x >= [$region_box xMin] && $x < [$region_box xMax] \
        && $y >= [$region_box yMin] && $y < [$region_box yMax]}]
}

# Group contents and tie loads
set group_masters {}
foreach {master count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
        lappend group_masters $master
    }
}
set tie_loads {low {} high {}}
set index 0
foreach master $group_masters {
    set high_pins [expr {[dict exists $spare_tie_high $master] ? [dict get $spare_tie_high $master] : {}}]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set level [expr {[lsearch -exact $high_pins [$mterm getName]] >= 0 ? "high" : "low"}]
        dict lappend tie_loads $level [list $index [$mterm getName]]
    }
    incr index
}
set tie_cells {}
foreach {level tie} [list low $synth_tie_low high $synth_tie_high] {
    set loads [dict get $tie_loads $level]
    for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_fanout} {
        set net_name $level[expr {$first / $spare_tie_fanout}]
        lappend tie_cells [list $tie [lrange $loads $first [expr {$first + $spare_tie_fanout - 1}]] $net_name]
        lappend group_masters [lindex $tie 0]
    }
}

# Cells side by side over spare_group_rows rows, each row about as wide
set widths [lmap master $group_masters {[[ord::get_db] findMaster $master] getWidth}]
set total_width [tcl::mathop::+ {*}$widths]
set layout {}
set row 0
set offset 0
set row_widths {0}
foreach width $widths {
    if {$offset > 0 && $offset + $width / 2 > $total_width * ($row + 1) / $spare_group_rows} {
        incr row
        set offset 0
        lappend row_widths 0
    }
    lappend layout [list $offset $row]
    incr offset $width
    lset row_widths $row $offset
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {[llength $row_widths] * $row_height}]

# Row segments by height, with their domain
array set segments {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    set switched [inside_region [$box xMin] [$box yMin]]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] $switched [$db_row getOrient]]
}
set row_heights [lsort -integer [array names segments]]

# Macros with their halos, the placement blockages and the groups so far
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lower-left corner of the legal spot nearest to a point, in the given
# domain, with every row of the group inside one segment of that domain
proc spare_spot {target_x target_y switched} {
    global segments row_heights row_height group_width group_height keep_out site_width core
    set best ""
    set best_cost 1e18
    set order [lsort -real -index 1 [lmap y $row_heights {
        list $y [expr {abs($y + $group_height / 2.0 - $target_y)}]
    }]]
    foreach entry $order {
        lassign $entry y distance
        if {$distance >= $best_cost} {
            break
        }
        set spans {}
        foreach segment $segments($y) {
            lassign $segment x0 x1 domain
            if {$domain == $switched && $x1 - $x0 >= $group_width} {
                lappend spans [list $x0 [expr {$x1 - $group_width}]]
            }
        }
        for {set above $row_height} {$above < $group_height} {incr above $row_height} {
            set narrowed {}
            if {[info exists segments([expr {$y + $above}])]} {
                foreach span $spans {
                    foreach segment $segments([expr {$y + $above}]) {
                        lassign $segment x0 x1 domain
                        set low [expr {max([lindex $span 0], $x0)}]
                        set high [expr {min([lindex $span 1], $x1 - $group_width)}]
                        if {$domain == $switched && $low <= $high} {
                            lappend narrowed [list $low $high]
                        }
                    }
                }
            }
            set spans $narrowed
        }
        set blocking {}
        foreach box $keep_out {
            if {[lindex $box 3] > $y && [lindex $box 1] < $y + $group_height} {
                lappend blocking $box
            }
        }
        foreach span $spans {
            lassign $span low high
            set tries [list [expr {$target_x - $group_width / 2}]]
            foreach box $blocking {
                lappend tries [expr {[lindex $box 0] - $group_width}] [lindex $box 2]
            }
            foreach x $tries {
                set x [expr {min(max($x, $low), $high)}]
                set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
                if {$x > $high} {
                    continue
                }
                set free 1
                foreach box $blocking {
                    if {[lindex $box 0] < $x + $group_width && [lindex $box 2] > $x} {
                        set free 0
                        break
                    }
                }
                set cost [expr {hypot($x + $group_width / 2.0 - $target_x, $distance)}]
                if {$free && $cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# Points to cover: the logic cells by the side of the region edge they lie
# on, then every row at a tenth of the pitch. The later repairs put buffers
# where no logic stood at placement, in the soft blockages too, and a
# grid over the cells alone leaves some of them out of reach.
set logic_x {}
set logic_y {}
set logic_switched {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend logic_x $x
    lappend logic_y $y
    lappend logic_switched [inside_region $x $y]
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set logic_count [llength $logic_x]
set step [expr {round($pitch / 10)}]
foreach y $row_heights {
    foreach segment $segments($y) {
        lassign $segment x0 x1 switched
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            lappend logic_x $x
            lappend logic_y [expr {$y + $row_height / 2}]
            lappend logic_switched $switched
        }
    }
}
set nearest [lrepeat [llength $logic_x] 1e18]

proc place_spare_group {part x y switched} {
    global block group_masters layout tie_cells segments row_height group_width group_height
    global keep_out pbb_group spare_groups spare_serial logic_x logic_y logic_switched nearest
    set name spare_$part[dict get $spare_serial $part]
    dict incr spare_serial $part
    set prefix [expr {$switched ? "u_pbb." : ""}]
    set cells {}
    foreach master $group_masters place $layout {
        lassign $place offset row
        set row_y [expr {$y + $row * $row_height}]
        set orient [lindex [lsearch -inline -index 2 $segments($row_y) $switched] 3]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix${name}_[llength $cells]]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus FIRM
        if {$switched} {
            $pbb_group addInst $inst
        }
        lappend cells $inst
    }
    set first_tie [expr {[llength $cells] - [llength $tie_cells]}]
    foreach tie $tie_cells tie_inst [lrange $cells $first_tie end] {
        lassign $tie tie_master loads net_name
        set net [odb::dbNet_create $block $prefix${name}_$net_name]
        [$tie_inst findITerm [lindex $tie_master 1]] connect $net
        foreach load $loads {
            [[lindex $cells [lindex $load 0]] findITerm [lindex $load 1]] connect $net
        }
        $net setDoNotTouch 1
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                $iterm connect [$block findNet [expected_supply [$inst getName] $type]]
                $iterm setSpecial
            }
        }
        $inst setDoNotTouch 1
    }
    lappend keep_out [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]

    set centre_x [expr {$x + $group_width / 2.0}]
    set centre_y [expr {$y + $group_height / 2.0}]
    lappend spare_groups [list $prefix$name $part $centre_x $centre_y [llength $cells]]
    for {set i 0} {$i < [llength $logic_x]} {incr i} {
        if {[lindex $logic_switched $i] == $switched} {
            set distance [expr {hypot([lindex $logic_x $i] - $centre_x, [lindex $logic_y $i] - $centre_y)}]
            if {$distance < [lindex $nearest $i]} {
                lset nearest $i $distance
            }
        }
    }
}

# Grid through each part. A grid point on a macro or blockage, with no
# legal spot within a quarter pitch, is dropped, and the fill below covers
# its logic.
set spare_groups {}
set spare_serial {west 0 south 0 region 0}
set parts [list \
    west   0 [$core xMin]       [$region_box yMin] [$region_box xMin] [$core yMax] \
    south  0 [$core xMin]       [$core yMin]       [$core xMax]       [$region_box yMin] \
    region 1 [$region_box xMin] [$region_box yMin] [$core xMax]       [$core yMax]]
foreach {part switched x0 y0 x1 y1} $parts {
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set lines [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]
            set spot [spare_spot $x $y $switched]
            if {$spot eq ""} {
                continue
            }
            lassign $spot spot_x spot_y
            if {hypot($spot_x + $group_width / 2.0 - $x, $spot_y + $group_height / 2.0 - $y) <= $pitch / 4} {
                place_spare_group $part $spot_x $spot_y $switched
            }
        }
    }
}

# Fill: a group beside the point farthest from any group of its domain. A
# point with no legal spot within the reach (the top of the north row's
# channel, a blockage between two macros) is passed over.
set grid_groups [llength $spare_groups]
array set passed {}
while {1} {
    set worst 0.0
    set index -1
    for {set i 0} {$i < [llength $nearest]} {incr i} {
        if {[lindex $nearest $i] > $worst && ![info exists passed($i)]} {
            set worst [lindex $nearest $i]
            set index $i
        }
    }
    if {$worst <= $reach} {
        break
    }
    set x [lindex $logic_x $index]
    set y [lindex $logic_y $index]
    set switched [lindex $logic_switched $index]
    set spot [spare_spot $x $y $switched]
    if {$spot eq "" || hypot([lindex $spot 0] + $group_width / 2.0 - $x,
            [lindex $spot 1] + $group_height / 2.0 - $y) > $reach} {
        set passed($index) 1
        if {$index < $logic_count} {
            puts [format "spares: no legal spot within the reach of logic at %.1f %.1f um" \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        continue
    }
    set part [expr {$switched ? "region" : ($y < [$region_box yMin] ? "south" : "west")}]
    place_spare_group $part {*}$spot $switched
}

set spare_area 0.0
foreach master $group_masters {
    set master [[ord::get_db] findMaster $master]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_area [expr {$spare_area * [llength $spare_groups]}]
set channel [open $report_dir/4_place_spares.txt w]
puts $channel [format "%-24s %-7s %10s %10s %6s" group part x y cells]
foreach group $spare_groups {
    lassign $group name part x y count
    puts $channel [format "%-24s %-7s %10.2f %10.2f %6d" $name $part [expr {$x / $dbu}] [expr {$y / $dbu}] $count]
}
close $channel
set counts [lmap part {west south region} {format "%s %d" $part [dict get $spare_serial $part]}]
puts [format "spares: %d groups (%s), %d from the grid, %d cells" [llength $spare_groups] [join $counts {, }] \
    $grid_groups [expr {[llength $spare_groups] * [llength $group_masters]}]]
puts [format "spares: %.0f um2, %.2f%% of %.0f um2 of cells, farthest logic %.1f um and farthest row %.1f um\
    from a group before legalization" $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area \
    [expr {[tcl::mathfunc::max {*}[lrange $nearest 0 [expr {$logic_count - 1}]]] / $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lrange $nearest $logic_count end]] / $dbu}]]
puts "spares: [array size passed] points beyond the reach of every legal spot"

legalize $original
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies $report_dir/4_place_supplies.txt
check_region $report_dir/4_place_region.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $report_dir/4_place_check_setup.txt

report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/4_place_electrical.txt
set channel [open $report_dir/4_place_electrical.txt r]
puts "electrical: [regexp -all {VIOLATED} [read $channel]] slew, capacitance and fanout violators"
close $channel

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
