# ============================================================================
# integration_tables.tcl -- pin, supply tap and spare tables from the database
# ============================================================================

# make integration-tables TABLES_DB=DATABASE

source $::env(FLOW_CONFIG)

set database [expr {[info exists ::env(TABLES_DB)] ? $::env(TABLES_DB) : ""}]
set output   [expr {[info exists ::env(TABLES_OUT)] ? $::env(TABLES_OUT) : "doc/integration_tables.rst"}]
if {$database eq "" || ![file isfile $database]} {
    puts "integration_tables: database '$database' not found"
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
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Side of a pin box, from the die edge that it touches
proc side_of {box} {
    global die
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

# reStructuredText simple table, columns as wide as their longest entry
proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap cell $header width $widths {format "%-*s" $width $cell}] "  "]]
    lappend lines $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Signal pins, grouped by port
# ----------------------------------------------------------------------------

set faults {}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set port [regsub {\[\d+\]$} $name ""]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side [side_of $box]
            set layer [[$box getTechLayer] getName]
            set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            if {$side eq "inside"} {
                lappend faults "$name is not on the die edge"
            }
            if {![info exists bits($port)]} {
                lappend ports $port
                set bits($port) {}
                set sides($port) {}
                set layers($port) {}
                set positions($port) {}
            }
            lappend bits($port) $name
            lappend sides($port) $side
            lappend layers($port) $layer
            lappend positions($port) $along
        }
    }
}
if {[llength $faults] > 0} {
    puts "integration_tables: [llength $faults] pins off the die edge, the first: [lindex $faults 0]"
    exit 1
}

set side_order {west south east north}
set pin_rows {}
foreach side $side_order {
    set on_side {}
    foreach port $ports {
        if {[lsearch -exact $sides($port) $side] >= 0} {
            lappend on_side [list $port [tcl::mathfunc::min {*}$positions($port)]]
        }
    }
    foreach entry [lsort -integer -index 1 $on_side] {
        set port [lindex $entry 0]
        set width [llength [lsort -unique $bits($port)]]
        if {[llength [lsort -unique $sides($port)]] != 1} {
            puts "integration_tables: port $port lies on more than one side"
            exit 1
        }
        set axis [expr {$side in {west east} ? "y" : "x"}]
        set low [um [tcl::mathfunc::min {*}$positions($port)]]
        set high [um [tcl::mathfunc::max {*}$positions($port)]]
        set span [expr {$low eq $high ? "$axis $low" : "$axis $low to $high"}]
        lappend pin_rows [list $port $width $side [join [lsort -unique $layers($port)] ", "] $span]
    }
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

set tap_rows {}
set tap_count 0
foreach net [list $supply_always_on $supply_switched $supply_ground] {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        puts "integration_tables: no supply pin $net"
        exit 1
    }
    set taps {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend taps [list [side_of $box] [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
    }
    foreach side {south north} {
        set on_side [lsort -integer -index 2 [lsearch -all -inline -index 0 $taps $side]]
        set x_list [lmap tap $on_side {um [lindex $tap 2]}]
        set y_list [lsort -unique [lmap tap $on_side {um [lindex $tap 3]}]]
        set layer_list [lsort -unique [lmap tap $on_side {lindex $tap 1}]]
        set size_list [lsort -unique [lmap tap $on_side {format "%s x %s" [um [lindex $tap 4]] [um [lindex $tap 5]]}]]
        if {[llength $on_side] == 0 || [llength $y_list] != 1 || [llength $layer_list] != 1 || [llength $size_list] != 1} {
            puts "integration_tables: $net taps on the $side edge are not one row of equal pins"
            exit 1
        }
        incr tap_count [llength $on_side]
        lappend tap_rows [list $net $side $layer_list [lindex $size_list 0] [lindex $y_list 0] [join $x_list ", "]]
    }
    if {[llength $taps] != [llength [concat [lsearch -all $taps south*] [lsearch -all $taps north*]]]} {
        puts "integration_tables: $net has taps off the north and south edges"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

array set group_box {}
array set group_count {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_pbb\.)?spare_([a-z]+)([0-9]+)_[0-9]+$} [$inst getName] -> prefix part number]} {
        continue
    }
    set group ${prefix}spare_$part$number
    set box [$inst getBBox]
    if {![info exists group_box($group)]} {
        set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set group_count($group) 0
        set group_order($group) [list [expr {$prefix ne ""}] [lsearch {west south region} $part] $number]
    }
    lassign $group_box($group) x0 y0 x1 y1
    set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    incr group_count($group)
}
if {[array size group_box] == 0} {
    puts "integration_tables: no spare cells in $database"
    exit 1
}
set place_names {west "west column" south "south band" region "switched region"}
set spare_rows {}
set spare_cells 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 \
        [lmap group [array names group_box] {concat [list $group] $group_order($group)}]]]] {
    set group [lindex $entry 0]
    lassign $group_box($group) x0 y0 x1 y1
    set domain [expr {[lindex $entry 1] ? $supply_switched : $supply_always_on}]
    regexp {spare_([a-z]+)} $group -> part
    lappend spare_rows [list $group $domain [dict get $place_names $part] \
        [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] $group_count($group)]
    incr spare_cells $group_count($group)
}

# ----------------------------------------------------------------------------
# Fragment
# ----------------------------------------------------------------------------

set channel [open $output w]
puts $channel ".. Generated by scripts/integration_tables.tcl from [file tail $database]."
puts $channel ".. Do not edit. Run make integration-tables on the final database."
puts $channel ""
puts $channel ".. pins"
puts $channel ""
puts $channel "The die measures [um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um,\
with the core at ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]).\
The signal pins are given in the following table, by side and in order\
along the edge. Positions are pin centres from the die origin in um."
puts $channel ""
puts $channel [rst_table {Port Bits Side Layer "Position (um)"} $pin_rows]
puts $channel ""
puts $channel ".. taps"
puts $channel ""
puts $channel "The supply taps are given in the following table. Each is a TopMetal1\
pin at the die edge, at the x positions listed (pin centres, um)."
puts $channel ""
puts $channel [rst_table {Supply Edge Layer "Size (um)" "Centre y (um)" "Centre x (um)"} $tap_rows]
puts $channel ""
puts $channel ".. spares"
puts $channel ""
puts $channel "The spare cell groups are given in the following table, by supply and\
place. The cells of a group carry its name and a number from 0\
(spare_west0_0). Positions are group centres from the die origin in um."
puts $channel ""
puts $channel [rst_table {Group Supply Place "Centre x (um)" "Centre y (um)" Cells} $spare_rows]
close $channel
puts "integration_tables: [llength $pin_rows] ports, $tap_count supply taps and [llength $spare_rows] spare groups\
    ($spare_cells cells) written to $output"
