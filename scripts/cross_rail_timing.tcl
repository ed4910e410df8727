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

read_spef $spef
set ::env(FLOW_SDC) [concat [file normalize constraints/func_on.sdc] $extra_sdc]
read_constraints

# The SDC's set_load after read_spef is timed wrongly until the parasitics
# are read again.
read_spef $spef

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
set failures 0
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
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $work_dir/cross_rail.rpt w]
set heading [format "%-15s %-8s %-8s %-22s %-6s %10s  %s" \
    pairing switched always_on direction check "slack_ns" verdict]
foreach line [concat [list "database $database" "parasitics $spef" "mode func_on, slow silicon at 125 C" \
        "clock tree built $::clock_tree_built" "extra SDC {$extra_sdc}" "" $heading] $results] {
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
