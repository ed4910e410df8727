# ============================================================================
# cell_accounting.tcl -- every instance by function, synthesis to final
# ============================================================================

# ACCOUNT_BUILD=DIR ACCOUNT_STAGES="2_floorplan ... 9_final" [ACCOUNT_FINAL=DB]
# [ACCOUNT_REPORT=FILE] [ACCOUNT_LIST=FILE] openroad -no_init -exit scripts/cell_accounting.tcl
#
# The last stage is the one accounted for. ACCOUNT_FINAL replaces its
# database, so that a changed copy can be read beside the run's others.
# ACCOUNT_LIST receives each instance with its row, stage and master.

source $::env(FLOW_CONFIG)

proc fail {text} {
    puts "cell_accounting: FAIL $text"
    exit 1
}

foreach variable {ACCOUNT_BUILD ACCOUNT_STAGES} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        fail "$variable is not set"
    }
}
set build_dir $::env(ACCOUNT_BUILD)
set stages $::env(ACCOUNT_STAGES)
set final_stage [lindex $stages end]
set final_db $build_dir/$final_stage.odb
if {[info exists ::env(ACCOUNT_FINAL)] && $::env(ACCOUNT_FINAL) ne ""} {
    set final_db $::env(ACCOUNT_FINAL)
}
set report_file [expr {[info exists ::env(ACCOUNT_REPORT)] ? $::env(ACCOUNT_REPORT) : ""}]
set list_file [expr {[info exists ::env(ACCOUNT_LIST)] ? $::env(ACCOUNT_LIST) : ""}]

set switched_prefix [string trimright $switched_pattern *]
set tie_masters [list [lindex $synth_tie_high 0] [lindex $synth_tie_low 0]]

# ----------------------------------------------------------------------------
# Kinds of master
# ----------------------------------------------------------------------------

proc master_kind {name is_block} {
    if {$is_block || [lsearch -exact $::macro_masters $name] >= 0} {
        return macro
    }
    if {[lsearch -exact $::tie_masters $name] >= 0} {
        return tie
    }
    if {$name eq $::route_diode} {
        return diode
    }
    foreach {pattern kind} {
        sg13g2_fill_*    fill
        sg13g2_decap_*   decap
        sg13g2_buf_*     buffer
        sg13g2_dlygate*  delay
        sg13g2_inv_*     inverter
        sg13g2_*         logic
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return unknown
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Each rule gives a row, the stages whose database a cell may first appear
# in, a pattern of its name without the switched prefix, and the kinds of
# master it may have. A cell must match the rules of exactly one row.
set rules {}
proc rule {row rule_stages pattern kinds} {
    lappend ::rules [list $row $rule_stages $pattern $kinds]
}

# The first database stands for the synthesized netlist. The floorplan's is
# that netlist less the buffers that it removes, with the flip-flops swapped
# for their scan twins under their own names.
set netlist_stage   [lindex $stages 0]
set repair_stages   {6_groute 8_eco 8_fix}
set diode_stages    {6_groute 7_route 8_eco 8_antenna 8_fix 8_fix_antenna}
set fill_stages     {7_route 8_eco 8_antenna 8_fix 8_fix_antenna}
set resizer_names   {^(fanout|wire|load_slew|max_cap|rebuffer|split)\d+$}
set cell_kinds      {logic inverter buffer delay tie}
set netlist_names   {^(?!spare_)}

set decap_prefixes [list $fill_prefix DECAP_]
if {[info exists decap_prefix]} {
    lappend decap_prefixes $decap_prefix
}
set decap_names "^([join [lsort -unique $decap_prefixes] |])"

set clock_names [join {
    {clkbuf_.*}
    {clkload\d+}
    {p?clk_root_buffer}
    {p?clk_(west|south)_buffer}
    {pbb_clk_driver}
    {pbb_clk_(south|north)_buffer}
    {.*_repeater_\d+}
    {clk_(west|south|switched|switched_south|switched_north)_delay_\d+}
    {clk_register_\d+_delay_\d+}
    {.*\.clock_tap}
    {.*\.clock_delay_\d+}
} |]

set diode_names [join {
    {macro_diode_\d+}
    {(fix_)?antenna_diode_\d+_\d+}
    {(fix_)?antenna_piece_\d+_\d+}
    {groute_diode_(\d+|repaired)_\d+}
    {ANTENNA_.*}
} |]

rule "logic"             $netlist_stage   $netlist_names                            {logic inverter}
rule "scan output gates" {4_place}        {^u_clamp\.scan_out_(clamp|gate)_\d+$}    {logic}
rule "synthesis buffers" $netlist_stage   $netlist_names                            {buffer}
rule "placement repair"  {4_place}        $resizer_names                            {buffer inverter}
rule "placement repair"  {4_place}        {^clone_?\d+$}                            {logic inverter}
rule "timing repair"     $repair_stages   $resizer_names                            {buffer inverter}
rule "timing repair"     $repair_stages   {^clone_?\d+$}                            {logic inverter}
rule "timing repair"     {8_eco 8_fix}    {^eco_(wire|load|fanout)_\d+$}            {buffer}
rule "hold cells"        $repair_stages   {^hold\d+$}                               {delay buffer}
rule "clock tree"        {5_cts}          "^($clock_names)$"                        {buffer inverter}
rule "clock tree"        {8_eco}          {^eco_clock_\d+$}                         {buffer}
rule "port buffers"      {4_place}        {^(input|output)\d+$}                     {buffer}
rule "tie cells"         $netlist_stage   $netlist_names                            {tie}
rule "spares"            $stages          {^spare_}                                 $cell_kinds
rule "decap"             $fill_stages     $decap_names                              {decap}
rule "diodes"            $diode_stages    "^($diode_names)(_\\d+)?$"                {diode}
rule "fill"              $fill_stages     "^$fill_prefix"                           {fill}
rule "macros"            $netlist_stage   $netlist_names                            {macro}

set row_order {}
foreach entry $rules {
    if {[lsearch -exact $row_order [lindex $entry 0]] < 0} {
        lappend row_order [lindex $entry 0]
    }
}

# ----------------------------------------------------------------------------
# Synthesis netlist
# ----------------------------------------------------------------------------

set netlist $build_dir/1_synth.v
if {![file isfile $netlist]} {
    fail "netlist $netlist not found"
}
set channel [open $netlist r]
set text [read $channel]
close $channel
foreach row $row_order {
    set synthesis($row) 0
}
set kinds_to_rows {logic logic inverter logic buffer "synthesis buffers" tie "tie cells" macro macros}
foreach {line master name} [regexp -all -inline -line {^  (\S+) (\S+) +\($} $text] {
    set kind [master_kind $master 0]
    if {![dict exists $kinds_to_rows $kind]} {
        fail "synthesis netlist: $name has a master of no synthesized kind ($master)"
    }
    incr synthesis([dict get $kinds_to_rows $kind])
}
unset text

# The netlist's own count, written by synthesis, must agree.
set synth_report $build_dir/reports/synth_cells.txt
if {![file isfile $synth_report]} {
    fail "synthesis report $synth_report not found"
}
set channel [open $synth_report r]
set text [read $channel]
close $channel
foreach {label row} {"logic cells" logic buffers "synthesis buffers" "tie cells" "tie cells" macros macros} {
    if {![regexp -line "^$label +(\\d+)\$" $text -> count]} {
        fail "synthesis report: no line '$label'"
    }
    if {$count != $synthesis($row)} {
        fail "synthesis report gives $count $label, the netlist $synthesis($row)"
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# A cell counts from the first database from which it stays in every later
# one. Fillers that a stage takes out and puts back count from the stage
# that put them back.
array set present {}
foreach stage $stages {
    set path [expr {$stage eq $final_stage ? $final_db : "$build_dir/$stage.odb"}]
    if {![file isfile $path]} {
        fail "database $path not found"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        fail "database $path not read: $message"
    }
    set block [[$db getChip] getBlock]
    array unset current
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set current($name) 1
        if {![info exists present($name)]} {
            set since($name) $stage
        }
    }
    puts "cell_accounting: $stage, [array size current] instances ([file tail $path])"
    array unset present
    array set present [array get current]
    if {$stage ne $final_stage} {
        odb::dbDatabase_destroy $db
    }
}
array unset present
array unset current

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

foreach row $row_order {
    set final($row) 0
    set switched($row) 0
    foreach stage $stages {
        set by_stage($row,$stage) 0
    }
}
set unclassified {}
set ambiguous {}
array set family {}
set listing {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind [master_kind [$master getName] [$master isBlock]]
    set short $name
    if {[string match $switched_pattern $name]} {
        set short [string range $name [string length $switched_prefix] end]
    }
    set stage $since($name)
    set rows {}
    foreach entry $rules {
        lassign $entry row rule_stages pattern kinds
        if {[lsearch -exact $rule_stages $stage] >= 0 && [lsearch -exact $kinds $kind] >= 0
                && [regexp -- $pattern $short]} {
            lappend rows $row
        }
    }
    set rows [lsort -unique $rows]
    if {[llength $rows] == 0} {
        lappend unclassified "$name ([$master getName], from $stage)"
        continue
    }
    if {[llength $rows] > 1} {
        lappend ambiguous "$name ([$master getName], from $stage: [join $rows {, }])"
        continue
    }
    set row [lindex $rows 0]
    lappend listing [join [list [string map {\\ {}} $name] $row $stage [$master getName]] \t]
    incr final($row)
    incr switched($row) [string match $switched_pattern $name]
    incr by_stage($row,$stage)
    set label [expr {$stage eq $netlist_stage ? "synthesized" : [regsub -all {\d+} $short N]}]
    set key [list $row $stage $label [regsub {_\d+$} [$master getName] {}]]
    if {[info exists family($key)]} {
        incr family($key)
    } else {
        set family($key) 1
    }
}
set total_instances [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-20s %10s %10s %10s" row synthesis final switched]
set sums {synthesis 0 final 0 switched 0}
set cells {synthesis 0 final 0 switched 0}
foreach row $row_order {
    lappend lines [format "%-20s %10d %10d %10d" $row $synthesis($row) $final($row) $switched($row)]
    foreach {column value} [list synthesis $synthesis($row) final $final($row) switched $switched($row)] {
        dict incr sums $column $value
        if {[lsearch -exact {macros fill decap diodes} $row] < 0} {
            dict incr cells $column $value
        }
    }
}
lappend lines [format "%-20s %10d %10d %10d" "standard cells" \
    [dict get $cells synthesis] [dict get $cells final] [dict get $cells switched]]
lappend lines [format "%-20s %10d %10d %10d" total \
    [dict get $sums synthesis] [dict get $sums final] [dict get $sums switched]]
lappend lines ""
lappend lines "Standard cells leave out macros, fill, decap and diodes. Switched cells carry the prefix $switched_prefix"
set kept $final(synthesis\ buffers)
set buffer_steps [regexp -all -inline {buffer[^;]*} $synth_abc_script]
if {[llength $buffer_steps] > 0} {
    lappend lines "Synthesis buffers come from ABC's '[join $buffer_steps {', '}]' in synth_abc_script, and the final database holds $kept of them."
} else {
    lappend lines "synth_abc_script has no buffer step, and $kept synthesis buffers remain."
}

set summary_length [llength $lines]

lappend lines ""
lappend lines "Final instances by the first stage database from which they stay:"
set header [format "%-20s" row]
foreach stage $stages {
    append header [format " %13s" $stage]
}
lappend lines $header
foreach row $row_order {
    set line [format "%-20s" $row]
    foreach stage $stages {
        append line [format " %13d" $by_stage($row,$stage)]
    }
    lappend lines $line
}

lappend lines ""
lappend lines "Final instances by row, stage, name and master:"
lappend lines [format "%-20s %-14s %-46s %-24s %8s" row stage name master count]
set keys [lsort -command {apply {{a b} {
    set order [expr {[lsearch -exact $::row_order [lindex $a 0]] - [lsearch -exact $::row_order [lindex $b 0]]}]
    if {$order == 0} {
        set order [expr {[lsearch -exact $::stages [lindex $a 1]] - [lsearch -exact $::stages [lindex $b 1]]}]
    }
    if {$order == 0} {
        set order [expr {$::family($b) - $::family($a)}]
    }
    return $order
}}} [array names family]]
foreach key $keys {
    lassign $key row stage label master
    lappend lines [format "%-20s %-14s %-46s %-24s %8d" $row $stage $label $master $family($key)]
}

# Line by line, since one long string came out of the log garbled
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel "Instances of $final_db, synthesis from $netlist"
    puts $channel ""
    puts $channel [join $lines "\n"]
    close $channel
    set lines [lrange $lines 0 [expr {$summary_length - 1}]]
}
foreach line $lines {
    puts $line
}

if {$list_file ne ""} {
    set channel [open $list_file w]
    puts $channel [join $listing "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach item [lrange $unclassified 0 19] {
    puts "cell_accounting: unclassified $item"
}
foreach item [lrange $ambiguous 0 19] {
    puts "cell_accounting: ambiguous $item"
}
if {[llength $unclassified] > 0} {
    fail "unclassified: [llength $unclassified] of $total_instances instances match no rule, the first: [lindex $unclassified 0]"
}
if {[llength $ambiguous] > 0} {
    fail "ambiguous: [llength $ambiguous] of $total_instances instances match the rules of more than one row, the first: [lindex $ambiguous 0]"
}
puts "cell_accounting: PASS, $total_instances instances in [llength $row_order] rows"
