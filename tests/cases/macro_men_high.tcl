# ============================================================================
# macro_men_high.tcl -- netlist with the flood-list macro's A_MEN tied high
# ============================================================================

# tclsh tests/cases/macro_men_high.tcl IN.v OUT.v
#
# The macro then has no quiet edge around a change of A_BIST_EN. Lookups
# still work, because reads and writes are selected by A_REN and A_WEN.

lassign $argv in_file out_file
set input [open $in_file]
set text [read $input]
close $input

set statements [split $text ";"]
set found ""
set index 0
foreach statement $statements {
    if {[regexp {RM_IHPSG13_1P_512x32_c2_bm_bist\s+(\S+)} $statement -> name]
        && [regexp {\.A_MEN\([^)]*\)} $statement]} {
        set found $name
        break
    }
    incr index
}
if {$found eq ""} {
    puts "case: no 512x32 macro with an A_MEN connection in $in_file"
    exit 1
}
set statements [lreplace $statements $index $index \
    [regsub {\.A_MEN\([^)]*\)} [lindex $statements $index] ".A_MEN(1'b1)"]]

set output [open $out_file w]
puts -nonewline $output [join $statements ";"]
close $output
puts "case: A_MEN of $found tied to 1"
