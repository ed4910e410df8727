# ============================================================================
# clock_eco.tcl -- clock pins moved on the routed database (8_eco)
# ============================================================================

# The tree stage aims the macros and their input registers on its own
# prediction of the extracted arrivals, which misses the routed tree by a
# few hundredths of a nanosecond ("Outline and closure runs", sections
# 14.5 to 14.7).
# The routed repair reads the routed stage's extraction and moves the
# clock pins that still miss the window or the macro lead: a macro below
# the floor, or an input register that leads its macro by less than the
# least lead, gets buffer stages of its own ahead of its clock pins. Only
# later, never earlier: a pin that is late is reported and left.
# A whole group of the tree (an always-on arm or a switched band) whose
# latest clock pin lies over the ceiling moves earlier instead: stages of
# the delay chain ahead of its root come out.
# Sourced by eco.tcl, which calls clock_moves before the repair and
# insert_clock_moves inside the router's incremental mode.

# Mean of the early and late arrival of the rising clk edge at a pin, at one
# corner, as scripts/check_clock_window.tcl measures it (ns)
proc eco_clock_arrival {pin corner} {
    # The path iterator reads the arrivals as they stand: bring them up to
    # date after a swap
    sta::find_timing
    set clock [sta::find_clock clk]
    set edge_time [$clock time rise]
    set early ""
    set late ""
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
                    -> path_corner path_clock mark kind]} {
                continue
            }
            if {$path_corner ne $corner || $path_clock ne "clk" || $mark ne "^"} {
                continue
            }
            set time [expr {([$path arrival] - $edge_time) * 1e9}]
            if {$side eq "min"} {
                if {$early eq "" || $time < $early} {
                    set early $time
                }
            } elseif {$late eq "" || $time > $late} {
                set late $time
            }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} {
        utl::error FLW 120 "[get_full_name $pin] has no clk arrival at the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc eco_shared_register {name} {
    foreach pattern $::cts_shared_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The clock pins to move, as a list of {name kind value}: kind group with
# the chain stages taken out ahead of a group's root, macro or register
# with a number of stages, or resize with a macro's tap swaps. Each
# decision is printed. A stage's delay is taken as
# a range (eco_clock_register_stage, eco_clock_macro_stage): the number of
# stages is set by its least delay, and every bound is judged with the
# delay that comes nearest to it.
proc clock_moves {} {
    global block eco_clock_floor eco_clock_ceiling eco_clock_lead
    global eco_clock_register_stage eco_clock_macro_stage eco_clock_resize_error
    lassign $eco_clock_lead lead_min lead_max
    lassign $eco_clock_register_stage register_low register_high
    lassign $eco_clock_macro_stage macro_low macro_high
    sta::find_timing -full_update
    clear_arrival_cache
    array unset ::eco_net_shift

    # Flip-flops only: a macro's own clock pins are no input register
    set clock_pin_of {}
    set group_pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set owner [get_cells -of_objects $pin]
        set inst [$block findInst [db_name [get_full_name $owner]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set clock_pin_of [get_full_name $owner] $pin
            lappend group_pins $pin flop
        } elseif {$inst ne "NULL"} {
            lappend group_pins $pin macro
        }
    }

    # Whole groups first: every arrival read after this takes the chosen
    # shifts into account
    set moves [group_moves $group_pins]
    clear_arrival_cache

    # Each macro's clock, input registers and first read register
    set macros {}
    set pin_of {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set cell [get_cells [sta_name [$inst getName]]]
        set macro [get_full_name $cell]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            set pin_name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } elseif {$pin_name ni {A_CLK A_BIST_CLK A_DLY}} {
                lappend inputs $pin
            }
        }
        set registers {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {![get_property $pin is_port]} {
                set owner [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $clock_pin_of $owner]} {
                    set clock_pin [dict get $clock_pin_of $owner]
                    set name [get_full_name $clock_pin]
                    dict set pin_of $name $clock_pin
                    dict set registers $name [cached_arrival $clock_pin slow]
                }
            }
        }
        set first_read 1e9
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {![get_property $pin is_port]} {
                set owner [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $clock_pin_of $owner]} {
                    set first_read [expr {min($first_read, [cached_arrival [dict get $clock_pin_of $owner] slow])}]
                }
            }
        }
        dict set macros $macro [list [cached_arrival [get_pins $macro/A_CLK] slow] $registers $first_read]
    }

    # A macro below the floor first gets slower cells in its tap (the tap
    # buffer and the chain stages that feed only it), each swap measured on
    # the routed parasitics, and only where that cannot reach the floor,
    # buffer stages. It moves only where its first read register stays
    # after it and every own input register can still be given its least
    # lead under its bounds; otherwise moving it would only trade one miss
    # for another.
    set shift {}
    dict for {macro entry} $macros {
        lassign $entry time registers first_read
        dict set shift $macro {0.0 0.0}
        if {$time >= $eco_clock_floor} {
            continue
        }
        lassign [tap_resize $macro $time] swaps resized
        if {[llength $swaps] > 0} {
            set early [expr {$resized - $eco_clock_resize_error}]
            set late [expr {$resized + $eco_clock_resize_error}]
            set reason [macro_move_blocked $registers $first_read $early $late]
            if {$reason eq ""} {
                puts [format "eco: clock %s at %.3f ns below the floor %.3f, tap cells %s give %.3f ns" \
                          $macro $time $eco_clock_floor $swaps $resized]
                lappend moves [list $macro resize $swaps]
                dict set shift $macro [list [expr {$early - $time}] [expr {$late - $time}]]
                continue
            }
            puts [format "eco: clock %s: tap cells %s would give %.3f ns, not taken: %s" \
                      $macro $swaps $resized $reason]
        }
        set stages [expr {int(ceil(($eco_clock_floor - $time) / $macro_low))}]
        set early [expr {$time + $stages * $macro_low}]
        set late [expr {$time + $stages * $macro_high}]
        set reason [macro_move_blocked $registers $first_read $early $late]
        if {$reason ne ""} {
            puts [format "eco: clock %s at %.3f ns below the floor %.3f, left: %s" $macro $time $eco_clock_floor $reason]
            continue
        }
        puts [format "eco: clock %s at %.3f ns below the floor %.3f, %d stages" $macro $time $eco_clock_floor $stages]
        lappend moves [list $macro macro $stages]
        dict set shift $macro [list [expr {$stages * $macro_low}] [expr {$stages * $macro_high}]]
    }

    # Input registers short of the least lead, each by its greatest need,
    # moved only within every own macro's greatest lead and the ceiling
    set need {}
    set bound {}
    dict for {macro entry} $macros {
        lassign $entry time registers first_read
        lassign [dict get $shift $macro] shift_low shift_high
        dict for {name arrival} $registers {
            if {![eco_shared_register $name]} {
                dict lappend bound $name [expr {$time + $shift_low + $lead_max}]
            }
            set lead [expr {$arrival - $time - $shift_high}]
            if {$lead >= $lead_min} {
                continue
            }
            set stages [expr {int(ceil(($lead_min - $lead) / $register_low))}]
            puts [format "eco: clock %s leads %s by %.3f ns, %d stages" $macro $name $lead $stages]
            if {![dict exists $need $name] || [dict get $need $name] < $stages} {
                dict set need $name $stages
            }
        }
    }
    dict for {name stages} $need {
        set arrival [cached_arrival [dict get $pin_of $name] slow]
        set limit $eco_clock_ceiling
        if {[dict exists $bound $name]} {
            set limit [tcl::mathfunc::min $limit {*}[dict get $bound $name]]
        }
        if {$arrival + $stages * $register_high > $limit} {
            puts [format "eco: clock %s at %.3f ns, left: %d stages could take it over %.3f ns" \
                      $name $arrival $stages $limit]
            continue
        }
        lappend moves [list $name register $stages]
    }
    puts "eco: [llength $moves] clock pins to move"
    return $moves
}

# Why a macro moved to between early and late (ns) would miss a bound: its
# first read register clocked before it, or an own input register that no
# number of stages can give its least lead. Empty where it may move.
proc macro_move_blocked {registers first_read early late} {
    global eco_clock_ceiling eco_clock_lead eco_clock_register_stage
    lassign $eco_clock_lead lead_min lead_max
    lassign $eco_clock_register_stage register_low register_high
    if {$late > $first_read} {
        return [format "its read register at %.3f ns would be clocked first" $first_read]
    }
    dict for {name arrival} $registers {
        if {[eco_shared_register $name]} {
            continue
        }
        set lead [expr {$arrival - $late}]
        if {$lead >= $lead_min} {
            continue
        }
        set need [expr {int(ceil(($lead_min - $lead) / $register_low))}]
        if {$arrival + $need * $register_high > min($eco_clock_ceiling, $early + $lead_max)} {
            return [format "%s at %.3f ns could not be given its lead" $name $arrival]
        }
    }
    return ""
}

# Slower cells in a macro's tap: the tap buffer and the chain stages that
# feed only it, each tried at every smaller size of eco_clock_tap_sizes on
# the routed parasitics. The swap that reaches the floor with the least
# delay is taken; where none does, the slowest is taken and the next round
# tries again, up to three swaps. Every swap is undone before the return,
# and the result is {swaps arrival}: swaps as {instance master} pairs, or
# empty where the floor is not reached within the slew limit.
proc tap_resize {macro time} {
    global block eco_clock_floor eco_clock_tap_sizes eco_clock_slew_max
    set pin [get_pins $macro/A_CLK]
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[llength $chain] < 4} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match *.clock_tap [$inst getName]] && ![string match *.clock_delay_* [$inst getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            break
        }
    }

    set applied {}
    set current $time
    set result [list {} $time]
    for {set round 0} {$round < 3} {incr round} {
        set reach {}
        set best {}
        foreach inst $chain {
            set cell [get_cells [sta_name [$inst getName]]]
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $eco_clock_tap_sizes $master]
            if {$index < 0} {
                continue
            }
            foreach smaller [lrange $eco_clock_tap_sizes [expr {$index + 1}] end] {
                replace_cell $cell $smaller
                set arrival [expr {[eco_clock_arrival $pin slow] - [eco_pin_shift $pin]}]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                replace_cell $cell $master
                if {$slew > $eco_clock_slew_max} {
                    continue
                }
                if {$arrival >= $eco_clock_floor} {
                    if {$reach eq "" || $arrival < [lindex $reach 2]} {
                        set reach [list $inst $smaller $arrival]
                    }
                } elseif {$arrival > $current && ($best eq "" || $arrival > [lindex $best 2])} {
                    set best [list $inst $smaller $arrival]
                }
            }
        }
        if {$reach ne ""} {
            set step $reach
        } else {
            set step $best
        }
        if {$step eq ""} {
            break
        }
        lassign $step inst smaller arrival
        lappend applied [list $inst [[$inst getMaster] getName] $smaller]
        replace_cell [get_cells [sta_name [$inst getName]]] $smaller
        set current $arrival
        if {$reach ne ""} {
            set swaps {}
            foreach swap $applied {
                lappend swaps [list [[lindex $swap 0] getName] [lindex $swap 2]]
            }
            set result [list $swaps $arrival]
            break
        }
    }
    foreach swap [lreverse $applied] {
        replace_cell [get_cells [sta_name [[lindex $swap 0] getName]]] [lindex $swap 1]
    }
    return $result
}

# Arrivals are read once for each pin and corner: the timer's path
# iterator is slow on the routed database.
proc clear_arrival_cache {} {
    array unset ::eco_arrival_cache
}

proc cached_arrival {pin corner} {
    set key "[get_full_name $pin] $corner"
    if {![info exists ::eco_arrival_cache($key)]} {
        if {$corner ne "slow"} {
            utl::error FLW 124 "clock arrivals are read at the slow corner only, not $corner"
        }
        set ::eco_arrival_cache($key) [expr {[eco_clock_arrival $pin $corner] - [eco_pin_shift $pin]}]
    }
    return $::eco_arrival_cache($key)
}

# ----------------------------------------------------------------------------
# Group shifts
# ----------------------------------------------------------------------------

# The tree stage sets the delay chain ahead of each group's root on its
# prediction of the extracted arrivals, and a new placement can move a
# group's routed arrivals by more than a tenth of a nanosecond from that
# prediction. A group whose latest clock pin (flip-flop or macro) reads
# over eco_clock_ceiling on the routed extraction loses the fewest chain
# stages that bring it to eco_clock_group_aim. The stages come out just
# ahead of the chain's last one, which keeps driving the root, and the
# shift is read on the routed parasitics as the arrival at the last stage's
# input less that at the first stage taken out. No clock pin of the group,
# flip-flop or macro, is taken below eco_clock_floor: a macro's tap moves
# only later, and an input register can block that move (clock_moves), so
# a macro taken below the floor could stay there. A single late pin on a
# leaf thus leaves a group with an early macro where it is. Every pin
# below the root (the group's
# flip-flops, its macro taps and their chains) moves by the same shift,
# and the macro and register moves that follow are judged with it.

# Nets below a root net through buffers only (as the tree stage reads them)
proc eco_buffered_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# The delay chain ahead of a root buffer, first stage first: the tree
# stage's chain buffers (clk_<group>_delay_<n>), each the only load of
# the stage before it
proc eco_chain_stages {root} {
    set stages {}
    set net [[$root findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {(^|\.)clk_[a-z_]+_delay_[0-9]+$} [$inst getName]]} {
            break
        }
        set stages [linsert $stages 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $stages
}

# Shift (ns) of the pin's group at the slow corner, 0 outside a shifted group
proc eco_pin_shift {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        return 0.0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists ::eco_net_shift([$net getName])]} {
        return 0.0
    }
    return $::eco_net_shift([$net getName])
}

# group_pins: clk clock pins, each followed by its kind (flop or macro).
# Returns the group moves {root group {stages taken out}} and sets the
# shift of every net below a moved root.
proc group_moves {group_pins} {
    global block eco_clock_groups eco_clock_ceiling eco_clock_group_aim eco_clock_floor
    set pin_net {}
    foreach {pin kind} $group_pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            dict lappend pin_net [$net getName] $pin $kind
        }
    }
    set moves {}
    foreach {group root_name} $eco_clock_groups {
        set root [$block findInst $root_name]
        if {$root eq "NULL"} {
            utl::error FLW 123 "root buffer $root_name of clock group $group not found"
        }
        set nets [eco_buffered_nets [[$root findITerm X] getNet]]
        set latest ""
        set earliest ""
        set count 0
        foreach net $nets {
            if {![dict exists $pin_net [$net getName]]} {
                continue
            }
            foreach {pin kind} [dict get $pin_net [$net getName]] {
                set time [cached_arrival $pin slow]
                incr count
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
                if {$earliest eq "" || $time < $earliest} {
                    set earliest $time
                }
            }
        }
        if {$count == 0} {
            utl::error FLW 125 "clock group $group has no clk pin below $root_name"
        }
        set stages [eco_chain_stages $root]
        set length [llength $stages]
        if {$latest <= $eco_clock_ceiling} {
            puts [format "eco: clock group %s, %d pins, latest %.3f ns, kept (%d chain stages)" \
                      $group $count $latest $length]
            continue
        }
        if {$length < 2} {
            puts [format "eco: clock group %s, %d pins, latest %.3f ns over the ceiling %.3f, left: %d chain stages" \
                      $group $count $latest $eco_clock_ceiling $length]
            continue
        }
        set last [lindex $stages end]
        set last_input [eco_clock_arrival [get_pins [sta_name [$last getName]]/A] slow]
        set take 0
        set shift 0.0
        for {set k 1} {$k < $length} {incr k} {
            set from [lindex $stages [expr {$length - 1 - $k}]]
            set trial [expr {$last_input - [eco_clock_arrival [get_pins [sta_name [$from getName]]/A] slow]}]
            if {$earliest - $trial < $eco_clock_floor} {
                break
            }
            set take $k
            set shift $trial
            if {$latest - $trial <= $eco_clock_group_aim} {
                break
            }
        }
        if {$take == 0} {
            puts [format "eco: clock group %s, %d pins, latest %.3f ns over the ceiling %.3f, left: one stage takes its earliest pin %.3f ns below the floor" \
                      $group $count $latest $eco_clock_ceiling $earliest]
            continue
        }
        set taken {}
        foreach inst [lrange $stages [expr {$length - 1 - $take}] [expr {$length - 2}]] {
            lappend taken [$inst getName]
        }
        puts [format "eco: clock group %s, %d pins, %.3f to %.3f ns, %d of %d chain stages out, %.3f ns earlier" \
                      $group $count $earliest $latest $take $length $shift]
        lappend moves [list $root_name group $taken]
        foreach net $nets {
            set ::eco_net_shift([$net getName]) $shift
        }
    }
    return $moves
}

# Buffer stages ahead of the moved clock pins: a register's clock pin, or
# both clock pins of a macro, which share their tap net. The stages stand
# at the pin and are legalized with the repair's cells.
proc insert_clock_moves {moves} {
    global block eco_clock_buffer
    set master [[ord::get_db] findMaster $eco_clock_buffer]
    if {$master eq "NULL"} {
        utl::error FLW 122 "clock buffer $eco_clock_buffer not found"
    }
    set serial 0
    set swapped 0
    set taken 0
    foreach move $moves {
        lassign $move name kind stages
        if {$kind eq "group"} {
            # The chain's last stage takes its input from ahead of the
            # stages taken out
            set chain [eco_chain_stages [$block findInst $name]]
            set first [$block findInst [lindex $stages 0]]
            if {$first eq "NULL" || [lsearch -exact $chain $first] < 0} {
                utl::error FLW 126 "[lindex $stages 0] is no chain stage ahead of $name"
            }
            set source [[$first findITerm A] getNet]
            set input [[lindex $chain end] findITerm A]
            $input disconnect
            $input connect $source
            foreach stage_name $stages {
                set inst [$block findInst $stage_name]
                set output [[$inst findITerm X] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr taken
            }
            continue
        }
        if {$kind eq "resize"} {
            foreach swap $stages {
                lassign $swap inst_name master_name
                replace_cell [get_cells [sta_name $inst_name]] $master_name
                incr swapped
            }
            continue
        }
        if {$kind eq "macro"} {
            set inst [$block findInst [db_name $name]]
            set iterms [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
        } else {
            set split [string last / $name]
            set inst [$block findInst [db_name [string range $name 0 [expr {$split - 1}]]]]
            set iterms [list [$inst findITerm [string range $name [expr {$split + 1}] end]]]
        }
        set source [[lindex $iterms 0] getNet]
        foreach iterm $iterms {
            if {[$iterm getNet] ne $source} {
                utl::error FLW 121 "$name: the clock pins of [$inst getName] lie on different nets"
            }
        }
        lassign [[lindex $iterms 0] getAvgXY] ok x y
        set driver_net $source
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer_name "eco_clock_[incr serial]"
            if {[string match $::switched_pattern [$inst getName]]} {
                set buffer_name "u_pbb.$buffer_name"
            }
            set net [odb::dbNet_create $block ${buffer_name}_net]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master $buffer_name]
            [$buffer findITerm A] connect $driver_net
            [$buffer findITerm X] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set driver_net $net
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $driver_net
        }
    }
    puts "eco: $serial clock buffers inserted, $taken chain stages taken out and $swapped tap cells resized for [llength $moves] clock moves"
}
