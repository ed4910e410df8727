# ============================================================================
# views.tcl -- hand-off views of the routed block
# ============================================================================

source $::env(FLOW_COMMON)

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set step        [setting VIEWS_STEP ""]
set views_dir   [file normalize [setting VIEWS_DIR build/views]]
set views_db    [file normalize [setting VIEWS_DB $build_dir/9_final.odb]]
set views_gds   [setting VIEWS_GDS $build_dir/9_final.gds]
set flow_spef   [setting VIEWS_SPEF $build_dir/9_final.spef]
set parasitics  [setting VIEWS_PARASITICS extract]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# The kit has no -40 C view of the SRAMs, so the fast corner takes their
# -55 C view. The corner SPEF are the nominal extraction with its
# capacitance scaled as sign-off reads it (rc_cap_scale), and resistance
# left as extracted.
#        corner  cells            macros           C
set corners [list \
    slow    slow_1p08V_125C  slow_1p08V_125C  [dict get $rc_cap_scale slow] \
    fast    fast_1p32V_m40C  fast_1p32V_m55C  [dict get $rc_cap_scale fast] \
    typ     typ_1p20V_25C    typ_1p20V_25C    1.00 \
]
set corner_names [lmap {name cells macros c_scale} $corners {set name}]
set modes {func_on func_off}
set physical_cells {sg13g2_fill_* sg13g2_decap_*}
set model_sdc_dir  $views_dir/timing_model_sdc
set compare_dir    $views_dir/checks

# Ports whose arcs are compared between each timing model and the block
#                  port          clock  direction
set compare_ports {
                   desc_valid    clk    input
                   desc_data[0]  clk    input
                   paddr[2]      pclk   input
                   pwdata[0]     pclk   input
                   desc_ready    clk    output
                   res_valid     clk    output
                   res_data[0]   clk    output
                   prdata[0]     pclk   output
                   pready        pclk   output
}
set compare_tolerance_ns 0.05

proc corner_field {corner index} {
    foreach {name cells macros c_scale} $::corners {
        if {$name eq $corner} {
            return [lindex [list $cells $macros $c_scale] $index]
        }
    }
    utl::error FLW 90 "unknown corner '$corner', expected one of: $::corner_names"
}

proc read_corner_libraries {corner} {
    global platform_dir sram_dir macro_masters
    read_liberty $platform_dir/lib/sg13g2_stdcell_[corner_field $corner 0].lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_[corner_field $corner 1].lib
    }
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        utl::error FLW 91 "$path is missing or empty"
    }
}

proc spef_file {corner} {
    return $::views_dir/brolga_ple_$corner.spef
}

# Files of the committed SDC: each mode file and the Tcl files that it
# sources beside itself.
proc constraint_files {} {
    set constraints_dir [file normalize constraints]
    set files {}
    foreach mode {func_on func_off shift bist} {
        set sdc $constraints_dir/$mode.sdc
        require_file $sdc
        lappend files $sdc
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        foreach {match name} [regexp -all -inline -line {^\s*source\s+\$constraints_dir/(\S+)} $text] {
            lappend files $constraints_dir/$name
        }
    }
    return [lsort -unique $files]
}

# Arc values at a port, from the timer's slack with zero outside delay, no
# uncertainty and 10 fF on outputs: setup and hold time at an input,
# longest and shortest clock to output at an output. The committed port
# budgets hang on a register's clock pin, which a model has not got, so
# they are replaced on the compared ports in both sessions.
proc measure_ports {{spef ""}} {
    set_clock_uncertainty 0.0 [all_clocks]
    foreach {port clock direction} $::compare_ports {
        set pin [get_ports $port]
        if {$direction eq "input"} {
            unset_input_delay $pin
            set_input_delay 0.0 -clock $clock $pin
        } else {
            unset_output_delay $pin
            set_output_delay 0.0 -clock $clock $pin
            set_load 0.010 $pin
        }
    }

    # A port load set after read_spef keeps the reduced parasitics of the
    # load before it, so they are read again.
    if {$spef ne ""} {
        read_spef $spef
    }

    set values {}
    foreach {port clock direction} $::compare_ports {
        set pin [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set ends [find_timing_paths $option $pin -path_delay $delay -group_path_count 1]
            if {[llength $ends] == 0} {
                utl::error FLW 113 "no $delay path $option $port"
            }
            set slack($delay) [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        }
        if {$direction eq "input"} {
            lappend values $port setup [expr {$period - $slack(max)}] hold [expr {-$slack(min)}]
        } else {
            lappend values $port clock_to_output_max [expr {$period - $slack(max)}] \
                clock_to_output_min $slack(min)
        }
    }
    return $values
}

# Setup or hold time of each check arc {pin clock type edge}, from the
# timer's slack with zero input delay on the capturing clock. An arc that
# the SDC leaves untimed (a false hold path) gets no value.
proc measure_checks {arcs} {
    set_clock_uncertainty 0.0 [all_clocks]
    set values [dict create]
    foreach clock [lsort -unique [lmap arc $arcs {lindex $arc 1}]] {
        set period [get_property [get_clocks $clock] period]
        set clock_arcs [lsearch -all -inline -index 1 $arcs $clock]
        foreach pin [lsort -unique [lmap arc $clock_arcs {lindex $arc 0}]] {
            unset_input_delay [get_ports $pin]
            set_input_delay 0.0 -clock $clock [get_ports $pin]
        }
        foreach arc $clock_arcs {
            lassign $arc pin clock type edge
            set delay [expr {$type eq "setup" ? "max" : "min"}]
            set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
                -path_delay $delay -group_path_count 1]
            if {[llength $ends] == 0} {
                continue
            }
            set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
            dict set values $arc [expr {$type eq "setup" ? $period - $slack : -$slack}]
        }
    }
    return $values
}

set steps {abstract parasitics model compare check netlist supplies sdc}
if {$step ni $steps} {
    utl::error FLW 103 "VIEWS_STEP must be one of: $steps, not '$step'"
}

# ----------------------------------------------------------------------------
# Abstract, netlists, SDC, UPF and GDS
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
    require_file $views_db
    read_db $views_db

    write_abstract_lef -bloat_occupied_layers $views_dir/brolga_ple.lef

    # Fill and decap cells have no function, so the netlist for simulation
    # and timing leaves them out. The netlist with supplies keeps every cell
    # for LVS.
    set removed {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $physical_cells {
                if {[string match $pattern [$master getName]]} {
                    lappend removed [$master getName]
                }
            }
        }
    }
    if {[llength $removed] > 0} {
        write_verilog -remove_cells $removed $views_dir/brolga_ple.v
    } else {
        write_verilog $views_dir/brolga_ple.v
    }
    write_verilog -include_pwr_gnd $views_dir/brolga_ple.pg.v
    puts "views: netlists written, fill and decap masters left out of brolga_ple.v: [llength $removed]"

    # Supply pins of every instance, for the read-back of brolga_ple.pg.v
    file mkdir $compare_dir
    set channel [open $compare_dir/supplies.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                set net [$iterm getNet]
                lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
            }
        }
        puts $channel [list [$inst getName] [[$inst getMaster] getName] $pins]
    }
    close $channel

    foreach file [constraint_files] {
        file copy -force $file $views_dir
    }
    file copy -force constraints/brolga_ple.upf $views_dir
    puts "views: SDC and UPF copied"

    # set_driving_cell on the clock port would go into every arc of the
    # timing models, so they are written from a copy of the SDC without it.
    file mkdir $model_sdc_dir
    set dropped 0
    foreach file [constraint_files] {
        set channel [open $file]
        set lines [split [read $channel] "\n"]
        close $channel
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        incr dropped [expr {[llength $lines] - [llength $kept]}]
        set channel [open $model_sdc_dir/[file tail $file] w]
        puts -nonewline $channel [join $kept "\n"]
        close $channel
    }
    puts "views: set_driving_cell lines left out of the timing-model SDC: $dropped"

    if {$views_gds eq ""} {
        puts "views: GDS not part of this run"
    } elseif {[file isfile $views_gds]} {
        file copy -force $views_gds $views_dir/brolga_ple.gds
        puts "views: GDS copied from $views_gds"
    } else {
        puts "views: no GDS at $views_gds yet"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$step eq "parasitics"} {
    require_file $views_db
    read_corner_libraries slow
    read_db $views_db
    set block [ord::get_db_block]
    set nominal $views_dir/brolga_ple_nominal.spef

    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    # The flow's own extraction is taken when it is newer than the database.
    if {$parasitics eq "extract"} {
        if {$routed == 0} {
            utl::error FLW 92 "$views_db has no routed signal wires to extract"
        }
        if {[file isfile $flow_spef] && [file mtime $flow_spef] >= [file mtime $views_db]} {
            file copy -force $flow_spef $nominal
            puts "views: parasitics of the flow taken from $flow_spef"
        } else {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $extract_rules
            write_spef $nominal
            puts "views: parasitics extracted from $routed routed nets with [file tail $extract_rules]"
        }
    } elseif {$parasitics eq "placement"} {
        # Development only: the views of an unrouted database carry
        # placement estimates, and say so in the log.
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement -spef_file $nominal
        puts "views: WARNING parasitics are placement estimates, not an extraction"
    } else {
        utl::error FLW 93 "VIEWS_PARASITICS must be extract or placement, not '$parasitics'"
    }
    require_file $nominal

    # Corner SPEF differ from the nominal one only in their C_UNIT line.
    set channel [open $nominal]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    set header_end [string first "*NAME_MAP" $text]
    if {$header_end < 0} {
        set header_end [string first "*PORTS" $text]
    }
    if {$header_end < 0} {
        utl::error FLW 94 "no end of the header found in $nominal"
    }
    foreach corner $corner_names {
        set header [string range $text 0 [expr {$header_end - 1}]]
        if {![regexp -line {^\*C_UNIT (\S+) (\S+)\s*$} $header -> value name]} {
            utl::error FLW 112 "no C_UNIT line in the header of $nominal"
        }
        regsub -line {^\*C_UNIT .*$} $header "*C_UNIT [expr {$value * [corner_field $corner 2]}] $name" header
        set channel [open [spef_file $corner] w]
        fconfigure $channel -translation binary
        puts -nonewline $channel $header
        puts -nonewline $channel [string range $text $header_end end]
        close $channel
        puts "views: [file tail [spef_file $corner]] with C x [corner_field $corner 2]"
    }
    file delete $nominal
}

# ----------------------------------------------------------------------------
# Timing models, one mode and corner a session
# ----------------------------------------------------------------------------

if {$step eq "model"} {
    set mode [setting VIEWS_MODE ""]
    set corner [setting VIEWS_CORNER ""]
    if {$mode ni $modes || $corner ni $corner_names} {
        utl::error FLW 95 "VIEWS_MODE must be one of: $modes, VIEWS_CORNER one of: $corner_names"
    }
    require_file $views_db
    require_file [spef_file $corner]
    require_file $model_sdc_dir/$mode.sdc

    read_corner_libraries $corner
    read_db $views_db
    read_spef [spef_file $corner]
    set ::env(FLOW_SDC) $model_sdc_dir/$mode.sdc
    read_constraints

    # write_timing_model takes an output's arrival at the SDC's load and
    # takes off the driver's delay at the block's own net capacitance
    # alone, so every table would carry the SDC load on top of the chip's.
    # The outputs are left unloaded while the model is written.
    set_load 0.0 [all_outputs]

    # The SDC's set_load after read_spef is timed wrongly until the
    # parasitics are read again.
    read_spef [spef_file $corner]

    report_worst_slack -max
    report_worst_slack -min
    set library brolga_ple_${mode}_${corner}
    set model $views_dir/$library.lib
    write_timing_model -library_name $library -cell_name brolga_ple $model
    require_file $model

    # write_timing_model gives the supply ports as signal inputs. They are
    # rewritten as supply pins, as in the kit's SRAM views.
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        utl::error FLW 104 "$library.lib has no nom_voltage"
    }
    set supplies [list $supply_always_on primary_power $voltage \
                       $supply_switched  primary_power $voltage \
                       $supply_ground    primary_ground 0.0]
    set voltage_maps ""
    foreach {supply type level} $supplies {
        set pattern "(\\n\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
        set replacement "\\1pg_pin($supply) \{\\1  pg_type : $type;\\1  voltage_name : $supply;\\1\}"
        if {[regsub $pattern $text $replacement text] != 1} {
            utl::error FLW 105 "$library.lib has no plain input pin $supply to make a supply pin"
        }
        append voltage_maps "\n  voltage_map ($supply, $level);"
    }
    regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1$voltage_maps" text

    file mkdir $compare_dir
    set channel [open $compare_dir/$library.block w]
    puts $channel [list clocks [lmap clock {clk pclk} {list $clock [get_property [get_clocks $clock] period]}]]
    puts $channel [list values [measure_ports [spef_file $corner]]]
    close $channel

    # Derate of the check arcs
    # write_timing_model ignores set_timing_derate, and a derate of cell and
    # net delays at the chip never reaches a setup or hold arc, so each check
    # arc is raised by what the SDC's derates add to the block's own path
    # (late data, early clock for setup, the reverse for hold). The delay
    # arcs stay plain, so the chip's own derate applies to them once.
    set lines [split $text "\n"]
    set arcs {}
    set arc_lines {}
    set pin ""
    set clock ""
    set type ""
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clock ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> timing_type]} {
            set type ""
            if {[regexp {^(setup|hold)_rising$} $timing_type -> type]} {
            } elseif {[regexp {^(setup|hold|recovery|removal)_} $timing_type]} {
                utl::error FLW 124 "$library.lib has a $timing_type arc on $pin, which has no derate correction"
            }
        } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {$template ne "scalar"} {
                utl::error FLW 125 "$library.lib has a $template $type table on $pin, expected a scalar"
            }
        } elseif {$type ne "" && [regexp {^\s*values\("([-0-9.e]+)"\);} $line -> value]} {
            lappend arcs [list $pin $clock $type $edge]
            lappend arc_lines $index $value
        }
    }
    set derated [measure_checks $arcs]
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }
    set plain [measure_checks $arcs]

    # Where the timer's path without derates is not the model's own (the
    # asynchronous inputs, timed through a max delay that ignores clock
    # latency), the difference is not the model's, so the arc is left and
    # named in the log.
    set untimed {}
    set excepted {}
    set largest 0.0
    set worst_offset 0.0
    foreach arc $arcs {index value} $arc_lines {
        set name [join [lrange $arc 0 3] " "]
        if {![dict exists $derated $arc] && ![dict exists $plain $arc]} {
            lappend untimed $name
            continue
        }
        if {![dict exists $derated $arc] || ![dict exists $plain $arc]} {
            utl::error FLW 126 "$library.lib: the $name arc is timed with or without the derates, not both"
        }
        set offset [expr {abs([dict get $plain $arc] - $value)}]
        if {$offset > 0.01} {
            lappend excepted $name
            continue
        }
        set added [expr {[dict get $derated $arc] - [dict get $plain $arc]}]
        if {$added < -1e-6} {
            utl::error FLW 127 "$library.lib: the derates shorten the $name arc by [format %.3f [expr {-$added}]] ns"
        }
        set largest [expr {max($largest, $added)}]
        set worst_offset [expr {max($worst_offset, $offset)}]
        lset lines $index [regsub {values\("[^"]*"\)} [lindex $lines $index] \
            [format {values("%.5f")} [expr {$value + $added}]]]
    }
    set text [join $lines "\n"]
    puts [format "views: %d of %d check arcs raised by the derates, by up to %.3f ns" \
        [expr {[llength $arcs] - [llength $untimed] - [llength $excepted]}] [llength $arcs] $largest]
    puts [format "views: their paths without derates within %.3f ns of write_timing_model" $worst_offset]
    puts "views: [llength $untimed] check arcs untimed by the SDC, left as written: [join $untimed {, }]"
    puts "views: [llength $excepted] check arcs through an SDC exception, left as written: [join $excepted {, }]"

    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    puts "views: $library.lib written"
}

# ----------------------------------------------------------------------------
# Timing model against the block, one mode and corner a session
# ----------------------------------------------------------------------------

# Each model is timed in a session of its own. With several corners loaded,
# the fast model was given the slow clock-to-output.
if {$step eq "compare"} {
    set mode [setting VIEWS_MODE ""]
    set corner [setting VIEWS_CORNER ""]
    set library brolga_ple_${mode}_${corner}
    set model [setting VIEWS_MODEL $views_dir/$library.lib]
    require_file $model
    require_file $views_dir/brolga_ple.lef
    require_file $views_dir/brolga_ple.v
    require_file $compare_dir/$library.block
    set channel [open $compare_dir/$library.block]
    array set block [read $channel]
    close $channel

    # Wrapper with the block's own ports
    set channel [open $views_dir/brolga_ple.v]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend declarations $direction $range $name
        } elseif {[llength $declarations] > 0 && [regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $channel
    set wrapper $compare_dir/$library.wrapper.v
    set channel [open $wrapper w]
    puts $channel "module brolga_ple_wrapper ([join [lmap {direction range name} $declarations {set name}] {, }]);"
    foreach {direction range name} $declarations {
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  brolga_ple u_block ([join [lmap {direction range name} $declarations {format {.%s(%s)} $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_lef $tech_lef
    read_lef $views_dir/brolga_ple.lef
    read_liberty $model
    read_verilog $wrapper
    link_design brolga_ple_wrapper
    foreach clock $block(clocks) {
        create_clock -name [lindex $clock 0] -period [lindex $clock 1] [get_ports [lindex $clock 0]]
    }

    # With ideal clocks the timer takes the model's clock tree path out of
    # its clock-to-output arcs and adds it nowhere.
    set_propagated_clock [all_clocks]

    # The SDC's derates are applied as the chip's timing would apply its
    # own. They scale the model's delay arcs and leave its check arcs,
    # which carry the block's derate already.
    set channel [open $model_sdc_dir/clocks.tcl]
    set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $channel]]
    close $channel
    if {[llength $derates] == 0} {
        utl::error FLW 122 "no set_timing_derate in the SDC"
    }
    foreach line $derates {
        eval $line
    }
    set model_values [measure_ports]

    set failed 0
    puts [format "views: %-8s %-6s %-14s %-20s %9s %9s %9s" mode corner port arc block model diff]
    foreach {port arc_a block_a arc_b block_b} $block(values) {model_port arc_a2 model_a arc_b2 model_b} $model_values {
        foreach arc [list $arc_a $arc_b] block_value [list $block_a $block_b] model_value [list $model_a $model_b] {
            set diff [expr {$model_value - $block_value}]
            set verdict [expr {abs($diff) <= $compare_tolerance_ns ? "" : "over"}]
            if {$verdict ne ""} {
                incr failed
            }
            puts [format "views: %-8s %-6s %-14s %-20s %9.3f %9.3f %+9.3f %s" $mode $corner $port $arc \
                $block_value $model_value $diff $verdict]
        }
    }
    if {$failed > 0} {
        utl::error FLW 114 "$library.lib differs from the block by more than $compare_tolerance_ns ns on $failed arcs"
    }
    puts "views: $library.lib agrees with the block within $compare_tolerance_ns ns on [expr {[llength $model_values] / 5 * 2}] arcs"
}

# ----------------------------------------------------------------------------
# Read-back of the abstract and the timing models
# ----------------------------------------------------------------------------

if {$step eq "check"} {
    foreach netlist {brolga_ple.v brolga_ple.pg.v} {
        require_file $views_dir/$netlist
        set channel [open $views_dir/$netlist]
        set text [read $channel 200000]
        close $channel
        if {![regexp {module brolga_ple\s*\(([^;]*)\);} $text -> port_text]} {
            utl::error FLW 96 "no module brolga_ple in $netlist"
        }
        set ports($netlist) [lsort [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_text]]
    }
    set module_ports $ports(brolga_ple.v)
    set supplies [list $supply_always_on $supply_switched $supply_ground]
    if {[lsort [concat $module_ports $supplies]] ne $ports(brolga_ple.pg.v)} {
        utl::error FLW 106 "brolga_ple.pg.v ports are not those of brolga_ple.v and $supplies"
    }

    read_lef $tech_lef
    read_lef $views_dir/brolga_ple.lef
    set master [[ord::get_db] findMaster brolga_ple]
    if {$master eq "NULL"} {
        utl::error FLW 97 "brolga_ple.lef has no macro brolga_ple"
    }
    set lef_bits {}
    set lef_supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            lappend lef_supplies "$name [$mterm getSigType] [lsort -unique $layers]"
        } else {
            lappend lef_bits $name
        }
    }
    set lef_bits [lsort $lef_bits]
    set expected_supplies [list "$supply_always_on POWER TopMetal1" \
        "$supply_switched POWER TopMetal1" "$supply_ground GROUND TopMetal1"]
    if {[lsort $lef_supplies] ne [lsort $expected_supplies]} {
        utl::error FLW 98 "LEF supply pins are {$lef_supplies}, expected {$expected_supplies}"
    }
    if {[lsort -unique [lmap bit $lef_bits {regsub {\[\d+\]$} $bit ""}]] ne $module_ports} {
        utl::error FLW 99 "LEF signal pins differ from the netlist ports"
    }
    set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $blocked} {
            utl::error FLW 110 "brolga_ple.lef has no obstruction on $layer"
        }
    }
    if {"TopMetal2" in $blocked} {
        utl::error FLW 111 "brolga_ple.lef blocks TopMetal2, which the block leaves to the chip"
    }
    puts "views: brolga_ple.lef has [llength $lef_bits] signal pins and [llength $lef_supplies] supply pins on TopMetal1"

    # Every model is read back and must hold exactly the abstract's pins.
    foreach mode $modes {
        foreach corner $corner_names {
            set library brolga_ple_${mode}_${corner}
            require_file $views_dir/$library.lib
            read_liberty $views_dir/$library.lib
            if {[llength [get_lib_cells -quiet $library/brolga_ple]] != 1} {
                utl::error FLW 100 "$library.lib has no cell brolga_ple"
            }
            set names [lmap pin [get_lib_pins -quiet $library/brolga_ple/*] {get_name $pin}]
            set buses [lsort -unique [lmap name [lsearch -all -inline -glob $names {*\[*}] {
                regsub {\[\d+\]$} $name ""
            }]]
            set bits {}
            foreach name $names {
                if {$name ni $buses} {
                    lappend bits $name
                }
            }
            set bits [lsort $bits]
            if {$bits ne $lef_bits} {
                utl::error FLW 101 "$library.lib pins differ from the pins of brolga_ple.lef"
            }
            set channel [open $views_dir/$library.lib]
            set text [read $channel]
            close $channel
            foreach supply $supplies {
                if {![regexp "pg_pin\\($supply\\)" $text]} {
                    utl::error FLW 107 "$library.lib has no supply pin $supply"
                }
            }
            puts "views: $library.lib read back, [llength $bits] signal pins"
        }
    }

    foreach file [concat [list $views_dir/brolga_ple.upf] \
            [lmap file [constraint_files] {file join $views_dir [file tail $file]}]] {
        require_file $file
    }
    if {$views_gds ne ""} {
        require_file $views_dir/brolga_ple.gds
    }
    puts "views: UPF and [llength [constraint_files]] SDC files present"

    set channel [open $views_dir/manifest.txt w]
    puts $channel "database    $views_db"
    puts $channel "parasitics  [expr {$parasitics eq "extract" ? "extracted with [file tail $extract_rules]" : "placement estimate, not for hand-off"}]"
    puts $channel "clock tree  [expr {$::clock_tree_built ? "propagated" : "ideal, not for hand-off"}]"
    puts $channel ""
    foreach file [lsort [glob -types f -directory $views_dir *]] {
        if {[file tail $file] ne "manifest.txt"} {
            puts $channel [format "%-32s %12d" [file tail $file] [file size $file]]
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Netlist linked against the kit, parasitics read onto it
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_corner_libraries slow
    require_file $views_dir/brolga_ple.v
    read_verilog $views_dir/brolga_ple.v
    link_design brolga_ple
    puts "views: brolga_ple.v linked, [llength [get_cells *]] instances"
    # A driver without parasitics is allowed only where nothing loads it
    # (an unread input port).
    foreach corner $corner_names {
        require_file [spef_file $corner]
        utl::teeStringBegin
        read_spef [spef_file $corner]
        report_parasitic_annotation -report_unannotated
        set text [utl::teeStringEnd]
        if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $text]} {
            utl::error FLW 102 "[file tail [spef_file $corner]] was not read cleanly"
        }
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $text -> count names partial]} {
            utl::error FLW 108 "no annotation summary after reading [file tail [spef_file $corner]]"
        }
        set loaded {}
        foreach name $names {
            if {[llength [get_ports -quiet $name]] == 1} {
                set net [get_nets $name]
            } else {
                set net [get_nets -of_objects [get_pins $name]]
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] > 0} {
                lappend loaded $name
            }
        }
        if {[llength $loaded] > 0 || $partial > 0} {
            utl::error FLW 109 "[file tail [spef_file $corner]] leaves loaded drivers without parasitics: $loaded"
        }
        puts "views: [file tail [spef_file $corner]] read onto the netlist, $count unloaded drivers without parasitics"
    }
}

# ----------------------------------------------------------------------------
# Netlist with supplies and the UPF
# ----------------------------------------------------------------------------

if {$step eq "supplies"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_corner_libraries slow
    require_file $views_dir/brolga_ple.pg.v
    require_file $compare_dir/supplies.txt

    # The timer's reader has no supply pins on the kit's cells and names
    # each one in a warning, so only the instances are counted here and the
    # supply connections are read from the text below.
    suppress_message STA 201
    read_verilog $views_dir/brolga_ple.pg.v
    link_design brolga_ple
    set linked [llength [[ord::get_db_block] getInsts]]

    set channel [open $compare_dir/supplies.txt]
    set expected [dict create]
    while {[gets $channel line] >= 0} {
        lassign $line name master pins
        dict set expected [string map {\\[ [ \\] ]} $name] [list $master $pins]
    }
    close $channel
    if {$linked != [dict size $expected]} {
        utl::error FLW 115 "brolga_ple.pg.v links $linked instances, the database has [dict size $expected]"
    }

    set channel [open $views_dir/brolga_ple.pg.v]
    set text [read $channel]
    close $channel
    set statements [regexp -all -inline {\n ([A-Za-z_]\w*) (\\\S+ |\w+) \(([^;]*)\);} $text]
    set instance_count 0
    set pin_count 0
    set faults {}
    foreach {match master name connections} $statements {
        set name [string trim [string trimleft $name "\\"]]
        if {![dict exists $expected $name]} {
            lappend faults "$name is not in the database"
            continue
        }
        incr instance_count
        lassign [dict get $expected $name] expected_master pins
        set found {}
        foreach {match pin net} [regexp -all -inline {\.(\\\S+ |\w+)\s*\(([^()]*)\)} $connections] {
            set pin [string trim [string trimleft $pin "\\"]]
            if {[dict exists $pins $pin]} {
                dict set found $pin [string trim $net]
            }
        }
        if {$master ne $expected_master || [lsort -stride 2 $found] ne [lsort -stride 2 $pins]} {
            lappend faults "$name: $master {$found} against $expected_master {$pins}"
        }
        incr pin_count [dict size $found]
    }
    if {$instance_count != [dict size $expected]} {
        lappend faults "[expr {[dict size $expected] - $instance_count}] instances of the database not found"
    }
    if {[llength $faults] > 0} {
        utl::error FLW 116 "brolga_ple.pg.v differs from the database in [llength $faults] places, the first: [lindex $faults 0]"
    }
    puts "views: brolga_ple.pg.v read back, $instance_count instances, $pin_count supply pins as in the database"

    # UPF read by its own commands
    set upf [interp create -safe]
    set ::upf_commands {}
    proc upf_record {command args} {
        lappend ::upf_commands [concat [list $command] $args]
    }
    foreach command {upf_version set_design_top set_scope create_supply_port create_supply_net
            connect_supply_net create_supply_set create_power_domain add_power_state set_isolation} {
        interp alias $upf $command {} upf_record $command
    }
    require_file $views_dir/brolga_ple.upf
    set channel [open $views_dir/brolga_ple.upf]
    if {[catch {$upf eval [read $channel]} message]} {
        utl::error FLW 117 "brolga_ple.upf: $message"
    }
    close $channel
    interp delete $upf

    set supply_ports {}
    set domains [dict create]
    set supply_sets [dict create]
    set isolation_signals {}
    foreach entry $::upf_commands {
        set arguments [lrange $entry 1 end]
        switch [lindex $entry 0] {
            create_supply_port {
                lappend supply_ports [lindex $arguments 0]
            }
            create_supply_set {
                foreach {option value} [lrange $arguments 1 end] {
                    if {$option eq "-function" && [lindex $value 0] eq "power"} {
                        dict set supply_sets [lindex $arguments 0] [lindex $value 1]
                    }
                }
            }
            create_power_domain {
                set domain [lindex $arguments 0]
                set options [lsearch -inline -all -not -regexp [lrange $arguments 1 end] {^-(include_scope|update)$}]
                if {"-include_scope" in $arguments} {
                    dict set domains $domain elements .
                }
                foreach {option value} $options {
                    switch -- $option {
                        -elements {dict set domains $domain elements $value}
                        -supply   {dict set domains $domain supply [lindex $value 1]}
                    }
                }
            }
            set_isolation {
                set index [lsearch -exact $arguments -isolation_signal]
                if {$index >= 0} {
                    lappend isolation_signals [lindex $arguments [expr {$index + 1}]]
                }
            }
        }
    }
    set domain_power [dict create]
    dict for {domain entry} $domains {
        if {![dict exists $entry elements] || ![dict exists $entry supply]} {
            utl::error FLW 123 "brolga_ple.upf gives domain $domain no elements or no primary supply"
        }
        dict set domain_power [dict get $entry elements] [dict get $entry supply]
    }
    set supplies [list $supply_always_on $supply_switched $supply_ground]
    if {[lsort $supply_ports] ne [lsort $supplies]} {
        utl::error FLW 118 "brolga_ple.upf supply ports {$supply_ports}, expected {$supplies}"
    }

    # The netlist is flat, so an element of a domain is the prefix of its
    # instances. Fill and decap cells belong to no element.
    set domain_faults {}
    set domain_counts [dict create]
    dict for {name entry} $expected {
        lassign $entry master pins
        set physical 0
        foreach pattern $physical_cells {
            set physical [expr {$physical || [string match $pattern $master]}]
        }
        if {$physical} {
            continue
        }
        set domain "."
        dict for {elements supply} $domain_power {
            foreach element $elements {
                if {[string match "[string map {/ .} $element].*" $name]} {
                    set domain $elements
                }
            }
        }
        set power [dict get $supply_sets [dict get $domain_power $domain]]
        dict incr domain_counts $domain
        dict for {pin net} $pins {
            if {[string match VDD* $pin] && $net ne $power} {
                lappend domain_faults "$name/$pin on $net, its domain's supply is $power"
            }
        }
    }
    if {[llength $domain_faults] > 0} {
        utl::error FLW 119 "[llength $domain_faults] supply pins off their UPF domain, the first: [lindex $domain_faults 0]"
    }
    # An isolation signal is a register of the flat netlist or a net of it.
    foreach signal [lsort -unique $isolation_signals] {
        set flat [string map {/ .} $signal]
        if {![dict exists $expected ${flat}_reg] && [string first "wire $flat;" $text] < 0
                && [string first "wire \\$flat ;" $text] < 0} {
            utl::error FLW 120 "isolation signal $signal is neither a register nor a net of brolga_ple.pg.v"
        }
    }
    puts "views: brolga_ple.upf read, [dict size $domain_power] domains ([join [lmap {domain count} $domain_counts {format "%s %d" $domain $count}] {, }] logic instances) agree with brolga_ple.pg.v, isolation signals [lsort -unique $isolation_signals] found"
}

# ----------------------------------------------------------------------------
# SDC of each mode read onto the netlist
# ----------------------------------------------------------------------------

if {$step eq "sdc"} {
    set mode [setting VIEWS_MODE ""]
    if {$mode ni {func_on func_off shift bist}} {
        utl::error FLW 121 "VIEWS_MODE must be one of: func_on func_off shift bist, not '$mode'"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_corner_libraries slow
    require_file $views_dir/brolga_ple.v
    read_verilog $views_dir/brolga_ple.v
    link_design brolga_ple
    read_spef [spef_file slow]

    require_file $views_dir/$mode.sdc
    set ::env(FLOW_SDC) $views_dir/$mode.sdc
    read_constraints
    read_spef [spef_file slow]
    check_constraints $compare_dir/check_setup_$mode.txt
    puts "views: $mode.sdc read onto brolga_ple.v without a warning, check_setup clean"
    report_worst_slack -max
    report_worst_slack -min
}
