# Only the registers' and SRAMs' clock pins carry the limit; nets inside the tree keep its balance.
proc is_register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
        return 0
    }
    return [expr {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc driver_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Each name goes to get_pins alone: a list of names keeps the database's escaped brackets, which then
# match no pin.
proc sink_pins {sinks} {
    set pins {}
    foreach sink $sinks {
        lappend pins {*}[get_pins [lindex $sink 0]]
    }
    return $pins
}

# The tree builder places a leaf buffer at its own tap point, not among the sinks: on run 12's tree one
# clkbuf_16 stood 1,000 um from its six registers, and the host read capture registers, spread across the
# die, hung on leaf nets up to 681 x 819 um wide, which reached 352 ps at typical after routing.
proc clock_leaf_drivers {} {
    set drivers [clock_tree_buffers]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend drivers $inst
        }
    }
    return $drivers
}

# The tree builder leaves a leaf buffer at its tap point, up to a few hundred microns from its registers.
# Each leaf buffer moves to the middle of its registers, which shortens the leaf net without a level.
proc center_clock_leaves {} {
    set moved 0
    foreach inst [clock_tree_buffers] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[driver_pin_of $inst] getNet]
        if {$net eq "NULL"} continue
        lassign [load_centroid $net] x y count
        if {$count == 0} continue
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
    }
    puts "clock leaf buffers moved to their registers: $moved"
}

# Sinks are cut in two along the longer side of their box until each group spans at most span_limit um
# (width plus height) and holds at most group_limit sinks.
proc bisect_sinks {sinks span_limit group_limit} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [ord::dbu_to_microns [expr {$width + $height}]]
    if {[llength $sinks] == 1 || ($span <= $span_limit && [llength $sinks] <= $group_limit)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_limit $group_limit] \
                   [bisect_sinks [lrange $sorted $half end] $span_limit $group_limit]]
}

# A leaf net whose register sinks span more than span_limit um, or whose worst sink is slower than
# sink_limit at the slow corner on placement estimates, gets one clock buffer at the middle of each group
# of its sinks. SRAM clock pins stay on the net's own driver.
proc regroup_clock_leaves {sink_limit span_limit group_limit buffer {drivers {}}} {
    set regrouped 0
    set added 0
    if {![llength $drivers]} {
        set drivers [clock_leaf_drivers]
    }
    foreach inst $drivers {
        set net [[driver_pin_of $inst] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_register_clock_pin $iterm]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] -> x y
            lappend sinks [list $name $x $y]
            set worst [expr {max($worst, [pin_slew $name])}]
        }
        if {![llength $sinks]} continue
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span <= $span_limit && $worst <= $sink_limit} continue
        set groups [bisect_sinks $sinks $span_limit $group_limit]
        if {[llength $groups] == 1 && [llength [lindex $groups 0]] > $group_limit / 2} {
            # compact but slow: two groups, so that the new buffers share the load
            set groups [bisect_sinks [lindex $groups 0] $span_limit [expr {int(ceil([llength $sinks] / 2.0))}]]
        }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
            insert_buffer -load_pins [sink_pins $group] \
                -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
                -buffer_name clock_leaf_buffer -net_name clock_leaf_net
            incr added
        }
        incr regrouped
        puts [format "  %-56s %3d sinks over %5.0f um at %.3f ns, %d groups" [$net getName] [llength $sinks] $span $worst [llength $groups]]
    }
    puts "clock leaf nets regrouped: $regrouped, buffers added: $added"
}

# A gate that leaves its leaf buffers slower than the limit at the slow corner gets a clkbuf_16 among
# them, since no larger gate exists. Gates driving a dozen leaf buffers gave them 0.99 ns at sign-off.
proc buffer_slow_gates {gates limit buffer} {
    set added 0
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set worst [expr {max($worst, [pin_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
        }
        lassign [load_centroid $net] x y count
        if {$worst <= $limit || $count < 2} continue
        insert_buffer -net [$net getName] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_gate_buffer -net_name clock_gate_net
        incr added
        puts [format "  %-56s %3d loads at %.3f ns" [$inst getName] $count $worst]
    }
    puts "clock gates buffered: $added"
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_register_clock_pin $iterm]} {
            return 1
        }
    }
    return 0
}

# The tree builder leaves a register now and then on a net that drives its leaf buffers, one level above
# its neighbours, and such registers were the earliest of clk_core by 0.1 ns. Each joins the nearest leaf
# net below the same buffer.
proc lower_stray_registers {} {
    set moved 0
    foreach inst [clock_tree_buffers] {
        set net [[driver_pin_of $inst] getNet]
        if {$net eq "NULL"} continue
        set leaves {}
        set strays {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_tree_buffer $load]} {
                set leaf_net [[driver_pin_of $load] getNet]
                if {$leaf_net ne "NULL" && [drives_registers $leaf_net]} {
                    lassign [[driver_pin_of $load] getAvgXY] -> x y
                    lappend leaves [list $leaf_net $x $y]
                }
            } elseif {[is_register_clock_pin $iterm] && ![[$load getMaster] isBlock]} {
                lappend strays $iterm
            }
        }
        if {![llength $leaves]} continue
        foreach iterm $strays {
            lassign [$iterm getAvgXY] -> x y
            set best {}
            set best_distance 1e18
            foreach leaf $leaves {
                set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [lindex $leaf 0]
                }
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "  %-60s to %s, %.0f um" [[$iterm getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
    puts "stray registers lowered to leaf nets: $moved"
}
