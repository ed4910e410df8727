# ============================================================================
# unlisted_instance.tcl -- final database with one inverter of no function
# ============================================================================

# CASE_IN=IN.odb CASE_OUT=OUT.odb openroad -no_init -exit tests/cases/unlisted_instance.tcl
#
# The inverter is named like a switched cell and placed at the core's
# lower left corner. No stage made it, so no row of the accounting takes it.

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_inv_1]
set inst [odb::dbInst_create $block $master u_pbb.unlisted_inverter]
if {$inst eq "NULL"} {
    puts "case: u_pbb.unlisted_inverter could not be made"
    exit 1
}
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
puts "case: u_pbb.unlisted_inverter added, [llength [$block getInsts]] instances"
write_db $::env(CASE_OUT)
