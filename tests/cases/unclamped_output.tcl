# ============================================================================
# unclamped_output.tcl -- switched cell list with one clamp left out
# ============================================================================

# SIM_DB=DATABASE SIM_CELLS=FILE openroad -exit tests/cases/unclamped_output.tcl
#
# Adds the clamp gate that drives hit_local to the switched cells, as if that
# output of u_pbb reached the always-on logic without a clamp. With the rail
# off its output is then forced unknown like every switched cell.

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SIM_DB)

set net [[ord::get_db_block] findNet hit_local]
if {$net eq "NULL"} {
    puts "case: net hit_local not found"
    exit 1
}
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
if {$driver eq ""} {
    puts "case: hit_local has no driver"
    exit 1
}
set inst [$driver getInst]
if {![string match $clamp_pattern [$inst getName]]} {
    puts "case: hit_local is driven by [$inst getName], not by a clamp"
    exit 1
}
set file [open $::env(SIM_CELLS) a]
puts $file "[$inst getName] [[$inst getMaster] getName] [[$driver getMTerm] getName]"
close $file
puts "case: clamp [$inst getName] of hit_local listed as a switched cell"
