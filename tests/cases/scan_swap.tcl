# ============================================================================
# scan_swap.tcl -- netlist with the scan inputs of two flops swapped
# ============================================================================

# tclsh tests/cases/scan_swap.tcl IN.v OUT.v
#
# Takes the first flop whose Q feeds another flop's SCD and swaps the two SCD
# nets. The first flop then shifts its own output and drops out of its chain,
# which becomes one flop shorter.

lassign $argv in_file out_file
set input [open $in_file]
set text [read $input]
close $input

set statements [split $text ";"]
array set feeds {}
set index 0
foreach statement $statements {
    if {[regexp {\.SCD\(([^)]*)\)} $statement -> scan_net] && [regexp {\.Q\(([^)]*)\)} $statement -> q_net]} {
        set flop_scd($index) [string trim $scan_net]
        set feeds([string trim $q_net]) $index
    }
    incr index
}

set first ""
foreach index [lsort -integer [array names flop_scd]] {
    if {[info exists feeds($flop_scd($index))]} {
        set first $feeds($flop_scd($index))
        set second $index
        break
    }
}
if {$first eq "" || $first == $second} {
    puts "case: no pair of stitched flops found in $in_file"
    exit 1
}

set first_net $flop_scd($first)
set second_net $flop_scd($second)
set statements [lreplace $statements $first $first \
    [regsub {\.SCD\([^)]*\)} [lindex $statements $first] ".SCD($second_net )"]]
set statements [lreplace $statements $second $second \
    [regsub {\.SCD\([^)]*\)} [lindex $statements $second] ".SCD($first_net )"]]
regexp {^\s*\S+\s+(\S+)} [lindex $statements $first] -> first_name
regexp {^\s*\S+\s+(\S+)} [lindex $statements $second] -> second_name

set output [open $out_file w]
puts -nonewline $output [join $statements ";"]
close $output
puts "case: SCD of $first_name and $second_name swapped ($first_net, $second_net)"
