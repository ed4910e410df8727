# ============================================================================
# upf_check.tcl -- power intent against the final database
# ============================================================================

# UPF_DB=DATABASE UPF_FILE=FILE UPF_TOOL_FILE=FILE UPF_DIR=FOLDER
# openroad -no_init -exit -threads 2 scripts/upf_check.tcl

source $::env(FLOW_CONFIG)

set faults 0

proc fail {topic text} {
    puts "upf_check: FAIL $topic: $text"
    incr ::faults
}

# Long lists are cut to their first ten lines
proc fail_list {topic items} {
    foreach item [lrange $items 0 9] {
        puts "upf_check: FAIL $topic: $item"
    }
    if {[llength $items] > 10} {
        puts "upf_check: FAIL $topic: [expr {[llength $items] - 10}] more"
    }
    incr ::faults [llength $items]
}

proc give_up {text} {
    puts "upf_check: FAIL $text"
    exit 1
}

foreach name {UPF_DB UPF_FILE UPF_TOOL_FILE UPF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {UPF_DB UPF_FILE UPF_TOOL_FILE} {
    if {![file exists $::env($name)]} {
        give_up "$::env($name) not found"
    }
}
set upf_file $::env(UPF_FILE)
file mkdir $::env(UPF_DIR)

# ----------------------------------------------------------------------------
# Full UPF, read by the project
# ----------------------------------------------------------------------------

# OpenROAD keeps no supplies, domain supplies or port lists, so these are
# read here, in a safe interpreter that leaves OpenROAD's own commands of the
# same names untouched. A command without a reader stops the check.
set reader [interp create -safe]
$reader eval {
    proc options {command arguments known} {
        set name ""
        set values [dict create]
        while {[llength $arguments] > 0} {
            set word [lindex $arguments 0]
            set arguments [lrange $arguments 1 end]
            if {[string index $word 0] ne "-"} {
                if {$name ne ""} {
                    error "$command: second name $word"
                }
                set name $word
                continue
            }
            set option [string range $word 1 end]
            if {![dict exists $known $option]} {
                error "$command: unknown option $word"
            }
            if {[dict get $known $option] eq "flag"} {
                dict set values $option 1
            } else {
                if {[llength $arguments] == 0} {
                    error "$command: $word without a value"
                }
                dict lappend values $option [lindex $arguments 0]
                set arguments [lrange $arguments 1 end]
            }
        }
        return [list $name $values]
    }

    set upf [dict create ports {} nets {} connections {} sets {} domains {} isolations {} states {}]

    proc upf_version {version} {
    }

    proc set_design_top {top} {
        dict set ::upf top $top
    }

    proc set_scope {scope} {
        if {$scope ne "."} {
            error "set_scope: scope $scope is not the top"
        }
    }

    proc create_supply_port {args} {
        lassign [options create_supply_port $args {direction value}] name values
        dict set ::upf ports $name [dict get $values direction]
    }

    proc create_supply_net {args} {
        lassign [options create_supply_net $args {}] name values
        dict set ::upf nets $name 1
    }

    proc connect_supply_net {args} {
        lassign [options connect_supply_net $args {ports value}] name values
        dict set ::upf connections $name [join [dict get $values ports]]
    }

    proc create_supply_set {args} {
        lassign [options create_supply_set $args {function value}] name values
        foreach function [dict get $values function] {
            lassign $function role net
            dict set ::upf sets $name $role $net
        }
    }

    proc create_power_domain {args} {
        set known {elements value include_scope flag supply value update flag}
        lassign [options create_power_domain $args $known] name values
        if {[dict exists $values elements]} {
            dict set ::upf domains $name elements [join [dict get $values elements]]
        }
        if {[dict exists $values include_scope]} {
            dict set ::upf domains $name elements .
        }
        foreach supply [dict get [dict merge {supply {}} $values] supply] {
            lassign $supply handle set
            dict set ::upf domains $name $handle $set
        }
    }

    proc set_isolation {args} {
        set known {domain value update flag applies_to value elements value exclude_elements value
                   isolation_signal value isolation_sense value clamp_value value location value
                   isolation_supply_set value}
        lassign [options set_isolation $args $known] name values
        foreach option [dict keys $values] {
            if {$option ni {domain update}} {
                dict set ::upf isolations $name $option [join [dict get $values $option]]
            }
        }
        dict set ::upf isolations $name domain [join [dict get $values domain]]
        if {![dict exists $::upf isolations $name applies_to]} {
            dict set ::upf isolations $name applies_to ""
        }
    }

    proc add_power_state {args} {
        lassign [options add_power_state $args {supply flag domain flag state value}] name values
        dict set ::upf states $name [llength [dict get $values state]]
    }
}

set channel [open $upf_file r]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
    give_up "UPF not read: $message"
}
set upf [$reader eval {set upf}]
interp delete $reader
puts "upf_check: UPF read, [dict size [dict get $upf ports]] supply ports,\
    [dict size [dict get $upf sets]] supply sets, [dict size [dict get $upf domains]] domains,\
    [dict size [dict get $upf isolations]] isolation strategies"

# ----------------------------------------------------------------------------
# Domains and clamps, read by OpenROAD
# ----------------------------------------------------------------------------

# The subset that OpenROAD reads must agree with the full UPF.

read_db $::env(UPF_DB)
set block [ord::get_db_block]
if {[catch {read_upf -file $::env(UPF_TOOL_FILE)} message]} {
    give_up "read_upf refused $::env(UPF_TOOL_FILE): $message"
}
write_upf $::env(UPF_DIR)/openroad_view.upf

set domain_of_element [dict create]
set seen [dict create]
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    set elements [$domain getElements]
    puts "upf_check: OpenROAD domain $name, elements {$elements}"
    dict set seen $name 1
    if {![dict exists $upf domains $name]} {
        fail domains "$name is not in the full UPF"
        continue
    }
    if {$elements ne [dict get $upf domains $name elements]} {
        fail domains "$name elements {$elements}, full UPF {[dict get $upf domains $name elements]}"
    }
    foreach element $elements {
        dict set domain_of_element [string map {/ .} $element] $name
    }
    foreach isolation [$domain getIsolations] {
        set strategy [$isolation getName]
        set view [dict create applies_to [$isolation getAppliesTo] clamp_value [$isolation getClampValue] \
            isolation_signal [$isolation getIsolationSignal] isolation_sense [$isolation getIsolationSense] \
            location [$isolation getLocation]]
        puts "upf_check: OpenROAD isolation $strategy on $name, $view"
        dict set seen $strategy 1
        if {![dict exists $upf isolations $strategy]} {
            fail isolation "$strategy is not in the full UPF"
            continue
        }
        dict for {key value} $view {
            if {[dict get $upf isolations $strategy $key] ne $value} {
                fail isolation "$strategy $key $value, full UPF [dict get $upf isolations $strategy $key]"
            }
        }
    }
}
foreach name [dict keys [dict get $upf domains]] {
    if {![dict exists $seen $name]} {
        fail domains "$name of the full UPF was not read by OpenROAD"
    }
}
foreach strategy [dict keys [dict get $upf isolations]] {
    if {![dict exists $seen $strategy]} {
        fail isolation "$strategy of the full UPF was not read by OpenROAD"
    }
}

# ----------------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------------

# Net type of each supply net, from the functions of the supply sets
set net_type [dict create]
dict for {set functions} [dict get $upf sets] {
    dict for {role net} $functions {
        dict set net_type $net [expr {$role eq "ground" ? "GROUND" : "POWER"}]
        if {![dict exists $upf nets $net]} {
            fail supplies "set $set uses $net, which is not a supply net"
        }
    }
}

dict for {net ports} [dict get $upf connections] {
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            fail supplies "port $port not in the database"
            continue
        }
        if {[$bterm getSigType] ne [dict get $net_type $net]} {
            fail supplies "port $port is [$bterm getSigType], expected [dict get $net_type $net]"
        }
        if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net} {
            fail supplies "port $port not on net $net"
        }
    }
}
foreach port [dict keys [dict get $upf ports]] {
    if {[lsearch -exact [join [dict values [dict get $upf connections]]] $port] < 0} {
        fail supplies "port $port connected to no supply net"
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set found([$net getName]) [$net getSigType]
    }
}
foreach name [dict keys [dict get $upf nets]] {
    if {![info exists found($name)]} {
        fail supplies "net $name not in the database as a supply net"
    } elseif {$found($name) ne [dict get $net_type $name]} {
        fail supplies "net $name is $found($name), expected [dict get $net_type $name]"
    }
}
foreach name [array names found] {
    if {![dict exists $upf nets $name]} {
        fail supplies "database supply net $name is not in the UPF"
    }
}
puts "upf_check: supply ports {[dict keys [dict get $upf ports]]}, nets {[lsort [array names found]]}"

# ----------------------------------------------------------------------------
# Instances and their domains
# ----------------------------------------------------------------------------

# The database is flat, so an element u_pbb holds every instance whose name
# begins with u_pbb and the hierarchy separator.
proc domain_of {name} {
    set path $name
    while {1} {
        if {[dict exists $::domain_of_element $path]} {
            set ::matched($path) 1
            return [dict get $::domain_of_element $path]
        }
        set cut [string last . $path]
        if {$cut < 0} {
            return [dict get $::domain_of_element .]
        }
        set path [string range $path 0 [expr {$cut - 1}]]
    }
}

if {![dict exists $domain_of_element .]} {
    give_up "no domain holds the top scope"
}
dict for {name domain} [dict get $upf domains] {
    if {![dict exists $domain primary]} {
        give_up "domain $name has no primary supply"
    }
}
foreach domain [dict keys [dict get $upf domains]] {
    set members($domain) 0
    set wrong($domain) {}
}
set clamp_faults {}
set clamp_count 0
set region [$block findRegion pbb_region]
if {$region eq "NULL"} {
    give_up "region pbb_region not in the database"
}
set box [lindex [$region getBoundaries] 0]

# Every strategy isolates the switched domain on its parent's side
set switched_domains [lsort -unique [lmap strategy [dict keys [dict get $upf isolations]] {
    dict get $upf isolations $strategy domain
}]]
set isolation_sets [lsort -unique [lmap strategy [dict keys [dict get $upf isolations]] {
    dict get $upf isolations $strategy isolation_supply_set
}]]
set locations [lsort -unique [lmap strategy [dict keys [dict get $upf isolations]] {
    dict get $upf isolations $strategy location
}]]
if {[llength $switched_domains] != 1 || [llength $isolation_sets] != 1 || $locations ne "parent"} {
    give_up "isolation of domains {$switched_domains} on sets {$isolation_sets} at {$locations},\
        expected one domain and one set at parent"
}
set switched_domain [lindex $switched_domains 0]
set isolation_power [dict get $upf sets [lindex $isolation_sets 0] power]
set parents {}
foreach element [dict get $upf domains $switched_domain elements] {
    set flat [string map {/ .} $element]
    set cut [string last . $flat]
    lappend parents [domain_of [expr {$cut < 0 ? "." : [string range $flat 0 [expr {$cut - 1}]]}]]
}
set parent [lsort -unique $parents]
if {[llength $parent] != 1} {
    give_up "elements of $switched_domain have several parents {$parent}"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    set domain [domain_of $name]
    set inst_domain($inst) $domain
    incr members($domain)
    set set [dict get $upf domains $domain primary]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set expected [dict get $upf sets $set [expr {$type eq "POWER" ? "power" : "ground"}]]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$actual ne $expected} {
            lappend wrong($domain) "$name/[[$iterm getMTerm] getName] on $actual, expected $expected"
        }
    }

    # Clamps lie on the isolation supply, outside the switched region
    if {[string match $clamp_pattern $name]} {
        incr clamp_count
        if {$domain ne $parent} {
            lappend clamp_faults "$name in $domain, expected $parent"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "POWER"} {
                continue
            }
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$actual ne $isolation_power} {
                lappend clamp_faults "$name powered by $actual, expected $isolation_power"
            }
        }
        set bbox [$inst getBBox]
        if {[$inst getGroup] ne "NULL" || ([$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax] \
                && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax])} {
            lappend clamp_faults "$name inside the switched region"
        }
    }
}
foreach element [dict keys $domain_of_element] {
    if {$element ne "." && ![info exists matched($element)]} {
        fail domains "element $element matches no instance"
    }
}
foreach domain [dict keys [dict get $upf domains]] {
    set set [dict get $upf domains $domain primary]
    puts "upf_check: $domain $members($domain) instances on $set\
        ([dict get $upf sets $set power], [dict get $upf sets $set ground]),\
        [llength $wrong($domain)] pins on another net"
    if {$members($domain) == 0} {
        fail domains "$domain holds no instance"
    }
    fail_list "supply of $domain" $wrong($domain)
}

# The flow connects supplies by instance name, so the UPF must split the
# instances where the flow does.
foreach inst [$block getInsts] {
    set switched [string match $switched_pattern [$inst getName]]
    set supply [dict get $upf sets [dict get $upf domains $inst_domain($inst) primary] power]
    if {$switched != ($supply eq $supply_switched)} {
        lappend split_faults "[$inst getName] in $inst_domain($inst), flow pattern $switched_pattern"
    }
}
if {[info exists split_faults]} {
    fail_list "flow split" $split_faults
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The switched spares take VDD_PBB and the always-on ones VDD, and each
# domain holds some, so that an ECO finds spares on either side of a clamp.
set spare_counts [dict create $supply_always_on 0 $supply_switched 0]
set spare_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $spare_pattern {string match $pattern $name}] 1] < 0} {
        continue
    }
    set expected [expr {[string match $switched_pattern $name] ? $supply_switched : $supply_always_on}]
    dict incr spare_counts $expected
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set want [expr {$type eq "POWER" ? $expected : $supply_ground}]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$actual ne $want} {
            lappend spare_faults "$name/[[$iterm getMTerm] getName] on $actual, expected $want"
        }
    }
}
dict for {supply count} $spare_counts {
    if {$count == 0} {
        lappend spare_faults "no spare cell on $supply"
    }
}
puts "upf_check: spares [dict get $spare_counts $supply_always_on] on $supply_always_on,\
    [dict get $spare_counts $supply_switched] on $supply_switched, [llength $spare_faults] faults"
fail_list spares $spare_faults

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# Every net from the switched domain to another domain ends at clamps. Each
# clamp port list names ports of the domain's elements, and each isolation
# signal reaches a clamp.
set crossings 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver eq "" || $inst_domain($driver) ne $switched_domain} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend clamp_faults "net [$net getName] leaves the block from $inst_domain($driver) without a clamp"
    }
    foreach load $loads {
        if {$inst_domain($load) eq $inst_domain($driver)} {
            continue
        }

        # An antenna diode beside a clamp input reads nothing, so it needs
        # no clamp of its own.
        if {[[$load getMaster] getName] eq $route_diode} {
            continue
        }
        incr crossings
        if {![string match $clamp_pattern [$load getName]]} {
            lappend clamp_faults "net [$net getName] from $inst_domain($driver) reaches [$load getName] without a clamp"
        }
    }
}
foreach strategy [dict keys [dict get $upf isolations]] {
    foreach key {elements exclude_elements} {
        if {![dict exists $upf isolations $strategy $key]} {
            continue
        }
        foreach port [dict get $upf isolations $strategy $key] {
            set owner [string map {/ .} [file dirname $port]]
            if {![dict exists $domain_of_element $owner]
                    || [dict get $domain_of_element $owner] ne [dict get $upf isolations $strategy domain]} {
                lappend clamp_faults "$strategy port $port is not on an element of its domain"
            }
        }
    }

    # A port of a flat instance is found by its net, or by the register that
    # synthesis named after a registered output. Buffers and inverters that
    # repair put after the register are followed.
    set signal [dict get $upf isolations $strategy isolation_signal]
    set flat [string map {/ .} $signal]
    set nets [lsearch -all -inline -not [list [$block findNet $flat]] NULL]
    if {[llength $nets] == 0 && [$block findInst ${flat}_reg] ne "NULL"} {
        foreach iterm [[$block findInst ${flat}_reg] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set reached 0
    for {set stage 0} {$stage < 8 && !$reached && [llength $nets] > 0} {incr stage} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match $clamp_pattern [$load getName]]} {
                    set reached 1
                }
                set inputs [llength [lsearch -all [lmap pin [$load getITerms] {$pin isInputSignal}] 1]]
                if {$inputs == 1} {
                    foreach pin [$load getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {!$reached} {
        lappend clamp_faults "$strategy signal $signal reaches no clamp"
    }
}
puts "upf_check: $clamp_count clamps in $parent on $isolation_power, $crossings crossings from the\
    switched domain, [llength $clamp_faults] faults"
fail_list clamps $clamp_faults

if {$faults > 0} {
    puts "upf_check: FAIL, $faults faults"
    exit 1
}
puts "upf_check: PASS"
