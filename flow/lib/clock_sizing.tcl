proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [string match sky130_fd_sc_hd__clkbuf_* $master]
}

# the clock buffers of the built trees, by the net that each drives
proc clock_tree_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tree_buffer $inst]} continue
        set name [$inst getName]
        if {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match *_port_buffer* $name] ||
            [string match *_trunk_* $name] || [string match *_branch* $name] || [string match clock_gate_buffer* $name] ||
            [string match clock_leaf_buffer* $name]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc pin_slew {pin_name} {
    return [get_property [get_pins $pin_name] slew_max]
}

# worst slew on the pins that a buffer's output net drives
proc load_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [pin_slew $name]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A tree buffer that leaves its sinks or its own output slower than the limits at the slow corner takes
# the largest clock buffer, which shortens its branch as well.
proc upsize_slow_clock_buffers {sink_limit output_limit target} {
    set target_master [[ord::get_db] findMaster $target]
    set changed {}
    foreach inst [clock_tree_buffers] {
        if {[[$inst getMaster] getName] eq $target} continue
        set output [pin_slew "[$inst getName]/X"]
        set sinks [load_slew $inst]
        if {$output > $output_limit || $sinks > $sink_limit} {
            lappend changed [list [$inst getName] [[$inst getMaster] getName] [format %.3f $output] [format %.3f $sinks]]
        }
    }
    foreach item $changed {
        set inst [[ord::get_db_block] findInst [lindex $item 0]]
        $inst swapMaster $target_master
    }
    puts "clock buffers upsized to $target: [llength $changed]"
    foreach item $changed {
        puts [format "  %-48s %-28s output %s ns, sinks %s ns" {*}$item]
    }
    return [llength $changed]
}

# The tree builder sizes its buffers for its own model of the wire, and on the placed tree some drove
# branches that left their sinks over the slew limit. Each buffer over a limit steps up one size, and
# the pass repeats, because a larger buffer loads the net above it.
proc step_up_clock_buffers {sink_limit output_limit sizes rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed {}
        foreach inst [clock_tree_buffers] {
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $sizes $master]
            if {$index < 0 || $index == [llength $sizes] - 1} continue
            set output [pin_slew "[$inst getName]/X"]
            set sinks [load_slew $inst]
            if {$output > $output_limit || $sinks > $sink_limit} {
                lappend changed [list $inst [lindex $sizes [expr {$index + 1}]]]
            }
        }
        foreach item $changed {
            lassign $item inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        puts "clock buffer sizing round $round: [llength $changed] buffers stepped up"
        if {![llength $changed]} break
        estimate_parasitics -placement
    }
}

# Useful skew: clock buffers go ahead of one clock pin, one at a time, until its arrival at the slow
# corner is later by the delay asked for.
proc delay_clock_pin {pin_name buffer delay} {
    set start [get_property [get_pins $pin_name] arrival_max_rise]
    set added 0
    while {[get_property [get_pins $pin_name] arrival_max_rise] - $start < $delay} {
        if {$added == 12} {
            error "$pin_name: 12 buffers gave less than $delay ns"
        }
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
            -buffer_name clock_skew_buffer -net_name clock_skew_net
        incr added
        estimate_parasitics -placement
    }
    puts [format "%s: %d buffers, %.3f ns later" $pin_name $added \
        [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $start}]]
}

# registers that clk_core ports feed or read, and the spread of their clock arrival
proc report_port_registers {inputs outputs} {
    set cells {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start direction] eq "input"} continue
        lappend cells [get_full_name [get_cells -of_objects $start]]
    }
    set arrivals {}
    foreach cell [lsort -unique $cells] {
        set pins [get_pins -quiet $cell/CLK]
        if {![llength $pins]} continue
        lappend arrivals [list $cell [get_property $pins arrival_max_rise]]
    }
    return $arrivals
}

# registers below a clock buffer or gate, through buffers and gates
proc clock_registers_below {inst} {
    set found {}
    set nets [list [[driver_pin_of $inst] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[is_tree_buffer [$load getInst]] || [string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
                    lappend next [[driver_pin_of [$load getInst]] getNet]
                } elseif {![$master isBlock] && [$master findMTerm Q] ne "NULL"} {
                    lappend found "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
        set nets $next
    }
    return $found
}

# Each group of registers, below a tap's root or below a gate, whose mean arrival at ss lies more than
# tolerance before the target gets clock buffers ahead of its root until it does not. The target is
# the arrival that a share of the registers reach. Groups behind the skewed pins are left alone.
proc balance_clock_groups {share tolerance buffer skewed} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            if {"$name/CLK" in $skewed} continue
            set pin $name/CLK
            if {[lsearch [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}] $::core_clock] < 0} continue
        } elseif {[regexp {^clkbuf_0_\w+_branch[_0-9]*_net$} $name]} {
            set pin $name/A
        } else {
            continue
        }
        set registers [clock_registers_below $inst]
        if {![llength $registers]} continue
        lappend groups [list $pin $registers]
    }
    set arrivals {}
    foreach group $groups {
        foreach register [lindex $group 1] {
            lappend arrivals [get_property [get_pins $register] arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]]
    puts [format "clock balance: %d groups, %d registers, target %.3f ns" [llength $groups] [llength $arrivals] $target]
    set padded 0
    foreach group $groups {
        lassign $group pin registers
        set added 0
        while {$added < 4} {
            set total 0.0
            foreach register $registers {
                set total [expr {$total + [get_property [get_pins $register] arrival_max_rise]}]
            }
            set mean [expr {$total / [llength $registers]}]
            if {$mean >= $target - $tolerance} break
            insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -buffer_name clock_balance_buffer -net_name clock_balance_net
            estimate_parasitics -placement
            incr added
        }
        if {$added} {
            incr padded $added
            puts [format "  %-60s %4d registers, %d buffers" $pin [llength $registers] $added]
        }
    }
    puts "clock balance buffers: $padded"
}

# Leaf nets whose registers arrive more than tolerance before the arrival that share of the registers
# reach get a clock buffer ahead of their driver, up to two, so that a few early leaves of a shallow tap
# do not set clk_core's spread. Leaves behind the skewed pins are left alone.
proc pad_early_leaves {share tolerance buffer skewed} {
    set late {}
    foreach pin $skewed {
        lassign [split $pin /] name
        foreach register [clock_registers_below [[ord::get_db_block] findInst $name]] {
            dict set late $register 1
        }
    }
    set leaves {}
    set arrivals {}
    foreach inst [clock_tree_buffers] {
        set net [[driver_pin_of $inst] getNet]
        if {$net eq "NULL"} continue
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_register_clock_pin $iterm] || [[[$iterm getInst] getMaster] isBlock]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $late $name]} continue
            set pin [get_pins $name]
            if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] $::core_clock] < 0} continue
            lappend registers $name
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {[llength $registers]} {
            lappend leaves [list $inst $registers]
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [expr {[lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]] - $tolerance}]
    puts [format "early leaves: %d leaves, %d registers, padded below %.3f ns" [llength $leaves] [llength $arrivals] $target]
    set padded 0
    foreach leaf $leaves {
        lassign $leaf inst registers
        set added 0
        while {$added < 2} {
            set earliest [tcl::mathfunc::min {*}[lmap register $registers {get_property [get_pins $register] arrival_max_rise}]]
            if {$earliest >= $target} break
            insert_buffer -load_pins [get_pins "[$inst getName]/A"] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -buffer_name clock_early_buffer -net_name clock_early_net
            estimate_parasitics -placement
            incr added
        }
        if {$added} {
            incr padded $added
            puts [format "  %-60s %4d registers from %.3f ns, %d buffers" [$inst getName] [llength $registers] $earliest $added]
        }
    }
    puts "early leaf buffers: $padded"
}

# Leaf buffers whose registers all arrive before the arrival that share of the registers reach step down
# one size at a time while every one of their registers stays before it and their sinks and output stay
# within the slew limits. A smaller leaf takes less power and lifts the early part of the spread without
# reaching its late end. A buffer that also drives clock buffers or gates is no leaf and is left alone, as
# are the leaves behind the skewed pins. Arrivals are read on the placement estimates of the tree before
# the step, since a smaller cell's pins stand where the larger one's did.
proc step_down_early_leaves {share sink_limit output_limit sizes skewed} {
    set late {}
    foreach pin $skewed {
        lassign [split $pin /] name
        foreach register [clock_registers_below [[ord::get_db_block] findInst $name]] {
            dict set late $register 1
        }
    }
    set leaves {}
    set arrivals {}
    foreach inst [clock_tree_buffers] {
        set net [[driver_pin_of $inst] getNet]
        if {$net eq "NULL"} continue
        set registers {}
        set leaf [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] > 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_tree_buffer [$iterm getInst]] || [string match sky130_fd_sc_hd__sdlclkp_* [$master getName]] ||
                [$master isBlock]} {
                set leaf 0
                continue
            }
            if {![is_register_clock_pin $iterm]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $name]
            if {[dict exists $late $name] ||
                [lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] $::core_clock] < 0} {
                set leaf 0
                continue
            }
            lappend registers $name
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {$leaf && [llength $registers]} {
            lappend leaves [list $inst $registers]
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]]
    puts [format "early leaf step-down: %d leaves, %d registers, target %.3f ns" [llength $leaves] [llength $arrivals] $target]
    set stepped 0
    set counts {}
    foreach leaf $leaves {
        lassign $leaf inst registers
        while 1 {
            set original [[$inst getMaster] getName]
            set index [lsearch -exact $sizes $original]
            if {$index <= 0} break
            set latest [tcl::mathfunc::max {*}[lmap register $registers {get_property [get_pins $register] arrival_max_rise}]]
            if {$latest >= $target} break
            set smaller [lindex $sizes [expr {$index - 1}]]
            $inst swapMaster [[ord::get_db] findMaster $smaller]
            set latest [tcl::mathfunc::max {*}[lmap register $registers {get_property [get_pins $register] arrival_max_rise}]]
            if {$latest > $target || [load_slew $inst] > $sink_limit || [pin_slew "[$inst getName]/X"] > $output_limit} {
                $inst swapMaster [[ord::get_db] findMaster $original]
                break
            }
            dict incr counts "$original to $smaller"
            incr stepped
        }
    }
    puts "early leaf buffers stepped down: $stepped"
    dict for {change count} $counts {
        puts "  $change: $count"
    }
}
