# ============================================================================
# decap_report.tcl -- decap count, area and capacitance per supply
# ============================================================================

# DECAP_DB=DATABASE [DECAP_CAPACITANCE=FILE] openroad -exit scripts/decap_report.tcl
#
# FILE is the table of scripts/decap_capacitance.sh (build/decap/capacitance.txt).

source $::env(FLOW_CONFIG)

proc fail {text} {
    puts "decap_report: FAIL $text"
    exit 1
}

set database [expr {[info exists ::env(DECAP_DB)] ? $::env(DECAP_DB) : ""}]
set table [expr {[info exists ::env(DECAP_CAPACITANCE)] ? $::env(DECAP_CAPACITANCE) : "build/decap/capacitance.txt"}]
if {$database eq "" || ![file exists $database]} {
    fail "database '$database' not found"
}
if {![file exists $table]} {
    fail "capacitance table $table not found, run scripts/decap_capacitance.sh"
}

# ----------------------------------------------------------------------------
# Capacitance per cell
# ----------------------------------------------------------------------------

set channel [open $table r]
foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> cell figure leakage]} {
        fail "capacitance table $table: unparsed line '$line'"
    }
    set cell_capacitance($cell) $figure
}
close $channel
foreach cell $decap_cells {
    if {![info exists cell_capacitance($cell)]} {
        fail "capacitance table $table has no figure for $cell"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set region_box [lindex [[$block findRegion pbb_region] getBoundaries] 0]
set supplies [list $supply_always_on $supply_switched]

proc area {width height} {
    return [expr {double($width) * $height / ($::dbu * $::dbu)}]
}

proc supply_at {box} {
    set region $::region_box
    if {[$box xMin] >= [$region xMin] && [$box yMin] >= [$region yMin]} {
        return $::supply_switched
    }
    return $::supply_always_on
}

foreach supply $supplies {
    set row_area($supply) 0.0
    set cell_area($supply) 0.0
    set decap_area($supply) 0.0
    set filler_area($supply) 0.0
    set capacitance($supply) 0.0
    foreach cell $decap_cells {
        set count($supply,$cell) 0
    }
}

# ----------------------------------------------------------------------------
# Rows and cells
# ----------------------------------------------------------------------------

foreach row [$block getRows] {
    set box [$row getBBox]
    set supply [supply_at $box]
    set row_area($supply) [expr {$row_area($supply) + [area [$box dx] [$box dy]]}]
}

set narrowest [lindex [lsort -integer [lmap cell $decap_cells {
    [[ord::get_db] findMaster $cell] getWidth
}]] 0]
set row_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set supply [supply_at $box]
    set size [area [$master getWidth] [$master getHeight]]
    set name [$master getName]
    if {[lsearch -exact $decap_cells $name] >= 0} {
        set net [[$inst findITerm VDD] getNet]
        if {$net eq "NULL" || [$net getName] ne $supply} {
            fail "[$inst getName] lies on the $supply rows, its VDD pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
        }
        incr count($supply,$name)
        set decap_area($supply) [expr {$decap_area($supply) + $size}]
        set capacitance($supply) [expr {$capacitance($supply) + $cell_capacitance($name)}]
        set kind decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set filler_area($supply) [expr {$filler_area($supply) + $size}]
        set kind filler
    } else {
        set cell_area($supply) [expr {$cell_area($supply) + $size}]
        set kind cell
    }
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $kind]
}

# ----------------------------------------------------------------------------
# Gaps left to fillers
# ----------------------------------------------------------------------------

# Abutting fillers as wide as the narrowest decap mark a gap that the fill
# pass should have given to a decap.
set missed 0
set first_missed ""
dict for {y cells} $row_cells {
    set run_start ""
    set run_end ""
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x_min x_max kind
        if {$kind ne "filler"} {
            set run_start ""
            continue
        }
        if {$run_start eq "" || $x_min != $run_end} {
            set run_start $x_min
            set counted 0
        }
        set run_end $x_max
        if {!$counted && $run_end - $run_start >= $narrowest} {
            incr missed
            set counted 1
            if {$first_missed eq ""} {
                set first_missed [format "x %.2f y %.2f um" [expr {double($run_start) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "decap_report: [file tail $database], [join [lmap cell $decap_cells {format {%s %.2f fF} $cell $cell_capacitance($cell)}] {, }]"
set header [list supply]
foreach cell $decap_cells {
    lappend header [string map {sg13g2_ {}} $cell]
}
lappend header "decap um2" "free um2" "share %" "filler um2" "nF"
puts [format "decap_report: %-8s %8s %8s %12s %12s %8s %12s %8s" {*}$header]
set total_count 0
foreach supply $supplies {
    set free [expr {$row_area($supply) - $cell_area($supply)}]
    if {$free <= 0} {
        fail "$supply rows have no free area"
    }
    set counts [lmap cell $decap_cells {set count($supply,$cell)}]
    incr total_count [tcl::mathop::+ {*}$counts]
    puts [format "decap_report: %-8s %8d %8d %12.0f %12.0f %8.1f %12.0f %8.3f" $supply {*}$counts \
        $decap_area($supply) $free [expr {100 * $decap_area($supply) / $free}] \
        $filler_area($supply) [expr {$capacitance($supply) / 1e6}]]
}

if {$total_count == 0} {
    fail "no decap cells in [file tail $database]"
}
if {$missed > 0} {
    fail "$missed gaps of [expr {$narrowest / $site_width}] sites or more hold fillers only, the first at $first_missed"
}
puts "decap_report: PASS"
