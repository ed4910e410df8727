# ============================================================================
# decap_to_filler.tcl -- filled database with sg13g2_decap_4 as fillers
# ============================================================================

# CASE_IN=IN.odb CASE_OUT=OUT.odb openroad -exit tests/cases/decap_to_filler.tcl

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(CASE_IN)

set filler [[ord::get_db] findMaster sg13g2_fill_4]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_decap_4"} {
        $inst swapMaster $filler
        incr swapped
    }
}
puts "swapped $swapped sg13g2_decap_4 cells for sg13g2_fill_4"
write_db $::env(CASE_OUT)
