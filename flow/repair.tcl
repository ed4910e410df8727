# ============================================================================
# repair.tcl -- domain handling for repairs after global route
# ============================================================================

# Antenna diodes protect the gate beside them and need no supply of their
# own, so a diode that the repair put inside the region joins u_pbb.
proc claim_region_diodes {master_name} {
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
    set group [$block findGroup pbb_group]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match $::switched_pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $inst rename "u_pbb.[$inst getName]"
            $group addInst $inst
            incr claimed
        }
    }
    puts "region: $claimed antenna diodes joined u_pbb"
}
