# ============================================================================
# rotate_macro.tcl -- placed database with one macro in R180
# ============================================================================

# CASE_IN=IN.odb CASE_OUT=OUT.odb openroad -exit tests/cases/rotate_macro.tcl

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(CASE_IN)

set macro [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
}] u_pbb.*] 0]
set inst [[ord::get_db_block] findInst $macro]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
puts "rotated $macro to R180"
write_db $::env(CASE_OUT)
