# ============================================================================
# pbb_cells.tcl -- instances powered by VDD_PBB and their outputs
# ============================================================================

# SIM_DB=DATABASE SIM_CELLS=FILE [SIM_MACROS=FILE] openroad -exit scripts/pbb_cells.tcl
#
# One line per instance whose power pin is on the switched supply:
#   instance master output_pin ...
# Fill, tap and decap cells have no output and are counted only.
# SIM_MACROS gets one line per macro: instance master switched|always_on

source $::env(FLOW_CONFIG)

foreach name {SIM_DB SIM_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL switched cells: $name is not set"
        exit 1
    }
}
if {![file exists $::env(SIM_DB)]} {
    puts "FAIL switched cells: database $::env(SIM_DB) not found"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SIM_DB)

set block [ord::get_db_block]
set supply [$block findNet $supply_switched]
if {$supply eq "NULL"} {
    puts "FAIL switched cells: net $supply_switched not found"
    exit 1
}

set file [open $::env(SIM_CELLS) w]
set macros {}
set listed 0
set silent 0
set pins 0
set unpowered {}
foreach inst [$block getInsts] {
    set power {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type eq "POWER"} {
            lappend power [$iterm getNet]
        } elseif {$type ne "GROUND" && [$iterm getIoType] eq "OUTPUT"} {
            lappend outputs [[$iterm getMTerm] getName]
        }
    }
    if {[llength $power] == 0 || [lsearch -exact $power "NULL"] >= 0} {
        if {[llength $outputs] > 0} {
            lappend unpowered [$inst getName]
        }
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set domain [expr {[lsearch -exact $power $supply] >= 0 ? "switched" : "always_on"}]
        lappend macros "[$inst getName] [[$inst getMaster] getName] $domain"
    }
    if {[lsearch -exact $power $supply] < 0} {
        continue
    }
    if {[llength $outputs] == 0} {
        incr silent
        continue
    }
    puts $file "[$inst getName] [[$inst getMaster] getName] [join $outputs]"
    incr listed
    incr pins [llength $outputs]
}
close $file

puts "switched cells: $listed instances with $pins output pins on $supply_switched, $silent without outputs"
if {[llength $unpowered] > 0} {
    puts "FAIL switched cells: [llength $unpowered] instances with outputs have an unconnected power pin,\
        first [lindex $unpowered 0]"
    exit 1
}
if {$listed == 0} {
    puts "FAIL switched cells: no instance on $supply_switched"
    exit 1
}

# Macro list
if {[info exists ::env(SIM_MACROS)] && $::env(SIM_MACROS) ne ""} {
    set file [open $::env(SIM_MACROS) w]
    puts $file [join [lsort $macros] "\n"]
    close $file
    puts "macros: [llength $macros] listed"
    if {[llength $macros] == 0} {
        puts "FAIL switched cells: no macro in the database"
        exit 1
    }
}
