# ============================================================================
# floorplan.tcl -- scan flops, outline, macros and switched region
# ============================================================================

source $::env(FLOW_COMMON)

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {int(round($value * $::dbu))}]
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# ABC buffers come out here. Placement buffers the nets again where needed.
# The clamp enable keeps its buffer, so that scan stitching finds it by name.
set clamp_enable [get_nets $scan_clamp_enable]
set_dont_touch $clamp_enable
remove_buffers
unset_dont_touch $clamp_enable

# ----------------------------------------------------------------------------
# Scan flop replacement
# ----------------------------------------------------------------------------

# Masters are swapped in the database before the grid exists, since
# scan_replace crashes on this kit once the power grid is built. The scan
# pins stay open until placement stitches the chains.
set db [ord::get_db]
array set twin {}
foreach {plain scan} $scan_twins {
    set twin($plain) [$db findMaster $scan]
    if {$twin($plain) eq "NULL"} {
        utl::error FLW 10 "scan twin $scan of $plain not found"
    }
}

# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name with the same connections.
proc swap_scan_twin {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            utl::error FLW 11 "scan twin [$master getName] has no pin $pin for $name"
        }
        $target connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
}

set swapped 0
set excluded {}
set unswapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match sg13g2_df* $master]} {
        continue
    }
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend excluded $name
        continue
    }
    if {[info exists twin($master)]} {
        swap_scan_twin $inst $twin($master)
        incr swapped
    } else {
        lappend unswapped "$name ($master)"
    }
}
puts "scan: $swapped flip-flops replaced, [llength $excluded] excluded: $excluded"
if {[llength $excluded] == 0 && [llength $scan_exclude] > 0} {
    utl::error FLW 12 "scan exclusion $scan_exclude matches no flip-flop"
}
if {[llength $unswapped] > 0} {
    utl::error FLW 16 "[llength $unswapped] flip-flops have no scan twin, the first: [lindex $unswapped 0]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $fp_site]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

lassign [macro_size [lindex $fp_key_macro 0]] key_width key_height
lassign [macro_size [lindex $fp_result_macro 0]] result_width result_height
lassign [macro_size [lindex $fp_backbone_macro 0]] backbone_width backbone_height
lassign [macro_size [lindex $fp_flood_macro 0]] flood_width flood_height

# The customer rows set the narrowest core, the row stack the lowest one.
set result_offset [snap_up [expr {$key_width + $fp_way_gap}] $site_width]
set way_width [expr {$result_offset + $result_width}]
set width_min [expr {[snap_up [expr {[snap $fp_west_column $site_width] + $fp_macro_halo}] $site_width] \
    + 2 * $way_width + $fp_way_channel + $site_width}]
set height_min [expr {$fp_south_band + 2 * $fp_macro_halo + $backbone_height \
    + $fp_backbone_chan + 2 * $key_height + $fp_customer_chan}]

set planned_area [expr {($cell_area * $fp_cell_growth + $macro_area) / $fp_utilization}]
set core_width [expr {sqrt($planned_area * $fp_aspect)}]
if {$core_width < $width_min} {
    set core_width $width_min
}
set core_height [expr {$core_width / $fp_aspect}]
if {$core_height < $height_min} {
    utl::error FLW 13 "core height [format %.1f $core_height] um is below the row stack of $height_min um"
}
set core_width [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_height / (2 * $row_height)}] 1]
set core_height [expr {$core_height * 2 * $row_height}]

lassign $fp_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

puts [format "floorplan: cells %.0f um2 (x %.2f planned), macros %.0f um2" $cell_area $fp_cell_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilization now %.1f%%, planned %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($cell_area * $fp_cell_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $fp_site

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

foreach {layer x_pitch y_pitch} $fp_tracks {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

proc find_macros {spec count} {
    lassign $spec master_name pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 14 "expected $count macros $master_name matching $pattern, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lower-left corner relative to the core, already on the site and row grid
proc put_macro {inst x y orientation} {
    set x [expr {$::core_x0 + $x}]
    set y [expr {$::core_y0 + $y}]
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "macro: %-48s %-3s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

set flood_list [find_macros $fp_flood_macro 1]
set backbone_ways [find_macros $fp_backbone_macro 2]
set key_ways [find_macros $fp_key_macro 4]
set result_ways [find_macros $fp_result_macro 4]

# The switched region starts one empty row above the south band, so that no
# VDD rail or cell meets a VDD_PBB one. Its west edge gets a gap of
# fp_domain_gap sites for the same reason, wide enough for the 1.8 um of
# PWell that the kit's NW.b1 wants between NWells of different nets.
set west_column [snap $fp_west_column $site_width]
set gap_row [expr {round($fp_south_band / $row_height)}]
set region_bottom [expr {($gap_row + 1) * $row_height}]

# Flood list at the south-west corner, pins up into the south band
put_macro [lindex $flood_list 0] 0 0 MX

# Customer rows: way 0 and 2 from the west, way 1 and 3 flush east, with the
# vertical channel between them. The north row is flush with the north edge
# to within one row.
set west_way_x [snap_up [expr {$west_column + $fp_macro_halo}] $site_width]
set east_way_x [snap [expr {$core_width - $way_width}] $site_width]
set way_channel [expr {$east_way_x - ($west_way_x + $way_width)}]
if {$way_channel < $fp_way_channel} {
    utl::error FLW 15 "way channel [format %.1f $way_channel] um is below $fp_way_channel um"
}
set north_row_y [snap [expr {$core_height - $key_height}] $row_height]
set south_row_y [snap [expr {$north_row_y - $fp_customer_chan - $key_height}] $row_height]
set backbone_y [snap_up [expr {$region_bottom + $fp_macro_halo}] $row_height]
set backbone_channel [expr {$south_row_y - ($backbone_y + $backbone_height)}]
if {$backbone_channel < $fp_backbone_chan} {
    utl::error FLW 17 "backbone channel [format %.1f $backbone_channel] um is below $fp_backbone_chan um"
}

# The result macros of the south row stand under the outer ends of their key
# macros, pins down into the backbone channel, so that the row keeps only
# the two key macros. The result macros' former places become passages,
# open from the backbone channel to the customer channel: 388 um beside the
# way channel and 247 um at the east end, against the 141 um channel and
# two 10 um gaps with the result macros in the row. Nothing crosses a macro
# row vertically below TopMetal1, and hundreds of nets have pins on both
# sides of the south row, most of them at x 800 to 1,600 um.
# At the outer ends of the backbone channel the result macros stand where
# the fewest of its nets run east and west. Under the inner ends of the key
# macros they cut that flow and detour nets across the die.
# A halo between the result and key macros keeps their NWells the kit's
# 1.8 um apart (NW.b1). Level with the key macros, they stand only 1.44 um
# apart, which DRC flags along both abutments.
set south_result_y [snap [expr {$south_row_y - $fp_macro_halo - $result_height}] $row_height]
set south_result_offset [snap [expr {$key_width - $result_width}] $site_width]
foreach way {0 1 2 3} {
    set x [expr {($way % 2) == 0 ? $west_way_x : $east_way_x}]
    if {$way == 0} {
        put_macro [lindex $key_ways $way] $x $south_row_y MX
        put_macro [lindex $result_ways $way] $x $south_result_y R0
    } elseif {$way == 1} {
        put_macro [lindex $key_ways $way] $x $south_row_y MX
        put_macro [lindex $result_ways $way] [expr {$x + $south_result_offset}] $south_result_y R0
    } else {
        put_macro [lindex $key_ways $way] $x $north_row_y R0
        put_macro [lindex $result_ways $way] [expr {$x + $result_offset}] $north_row_y R0
    }
}
set result_clearance [expr {$south_result_y - ($backbone_y + $backbone_height)}]
if {$result_clearance < $fp_result_clearance} {
    utl::error FLW 19 "result macros stand [format %.1f $result_clearance] um above the backbone row, below $fp_result_clearance um"
}

# Backbone row, pins up into the backbone channel, split under the way
# channel. No signal crosses a macro row, so the south band reaches the
# channels through that gap and past both ends of the row. With the row
# side by side from the west, the always-on column and the east pocket are
# the only ways up, and the detours cost several nanoseconds of setup.
set backbone_x0 [expr {$west_way_x + $way_width - $backbone_width}]
set backbone_x1 $east_way_x
if {$backbone_x0 < $west_way_x || $backbone_x1 + $backbone_width > $core_width} {
    utl::error FLW 18 "backbone row does not fit beside the way channel"
}
put_macro [lindex $backbone_ways 0] [snap $backbone_x0 $site_width] $backbone_y MX
put_macro [lindex $backbone_ways 1] $backbone_x1 $backbone_y MX
puts [format "floorplan: way channel %.1f um, backbone channel %.1f um" $way_channel $backbone_channel]

# ----------------------------------------------------------------------------
# Switched region
# ----------------------------------------------------------------------------

# The box starts 0.7 um below the first region row, because pdngen drops the
# vias of a rail that lies exactly on a region edge.
set region_x0 [expr {$core_x0 + $west_column}]
set region_y0 [expr {$core_y0 + $region_bottom}]
set region [odb::dbRegion_create $block pbb_region]
odb::dbBox_create $region [um $region_x0] [um [expr {$region_y0 - 0.7}]] [um $core_x1] [um $core_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region pbb_group]

set members 0
foreach inst [$block getInsts] {
    if {[string match $switched_pattern [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "region: $members instances in pbb_region"

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# Rows above the gap row split at the region's west edge, so that every row
# lies in one domain and pdngen gives it that domain's rail.
set gap_y [um [expr {$core_y0 + $gap_row * $row_height}]]
set edge_x [um $region_x0]
set gap_x [um [expr {$region_x0 - $fp_domain_gap * $site_width}]]
set site_dbu [$site getWidth]
set split 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    if {$y < $gap_y} {
        continue
    }
    if {$y == $gap_y} {
        odb::dbRow_destroy $row
        continue
    }
    if {[$box xMin] >= $edge_x || [$box xMax] <= $gap_x} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    if {$gap_x > $x} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL \
            [expr {($gap_x - $x) / $site_dbu}] $site_dbu
    }
    if {$x_end > $edge_x} {
        odb::dbRow_create $block ${name}_pbb $site $edge_x $y $orient HORIZONTAL \
            [expr {($x_end - $edge_x) / $site_dbu}] $site_dbu
    }
    incr split
}
puts "rows: $split rows split at the region edge"

# Soft blockages keep logic out of the vertical channels, which are for the
# wires between the customer and backbone channels. Buffers may still go in.
# In the south row they cover both passages.
set channel_x0 [expr {$west_way_x + $way_width + $fp_macro_halo}]
set channel_x1 [expr {$east_way_x - $fp_macro_halo}]
set passages [list \
    [expr {$west_way_x + $key_width + $fp_macro_halo}] $channel_x1 $south_row_y $key_height \
    [expr {$east_way_x + $key_width + $fp_macro_halo}] $core_width $south_row_y $key_height \
    $channel_x0 $channel_x1 $north_row_y $key_height \
    $channel_x0 $channel_x1 $backbone_y $backbone_height]
foreach {x0 x1 y height} $passages {
    set blockage [odb::dbBlockage_create $block [um [expr {$core_x0 + $x0}]] [um [expr {$core_y0 + $y}]] \
        [um [expr {$core_x0 + $x1}]] [um [expr {$core_y0 + $y + $height}]]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/2_floorplan_supplies.txt

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

report_design_area
save_stage 2_floorplan
write_verilog $build_dir/2_floorplan.v
