# ============================================================================
# cross_rail_timing.tcl -- domain crossings with the rails at opposite limits
# ============================================================================

# CROSS_DB=DATABASE CROSS_SPEF=SLOW.spef [CROSS_SDC_EXTRA=FRAGMENT.sdc]
#     openroad -exit scripts/cross_rail_timing.tcl

source $::env(FLOW_COMMON)

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database   [setting CROSS_DB $build_dir/9_final.odb]
set spef       [setting CROSS_SPEF build/views/brolga_ple_slow.spef]
set extra_sdc  [setting CROSS_SDC_EXTRA ""]
set work_dir   [file normalize [setting CROSS_DIR build/cross_rail]]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
file mkdir $work_dir

foreach file [concat [list $database $spef] $extra_sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL cross_rail: $file is missing or empty"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# OpenSTA links one library cell to each master name, so the rail at 1.35 V
# is modelled by relinking its instances to copies of the 1.35 V cells and
# their LEF masters, renamed with the prefix hv_. Every instance then takes
# the delays of its own rail, while nets, parasitics and constraints stay
# the same.
set high_lib  $platform_dir/lib/sg13g2_stdcell_slow_1p35V_125C.lib
set prefix    hv_

set channel [open $high_lib]
set text [read $channel]
close $channel
regsub -line {^(\s*library\s*\(\s*)(\S+?)(\s*\))} $text "\\1$prefix\\2\\3" text
set renamed [regsub -all -line {^(\s*cell\s*\(\s*"?)(sg13g2_)} $text "\\1$prefix\\2" text]
regexp -line {^\s*library\s*\(\s*(\S+?)\s*\)} $text -> high_library
set channel [open $work_dir/${prefix}cells_1p35V.lib w]
puts -nonewline $channel $text
close $channel

# Only the MACRO sections are copied, since the site is already defined.
set channel [open $cell_lef]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set inside 0
foreach line $lines {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        set inside 1
        set line "MACRO $prefix$name"
    } elseif {$inside && [regexp {^END\s+(\S+)} $line -> name]} {
        set inside 0
        lappend kept "END $prefix$name"
        continue
    }
    if {$inside} {
        lappend kept $line
    }
}
set channel [open $work_dir/${prefix}cells.lef w]
puts $channel "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel [join $kept "\n"]
puts $channel "END LIBRARY"
close $channel
puts "cross_rail: $renamed cells of [file tail $high_lib] copied as $high_library"

# The kit has no 1.35 V view of the SRAMs, so every macro keeps its 1.08 V
# slow view in both pairings.
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}
read_db $database
read_lef -library $work_dir/${prefix}cells.lef
read_liberty $work_dir/${prefix}cells_1p35V.lib

# ----------------------------------------------------------------------------
# Domains by supply
# ----------------------------------------------------------------------------

# An instance belongs to the rail that its power pins are connected to.
set members(switched) {}
set members(always_on) {}
set cells(switched) {}
set cells(always_on) {}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set rails {}
    foreach iterm [$db_inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            lappend rails [[$iterm getNet] getName]
        }
    }
    set rails [lsort -unique $rails]
    if {$rails eq $supply_switched} {
        set domain switched
    } elseif {$rails eq $supply_always_on} {
        set domain always_on
    } else {
        puts "FAIL cross_rail: [get_full_name $inst] is powered by {$rails}"
        exit 1
    }
    lappend members($domain) $inst
    if {![[$db_inst getMaster] isBlock]} {
        lappend cells($domain) [list $inst [[$db_inst getMaster] getName]]
        # Spare cells are dont_touch in the database, and a relink of a
        # dont_touch instance fails (ODB-0368). The database is read,
        # never written, so the mark is cleared here.
        if {[$db_inst isDoNotTouch]} {
            $db_inst setDoNotTouch 0
        }
    }
}
puts "cross_rail: [llength $members(switched)] switched and [llength $members(always_on)] always-on instances"

# The block's ports belong to the always-on domain.
set switched_points $members(switched)
set always_on_starts [concat $members(always_on) [all_inputs]]
set always_on_ends [concat $members(always_on) [all_outputs]]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC counts each port budget from the register nearest the mean clock
# arrival, which can lie in either domain and whose arrival follows its own
# rail (about 0.5 ns apart into the switched domain). Each
# delay with a reference pin is issued against the clock edge instead, offset
# by that pin's late or early arrival at nominal rails, so the budget stays
# fixed like the chip's clock at the block's edge while a rail moves.
namespace eval ::port_reference {
    variable arrivals {}
    variable ports {}
}
rename ::sta::set_input_delay_cmd  ::port_reference::set_input_delay
rename ::sta::set_output_delay_cmd ::port_reference::set_output_delay

proc ::port_reference::arrival {pin clock clock_edge side} {
    variable arrivals
    set key [list [sta::get_full_name $pin] $clock_edge $side]
    if {![dict exists $arrivals $key]} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $clock_edge $side]
        if {$path eq "NULL"} {
            error "reference pin [sta::get_full_name $pin] has no $side $clock_edge arrival"
        }
        dict set arrivals $key [expr {[$path arrival] - [$clock time $clock_edge]}]
    }
    return [dict get $arrivals $key]
}

# An output's reference is the capture clock, early for setup and late for
# hold. The offset already holds the source latency, so it is marked included.
proc ::port_reference::issue {direction pin edge clock clock_edge reference source network side add delay} {
    set command ::port_reference::set_${direction}_delay
    if {$reference eq "NULL"} {
        return [$command $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
    }
    set sides [expr {$side eq "min_max" ? {min max} : [list $side]}]
    foreach part $sides {
        if {$direction eq "input"} {
            set offset [arrival $reference $clock $clock_edge $part]
        } else {
            set capture [expr {$part eq "max" ? "min" : "max"}]
            set offset [expr {-[arrival $reference $clock $clock_edge $capture]}]
        }
        $command $pin $edge $clock $clock_edge NULL 1 1 $part $add [expr {$delay + $offset}]
    }
    variable ports
    dict lappend ports [list [sta::get_name $clock] $direction [sta::get_full_name $reference]] \
        [sta::get_full_name $pin]
}

proc ::sta::set_input_delay_cmd {args} {
    ::port_reference::issue input {*}$args
}
proc ::sta::set_output_delay_cmd {args} {
    ::port_reference::issue output {*}$args
}

read_spef $spef
set ::env(FLOW_SDC) [concat [file normalize constraints/func_on.sdc] $extra_sdc]
read_constraints

# The SDC's set_load after read_spef is timed wrongly until the parasitics
# are read again.
read_spef $spef

# Reference of each port class
set references {}
dict for {key names} $::port_reference::ports {
    lassign $key clock direction pin
    set classes {}
    foreach name [lsort -unique $names] {
        regsub {\[[0-9]+\]$} $name "" base
        dict incr classes $base
    }
    set listed {}
    dict for {base count} $classes {
        lappend listed [expr {$count > 1 ? "$base ($count)" : $base}]
    }
    set times {}
    foreach side {max min} {
        set arrival [list $pin rise $side]
        if {[dict exists $::port_reference::arrivals $arrival]} {
            lappend times [format "%s %.3f" [expr {$side eq "max" ? "late" : "early"}] \
                [sta::time_sta_ui [dict get $::port_reference::arrivals $arrival]]]
        }
    }
    lappend references [format "port reference %-4s %-7s %s at nominal rails (%s ns): %s" \
        $clock ${direction}s $pin [join $times ", "] [join $listed ", "]]
}
if {[llength $references] == 0} {
    if {$::clock_tree_built} {
        puts "FAIL cross_rail: no port delay had a reference pin, so the port references are unknown"
        exit 1
    }
    lappend references "port reference none, every port delay counts from the clock edge"
}

# ----------------------------------------------------------------------------
# Pairings
# ----------------------------------------------------------------------------

# Cells are relinked only where a domain changes rail.
set rail(switched) 1.08
set rail(always_on) 1.08
proc set_rail {domain voltage} {
    if {$::rail($domain) eq $voltage} {
        return
    }
    set prefix [expr {$voltage eq "1.35" ? $::prefix : ""}]
    foreach entry $::cells($domain) {
        lassign $entry inst master
        replace_cell $inst $prefix$master
    }
    set ::rail($domain) $voltage
}

proc worst {from to delay report} {
    set worst ""
    foreach path_end [find_timing_paths -from $from -to $to -path_delay $delay \
            -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    report_checks -from $from -to $to -path_delay $delay -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap} > $report
    return $worst
}

# The reference pairing is the ordinary slow corner. It is listed for
# comparison and judged by sign-off, not here.
set results {}
set port_results {}
set failures 0
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {pairing switched_rail always_on_rail} {
    reference 1.08 1.08
    always_on_high 1.08 1.35
    switched_high 1.35 1.08
} {
    set_rail switched $switched_rail
    set_rail always_on $always_on_rail
    foreach {direction from to} [list \
        switched_to_always_on $switched_points $always_on_ends \
        always_on_to_switched $always_on_starts $switched_points] {
        foreach {check delay} {setup max hold min} {
            set slack [worst $from $to $delay $work_dir/${pairing}_${direction}_$check.rpt]
            if {$slack eq ""} {
                set shown "no path"
                set verdict FAIL
            } else {
                set shown [format %.3f $slack]
                if {$pairing eq "reference"} {
                    set verdict "-"
                } elseif {$slack < 0} {
                    set verdict FAIL
                } else {
                    set verdict PASS
                }
            }
            if {$verdict eq "FAIL"} {
                incr failures
            }
            lappend results [format "%-15s %-8s %-8s %-22s %-6s %10s  %s" \
                $pairing $switched_rail $always_on_rail $direction $check $shown $verdict]
        }
    }

    # Port paths, judged within the rows above. In func_on no switched
    # register reaches an output (the scan outputs are gated by test_mode),
    # so that row reads "no path".
    foreach {direction from to} [list \
        switched_to_outputs $switched_points $outputs \
        inputs_to_switched $inputs $switched_points] {
        foreach {check delay} {setup max hold min} {
            set slack [worst $from $to $delay $work_dir/${pairing}_${direction}_$check.rpt]
            if {$slack eq ""} {
                set shown "no path"
            } else {
                set shown [format %.3f $slack]
            }
            lappend port_results [format "%-15s %-8s %-8s %-22s %-6s %10s  %s" \
                $pairing $switched_rail $always_on_rail $direction $check $shown "-"]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $work_dir/cross_rail.rpt w]
set heading [format "%-15s %-8s %-8s %-22s %-6s %10s  %s" \
    pairing switched always_on direction check "slack_ns" verdict]
set lines [list "database $database" "parasitics $spef" "mode func_on, slow silicon at 125 C" \
    "clock tree built $::clock_tree_built" "extra SDC {$extra_sdc}"]
foreach line [concat $lines $references [list "" $heading] $results [list "" "port paths" $heading] $port_results] {
    puts $channel $line
    if {$line ne ""} {
        puts "cross_rail: $line"
    }
}
close $channel

if {$failures > 0} {
    puts "FAIL cross_rail: $failures checks negative or without a path, see $work_dir/cross_rail.rpt"
    exit 1
}
puts "PASS cross_rail: worst crossings positive in both pairings"
