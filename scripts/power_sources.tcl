# ============================================================================
# power_sources.tcl -- supply taps of the database as sign-off sources
# ============================================================================

# SOURCES_DB names the database. With SOURCES_TOML set, the [power] sources
# of that file must list exactly the taps of the database, else the script
# fails. Without it, the TOML lines are printed.

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap pins by net
set taps {}
foreach net {VDD VDD_PBB VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        puts "power_sources: FAIL, no supply port $net"
        exit 1
    }
    set points {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend points [list [$box getTechLayer] $x $y]
        }
    }
    set points [lsort -real -index 2 [lsort -real -index 1 $points]]
    dict set taps $net [lmap point $points {
        format {["%s", %.2f, %.2f]} [[lindex $point 0] getName] [lindex $point 1] [lindex $point 2]
    }]
}

set lines {}
dict for {net points} $taps {
    lappend lines "sources.$net = \["
    foreach point $points {
        lappend lines "    $point,"
    }
    lappend lines "\]"
}

if {![info exists ::env(SOURCES_TOML)] || $::env(SOURCES_TOML) eq ""} {
    puts [join $lines "\n"]
    exit 0
}

# Comparison with the sign-off configuration
set channel [open $::env(SOURCES_TOML) r]
set listed {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^sources\.} $line] || [regexp {^\s+\[".*\],$} $line] || $line eq "\]"} {
        if {[regexp {^sources\.} $line] || [llength $listed] > 0} {
            lappend listed [string trimright $line]
        }
    } elseif {[llength $listed] > 0 && [string trim $line] ne ""} {
        break
    }
}
close $channel
if {$listed ne $lines} {
    puts "power_sources: FAIL, the \[power\] sources of $::env(SOURCES_TOML) are not the taps of $::env(SOURCES_DB)"
    puts "power_sources: taps of the database:"
    puts [join $lines "\n"]
    exit 1
}
puts "power_sources: PASS, [llength [concat {*}[dict values $taps]]] taps match the \[power\] sources"
