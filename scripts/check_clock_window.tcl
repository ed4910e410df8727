# ============================================================================
# check_clock_window.tcl -- clk insertion window, skew and macro clock offsets
# ============================================================================

# CHECK_DB=DATABASE [CHECK_SPEF=FILE | CHECK_SPEF="slow=FILE fast=FILE"]
# openroad -no_init -exit -threads 4 scripts/check_clock_window.tcl

# The tree is judged on targets 50 ps inside the specification's window
# and skew, since the flow's own extraction only estimates the chip's. The
# specification's figures are printed beside the verdict.
set window_ns        {2.45 2.95}
set skew_limit_ns    0.55
set spec_window_ns   {2.4 3.0}
set spec_skew_ns     0.6
set port_spread_ns   0.3
set macro_lead_ns    {0.3 0.5}

# The BIST sequencer drives every macro, so its registers need only the
# lower bound of the lead.
set shared_inputs    {u_bist_ctrl.*}
set clock_name       clk
set corners          {slow fast}

# Registers on paths from these inputs and to these outputs
set port_inputs      {desc_valid desc_data*}
set port_outputs     {desc_ready res_valid res_data*}

proc fail_now {reason} {
    puts "clock_window: FAIL $reason"
    exit 1
}

foreach variable {CHECK_DB FLOW_CONFIG FLOW_COMMON FLOW_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail_now "$variable is not set"
    }
}
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) [file normalize build/clock_window]
}
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
    fail_now "database $database not found"
}

source $::env(FLOW_COMMON)

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# The fast Liberty lies beside the slow one where the settings name none
if {![info exists cell_lib_fast]} {
    set cell_lib_fast [file join [file dirname $cell_lib_slow] sg13g2_stdcell_fast_1p32V_m40C.lib]
}
if {![info exists macro_libs_fast]} {
    set macro_libs_fast {}
    foreach lib $macro_libs_slow {
        lappend macro_libs_fast [string map {_slow_1p08V_125C.lib _fast_1p32V_m55C.lib} $lib]
    }
}
foreach lib [concat $cell_lib_slow $macro_libs_slow $cell_lib_fast $macro_libs_fast] {
    if {![file exists $lib]} {
        fail_now "Liberty $lib not found"
    }
}

define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
    read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $macro_libs_fast] {
    read_liberty -corner fast $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
    fail_now "constraints: $message"
}
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
    set parasitics "placement estimate"
    if {[info exists cts_wire_layer]} {
        set_wire_rc -clock -layer $cts_wire_layer
        append parasitics ", clock wires on $cts_wire_layer"
    }
    estimate_parasitics -placement
} else {
    if {[string first = $spef] < 0} {
        set spef_files [list slow $spef fast $spef]
    } else {
        set spef_files [string map {= " "} $spef]
    }
    foreach corner $corners {
        if {![dict exists $spef_files $corner]} {
            fail_now "CHECK_SPEF names no file for corner $corner"
        }
        set file [dict get $spef_files $corner]
        if {![file exists $file]} {
            fail_now "SPEF $file not found"
        }
        read_spef -corner $corner $file
    }
    set parasitics "SPEF [lsort -unique [dict values $spef_files]]"
}

# ----------------------------------------------------------------------------
# Clock arrival by pin and corner
# ----------------------------------------------------------------------------

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} {
    fail_now "clock $clock_name not found"
}
set edge_time [$clock time rise]
sta::find_timing -full_update

# Early and late arrival of the rising clk edge at a pin, by corner. The
# check uses their mean, so the symmetric derate of the constraints cancels.
proc pin_arrival {pin} {
    global clock_name edge_time
    set early {}
    set late {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
                    -> corner clock mark kind]} {
                continue
            }
            if {$clock ne $clock_name || $mark ne "^"} {
                continue
            }
            set time [expr {([$path arrival] - $edge_time) * 1e9}]
            if {$side eq "min"} {
                if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
                    dict set early $corner $time
                }
            } elseif {![dict exists $late $corner] || $time > [dict get $late $corner]} {
                dict set late $corner $time
            }
        }
        $paths finish
    }
    set result {}
    dict for {corner time} $late {
        if {[dict exists $early $corner]} {
            dict set result $corner [expr {($time + [dict get $early $corner]) / 2.0}]
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [get_cells [$inst getName]]
    }
}
if {[llength $macro_cells] == 0} {
    fail_now "no macro in $database"
}

# Flip-flop and macro clock pins that clk reaches, and every macro's A_CLK
# and A_BIST_CLK, whose BIST clock has no register arcs of its own
set sink_pins [all_registers -clock $clock_name -clock_pins]
foreach cell $macro_cells {
    foreach name {A_CLK A_BIST_CLK} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $pin] != 1} {
            fail_now "[get_full_name $cell] has no pin $name"
        }
        lappend sink_pins $pin
    }
}

set macro_names [lmap cell $macro_cells {get_full_name $cell}]
array set arrival {}
array set clock_pin_of {}
set always_on_pins {}
set switched_pins {}
set macro_pins {}
set unreached {}
foreach pin $sink_pins {
    set name [get_full_name $pin]
    if {[info exists arrival($name)]} {
        continue
    }
    set times [pin_arrival $pin]
    if {[llength [dict keys $times]] != [llength $corners]} {
        lappend unreached $name
        continue
    }
    set arrival($name) $times
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $macro_names $cell_name] >= 0} {
        lappend macro_pins $name
        continue
    }
    set clock_pin_of($cell_name) $name
    if {[string match $switched_pattern $cell_name]} {
        lappend switched_pins $name
    } else {
        lappend always_on_pins $name
    }
}
if {[llength $unreached] > 0} {
    fail_now "[llength $unreached] clock pins have no $clock_name arrival at every corner, the first [lindex $unreached 0]"
}

# ----------------------------------------------------------------------------
# Port registers, macro input registers and read registers
# ----------------------------------------------------------------------------

proc register_clock_pins {pins} {
    global clock_pin_of
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists clock_pin_of($cell_name)]} {
            lappend found $clock_pin_of($cell_name)
        }
    }
    return [lsort -unique $found]
}

set port_pins [register_clock_pins [concat \
    [get_fanout -from [get_ports $port_inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $port_outputs] -startpoints_only -flat]]]
if {[llength $port_pins] == 0} {
    fail_now "no register found on the port paths"
}

array set input_pins {}
array set read_pins {}
foreach cell $macro_cells {
    set macro [get_full_name $cell]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {$pin_name ni {A_CLK A_BIST_CLK A_DLY}} {
            lappend inputs $pin
        }
    }
    set input_pins($macro) [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
    set read_pins($macro) [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]
    if {[llength $input_pins($macro)] == 0 || [llength $read_pins($macro)] == 0} {
        fail_now "$macro: [llength $input_pins($macro)] input and [llength $read_pins($macro)] read registers found"
    }
}

# ----------------------------------------------------------------------------
# Group table
# ----------------------------------------------------------------------------

proc at {pin corner} {
    return [dict get $::arrival($pin) $corner]
}

proc spread {pins corner} {
    set values [lmap pin $pins {at $pin $corner}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high]
}

set all_pins [array names arrival]
set all_input_pins {}
set all_read_pins {}
foreach macro $macro_names {
    lappend all_input_pins {*}$input_pins($macro)
    lappend all_read_pins {*}$read_pins($macro)
}
set groups [list \
    "flip-flops, always-on" $always_on_pins \
    "flip-flops, switched"  $switched_pins \
    "macro clock pins"      $macro_pins \
    "port registers"        $port_pins \
    "macro input registers" [lsort -unique $all_input_pins] \
    "read registers"        [lsort -unique $all_read_pins] \
    "all sinks"             $all_pins]

puts "clock_window: $database, $clock_name, parasitics from $parasitics"
puts ""
puts [format "%-24s %6s   %-23s   %-23s" "" "" "slow corner (ns)" "fast corner (ns)"]
puts [format "%-24s %6s   %7s %7s %7s   %7s %7s %7s" group pins min mean max min mean max]
foreach {label pins} $groups {
    set line [format "%-24s %6d" $label [llength $pins]]
    foreach corner $corners {
        if {[llength $pins] == 0} {
            append line [format "   %7s %7s %7s" - - -]
        } else {
            append line [format "   %7.3f %7.3f %7.3f" {*}[spread $pins $corner]]
        }
    }
    puts $line
}
puts ""

# Each macro at the slow corner: its clock, its own input registers, the
# shared registers among its inputs and its read registers (a table only;
# the checks below judge the same figures)
proc is_shared {pin} {
    foreach pattern $::shared_inputs {
        if {[string match $pattern $pin]} {
            return 1
        }
    }
    return 0
}
puts "macros at the slow corner (ns): clock, own input registers, shared input registers, read registers"
puts [format "%-44s %6s   %5s %6s %6s   %5s %6s %6s   %5s %6s" \
    macro clock inputs min max shared min max reads min]
foreach macro [lsort $macro_names] {
    set own {}
    set shared {}
    foreach pin $input_pins($macro) {
        if {[is_shared $pin]} {
            lappend shared $pin
        } else {
            lappend own $pin
        }
    }
    set line [format "%-44s %6.3f" $macro [at $macro/A_CLK slow]]
    foreach pins [list $own $shared $read_pins($macro)] last [list 0 0 1] {
        if {[llength $pins] == 0} {
            append line [format "   %5d %6s" 0 -]
            if {!$last} {
                append line [format " %6s" -]
            }
            continue
        }
        lassign [spread $pins slow] min mean max
        append line [format "   %5d %6.3f" [llength $pins] $min]
        if {!$last} {
            append line [format " %6.3f" $max]
        }
    }
    puts $line
}
puts ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
set offenders {}

# A check whose target is tighter than the specification also prints the
# specification's limit and its own verdict against it.
proc judge {check corner figure limit faults {spec_limit ""} {spec_pass ""}} {
    global failures offenders
    set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]
    set line [format "%-24s %-6s %-22s %-18s %-6s" $check $corner $figure $limit $verdict]
    if {$spec_limit ne ""} {
        append line [format " %-18s %s" $spec_limit [expr {$spec_pass ? "pass" : "fail"}]]
    }
    puts [string trimright $line]
    if {[llength $faults] > 0} {
        lappend failures "$check $corner ($figure)"
        foreach fault [lrange [lsort -real -decreasing -index 0 $faults] 0 4] {
            lappend offenders [format "  %-22s %-6s %s" $check $corner [lindex $fault 1]]
        }
    }
}

puts [format "%-24s %-6s %-22s %-18s %-6s %-18s %s" check corner figure target result specification result]
set spec_pass 1

# Insertion window at the slow corner
lassign $window_ns low high
set faults {}
foreach pin $all_pins {
    set time [at $pin slow]
    if {$time < $low || $time > $high} {
        set off [expr {max($low - $time, $time - $high)}]
        lappend faults [list $off [format "%s at %.3f ns" $pin $time]]
    }
}
lassign [spread $all_pins slow] min mean max
lassign $spec_window_ns spec_low spec_high
set inside [expr {$min >= $spec_low && $max <= $spec_high}]
set spec_pass [expr {$spec_pass && $inside}]
judge "insertion window" slow [format "%.3f to %.3f" $min $max] "$low to $high" $faults \
    "$spec_low to $spec_high" $inside

# The specification defines the window at the slow corner only, so the
# fast corner's figure is printed and not judged.
lassign [spread $all_pins fast] min mean max
puts [format "%-24s %-6s %-22s %s" "insertion window" fast [format "%.3f to %.3f" $min $max] \
    "not judged, the window is defined at the slow corner"]

# Skew at every corner
foreach corner $corners {
    lassign [spread $all_pins $corner] min mean max
    set skew [expr {$max - $min}]
    set faults {}
    if {$skew > $skew_limit_ns} {
        foreach pin $all_pins {
            set time [at $pin $corner]
            if {$time == $min || $time == $max} {
                lappend faults [list $skew [format "%s at %.3f ns" $pin $time]]
            }
        }
    }
    set within [expr {$skew <= $spec_skew_ns}]
    set spec_pass [expr {$spec_pass && $within}]
    judge skew $corner [format "%.3f" $skew] "at most $skew_limit_ns" $faults "at most $spec_skew_ns" $within
}

# Port registers against their own mean, at every corner
foreach corner $corners {
    lassign [spread $port_pins $corner] min mean max
    set faults {}
    foreach pin $port_pins {
        set off [expr {abs([at $pin $corner] - $mean)}]
        if {$off > $port_spread_ns} {
            lappend faults [list $off [format "%s %+.3f ns from the mean %.3f" $pin \
                [expr {[at $pin $corner] - $mean}] $mean]]
        }
    }
    set worst [expr {max($max - $mean, $mean - $min)}]
    judge "port registers" $corner [format "%.3f from mean" $worst] "at most $port_spread_ns" $faults
}

# Macro clock ahead of its input registers, at the slow corner where input
# hold binds
lassign $macro_lead_ns low high
set faults {}
set leads {}
foreach macro [lsort [array names input_pins]] {
    set macro_time [at $macro/A_CLK slow]
    foreach pin $input_pins($macro) {
        set lead [expr {[at $pin slow] - $macro_time}]
        lappend leads $lead
        set limit $high
        foreach pattern $shared_inputs {
            if {[string match $pattern $pin]} {
                set limit 1e9
            }
        }
        if {$lead < $low || $lead > $limit} {
            set off [expr {max($low - $lead, $lead - $limit)}]
            lappend faults [list $off [format "%s leads %s by %.3f ns" $macro $pin $lead]]
        }
    }
}
judge "macro lead on inputs" slow \
    [format "%.3f to %.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] \
    "$low to $high" $faults

# Read registers never clocked before their macro, at every corner
foreach corner $corners {
    set faults {}
    set lags {}
    foreach macro [lsort [array names read_pins]] {
        set macro_time [at $macro/A_CLK $corner]
        foreach pin $read_pins($macro) {
            set lag [expr {[at $pin $corner] - $macro_time}]
            lappend lags $lag
            if {$lag < 0.0} {
                lappend faults [list [expr {-$lag}] [format "%s clocked %.3f ns before %s" $pin [expr {-$lag}] $macro]]
            }
        }
    }
    judge "read register order" $corner [format "%.3f least lag" [tcl::mathfunc::min {*}$lags]] \
        "at least 0" $faults
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $offenders] > 0} {
    puts ""
    puts "worst offenders:"
    puts [join $offenders \n]
}
puts ""
puts [format "clock_window: window %s to %s ns and skew %s ns of the specification: %s" \
    {*}$spec_window_ns $spec_skew_ns [expr {$spec_pass ? "pass" : "fail"}]]
if {[llength $failures] > 0} {
    fail_now [join $failures ", "]
}
puts "clock_window: PASS"
