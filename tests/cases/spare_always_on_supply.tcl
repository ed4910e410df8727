# ============================================================================
# spare_always_on_supply.tcl -- one switched spare powered from VDD
# ============================================================================

# CASE_IN=IN.odb CASE_OUT=OUT.odb openroad -exit tests/cases/spare_always_on_supply.tcl

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match u_pbb.spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $names 0]]

# The database refuses to reconnect a dont_touch instance
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        $iterm connect [$block findNet $supply_always_on]
        $iterm setSpecial
        puts "[$inst getName]/[[$iterm getMTerm] getName] moved to $supply_always_on"
    }
}
$inst setDoNotTouch 1
write_db $::env(CASE_OUT)
