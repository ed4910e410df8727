# ============================================================================
# antenna.tcl -- diode rounds on the routed database
# ============================================================================

source $::env(FLOW_COMMON)

# One round a session, since a second detailed route in one session looked
# up the fillers that the first round had removed and made again (DRT-0297).
# The rounds run after the routed repair (8_eco into 8_antenna) and again
# after the last repair (8_fix into 8_fix_antenna, ANTENNA_SOURCE and
# ANTENNA_STAGE set), whose rerouted nets can break the rule again.
set round $::env(ANTENNA_ROUND)
set antenna_source [expr {[info exists ::env(ANTENNA_SOURCE)] ? $::env(ANTENNA_SOURCE) : "8_eco"}]
set antenna_stage  [expr {[info exists ::env(ANTENNA_STAGE)] ? $::env(ANTENNA_STAGE) : "8_antenna"}]
load_stage [expr {$round == 1 ? $antenna_source : $antenna_stage}]

set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_clock_min_layer-$route_clock_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 93 "antenna summary not found in the checker's output"
    }
    return $count
}

# repair_antennas on the routed database crashed in its diode placement
# (signal 11 in RepairAntennas::setDiodeLoc), and its diodes, renamed into
# u_pbb afterwards, stopped the router (DRT-0297). Each gate that the
# checker reports gets a diode of its own instead, named into the gate's
# domain when it is made and placed on the gate for the legalizer to move
# aside.
proc place_antenna_diodes {report master_name round} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set group [$block findGroup pbb_group]
    set pins {}
    set net ""
    set pin ""
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            continue
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                utl::error FLW 94 "antenna report: a violation of $net without a pin"
            }
            dict set pins $pin $net
        }
    }
    close $channel

    set names {}
    dict for {pin net_name} $pins {
        set slash [string last / $pin]
        set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$gate eq "NULL" || $net eq "NULL"} {
            utl::error FLW 95 "antenna report names $pin on $net_name, which the database lacks"
        }
        set switched [string match $::switched_pattern [$gate getName]]
        # The rounds after the last repair name their diodes apart, since
        # the first rounds' names are taken (odb::dbInst_create gave NULL).
        set stage_prefix [expr {$::antenna_stage eq "8_antenna" ? "" : "fix_"}]
        set name [expr {$switched ? "u_pbb." : ""}]${stage_prefix}antenna_diode_${round}_[llength $names]
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            utl::error FLW 97 "antenna diode $name could not be made (name taken)"
        }
        [$diode findITerm A] connect $net
        if {[[$gate getMaster] isBlock]} {
            set iterm [$gate findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                utl::error FLW 128 "antenna report names $pin, whose macro has no such pin"
            }
            $diode setLocation {*}[macro_pin_diode_location $gate $iterm $master]
        } else {
            $diode setLocation {*}[$gate getLocation]
        }
        $diode setPlacementStatus PLACED
        if {$switched} {
            $group addInst $diode
        }
        lappend names $name
    }
    puts "antenna: round $round, [llength $names] diodes beside [dict size $pins] reported gates"
    return $names
}

proc antenna_report_nets {report} {
    set channel [open $report r]
    set nets [regexp -all -inline -line {^Net:\s+(\S+)} [read $channel]]
    close $channel
    return [lmap {line net} $nets {set net}]
}

# A macro's location is its lower left corner, so a diode placed there for
# one of its input pins ended up far from that pin (run 25: nine diodes
# about 400 um from A_BIST_ADDR[7] of way 1's result macro, each joined to
# the net through Metal4, so the Metal3 run at the pin stayed at ratio
# 377 against 200 through ten rounds). Its diode goes outside the halo on
# the pin's edge, at the pin, for the router to join at the pin's level.
proc macro_pin_diode_location {macro iterm master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [expr {round($::fp_macro_halo * $dbu)}]
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set edges [list \
        [list [expr {$pin_y - [$box yMin]}] bottom] \
        [list [expr {[$box yMax] - $pin_y}] top] \
        [list [expr {$pin_x - [$box xMin]}] left] \
        [list [expr {[$box xMax] - $pin_x}] right]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    switch $edge {
        bottom { return [list $pin_x [expr {[$box yMin] - $halo - $row_height}]] }
        top    { return [list $pin_x [expr {[$box yMax] + $halo}]] }
        left   { return [list [expr {[$box xMin] - $halo - [$master getWidth]}] $pin_y] }
        right  { return [list [expr {[$box xMax] + $halo}] $pin_y] }
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set report $report_dir/${antenna_stage}_round_$round.rpt
set left [antenna_nets $report]
puts "antenna: $left nets over the ratio before round $round"
if {$left > 0} {
    remove_fillers
    global_route -start_incremental
    place_antenna_diodes $report $route_diode $round

    # The router joins a new diode to the nearest part of the net's route,
    # and left alone the piece at the gate kept its ratio (run 26: net21836
    # at 279.92 on Metal2 through five rounds, with eight diodes beside the
    # gate). A net over the ratio after a round with its diode loses its
    # wires, so it is routed whole with its diodes.
    if {$round > 1} {
        set again [lsort -unique [antenna_report_nets $report]]
        set before [antenna_report_nets $report_dir/${antenna_stage}_round_[expr {$round - 1}].rpt]
        set stripped 0
        foreach net_name $again {
            if {[lsearch -exact $before $net_name] < 0} {
                continue
            }
            set wire [[$block findNet $net_name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr stripped
            }
        }
        puts "antenna: round $round, wires of $stripped nets over the ratio again removed"
    }
    set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
    if {[catch {detailed_placement -max_displacement $place_max_displacement} message] == 1} {
        save_stage ${antenna_stage}_failed
        utl::error FLW 96 "detailed placement failed, database in ${antenna_stage}_failed.odb: $message"
    }
    global_route -end_incremental
    add_fillers
    connect_supplies
    detailed_route -droute_end_iter $droute_iterations \
        -output_drc $report_dir/${antenna_stage}_drc.rpt \
        -verbose 1

    set channel [open $report_dir/${antenna_stage}_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "droute: $markers violations left by the router"
    set left [antenna_nets $report_dir/${antenna_stage}.rpt]
}
puts "antenna: $left nets over the ratio after round $round"

# The Makefile runs another round while this file holds 1
set channel [open $build_dir/${antenna_stage}.next w]
puts $channel [expr {$left > 0 && $round < $antenna_rounds}]
close $channel

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies
check_supplies $report_dir/${antenna_stage}_supplies.txt
check_region $report_dir/${antenna_stage}_region.txt
check_placement -verbose

save_stage $antenna_stage
