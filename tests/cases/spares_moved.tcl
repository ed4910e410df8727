# ============================================================================
# spares_moved.tcl -- placed database with spare groups removed and moved
# ============================================================================

# CASE_IN=IN.odb CASE_OUT=OUT.odb openroad -exit tests/cases/spares_moved.tcl

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# West column groups deleted. The database refuses to destroy a dont_touch
# cell or to disconnect a dont_touch net.
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_west* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed spare cells of the west column"

# One switched spare unfixed and moved 100 um below the region
set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match u_pbb.spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $names 0]]
set box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {[$box yMin] - 100 * $dbu}]
puts "moved [$inst getName] to [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu) - 100}] um"
write_db $::env(CASE_OUT)
