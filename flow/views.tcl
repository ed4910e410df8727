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
# -55 C view. The flow's extraction rules are nominal only. The slow and fast
# SPEF scale them by the median spread of the kit's max and min rule sets
# (resistance 17%, capacitance 11%).
#        corner  cells            macros           R     C
set corners {
    slow    slow_1p08V_125C  slow_1p08V_125C  1.17  1.11
    fast    fast_1p32V_m40C  fast_1p32V_m55C  0.83  0.89
    typ     typ_1p20V_25C    typ_1p20V_25C    1.00  1.00
}
set corner_names [lmap {name cells macros r_scale c_scale} $corners {set name}]
set modes {func_on func_off}
set physical_cells {sg13g2_fill_* sg13g2_decap_*}
set model_sdc_dir  $views_dir/timing_model_sdc

proc corner_field {corner index} {
    foreach {name cells macros r_scale c_scale} $::corners {
        if {$name eq $corner} {
            return [lindex [list $cells $macros $r_scale $c_scale] $index]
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

set steps {abstract parasitics model check netlist}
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

    # Corner SPEF differ from the nominal one only in their units.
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
        foreach {unit scale} [list R [corner_field $corner 2] C [corner_field $corner 3]] {
            if {![regexp -line "^\\*${unit}_UNIT (\\S+) (\\S+)\\s*$" $header -> value name]} {
                utl::error FLW 112 "no ${unit}_UNIT line in the header of $nominal"
            }
            regsub -line "^\\*${unit}_UNIT .*$" $header "*${unit}_UNIT [expr {$value * $scale}] $name" header
        }
        set channel [open [spef_file $corner] w]
        fconfigure $channel -translation binary
        puts -nonewline $channel $header
        puts -nonewline $channel [string range $text $header_end end]
        close $channel
        puts "views: [file tail [spef_file $corner]] with R x [corner_field $corner 2], C x [corner_field $corner 3]"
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
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    puts "views: $library.lib written"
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
