# electrical fixes that repair_design does not make, and guides for the nets that the ECO creates

# pins over a limit, from OpenSTA's own check report
# kind: slew or capacitance. Every line of the report's table must parse, or the round stops.
proc limit_violators {kind} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    set in_table 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [string match "max *" $line] || [string match "Pin *" $line]} continue
        if {[string match "---*" $line]} {
            set in_table 1
            continue
        }
        if {!$in_table} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
            error "unparsed line in the $kind check report: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# the worst load on a net at a corner, in fF, from report_net
proc net_load_ff {net_name corner} {
    sta::redirect_string_begin
    report_net -corner $corner -digits 5 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance for $net_name in report_net"
    }
    if {$high eq ""} {
        set high $low
    }
    return [expr {1000.0 * $high}]
}

# a point just outside the macro edge nearest to (x, y), in database units
proc outside_macro_edge {inst x y step} {
    set box [$inst getBBox]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# buffers beside SRAM read-data pins
# The update's capacitance takes a read-data net that the frozen build has at 26.39 fF to 29.22 fF at the
# slow corner, over the macro's 27.56 fF, and no sizing can mend a macro's output. Every SRAM output pin
# whose load at the slow corner is over limit_ff gets a buffer just outside the macro's halo, beside the
# pin, that drives the pin's former loads; only a few microns of wire then load the pin.
proc buffer_sram_outputs {limit_ff buffer distance} {
    set block [ord::get_db_block]
    set step [ord::microns_to_dbu $distance]
    set buffered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} {
                    lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            if {![llength $loads]} continue
            set load [net_load_ff [$net getName] ss]
            if {$load <= $limit_ff} continue
            lassign [$iterm getAvgXY] -> x y
            lassign [outside_macro_edge $inst $x $y $step] at_x at_y
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set load_pins {}
            foreach name $loads {
                lappend load_pins {*}[get_pins $name]
            }
            insert_buffer -load_pins $load_pins -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -location [list [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y]] \
                -buffer_name sram_output_buffer -net_name sram_output_net
            puts [format "SRAM output %s buffered: %.2f fF at ss" $pin_name $load]
            lappend buffered $pin_name
        }
    }
    puts "SRAM output pins buffered: [llength $buffered] (over $limit_ff fF)"
    return [llength $buffered]
}

# long wires over the slew limit
# The update's resistance-capacitance product degrades the slew along a long wire more than at the driver.
# repair_design left one such pin (a 480 um two-pin net from a clkbuf_8, 0.768 ns at the load against
# 0.75) because the larger drivers are banned. Each standard-cell input over the slew limit, on a net with
# one standard-cell driver, gets a buffer halfway along the straight line from its driver.
proc split_slow_wires {buffer} {
    set block [ord::get_db_block]
    set split 0
    foreach pin_name [limit_violators slew] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            puts "slew pin $pin_name is not a standard-cell input and is left"
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            puts "slew pin $pin_name has no standard-cell driver and is left"
            continue
        }
        lassign [$iterm getAvgXY] -> x y
        lassign [$driver getAvgXY] -> driver_x driver_y
        set at_x [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]]
        set at_y [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
            -location [list $at_x $at_y] -buffer_name slew_split_buffer -net_name slew_split_net
        puts "slew pin $pin_name split at ($at_x, $at_y)"
        incr split
    }
    puts "slow wires split: $split"
    return $split
}

# guides for nets that have neither wires nor guides
# Global routing in incremental mode routes only the nets that change while it is open, and it does not
# take changes in a session where it has not routed first (run 17 left 11 new nets with no wires). So
# every net that the ECO creates gets guides here: the gcells around its pins, on met1 to met4, which the
# detailed router routes within. Nets that were routed before keep their own guides.
proc guide_new_nets {layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set guided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        set x0 [$die xMax]
        set y0 [$die yMax]
        set x1 [$die xMin]
        set y1 [$die yMin]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set gx0 [$die xMin]
        foreach x $xs {
            if {$x <= $x0} { set gx0 $x }
        }
        set gy0 [$die yMin]
        foreach y $ys {
            if {$y <= $y0} { set gy0 $y }
        }
        set gx1 [$die xMax]
        foreach x [lreverse $xs] {
            if {$x > $x1} { set gx1 $x }
        }
        set gy1 [$die yMax]
        foreach y [lreverse $ys] {
            if {$y > $y1} { set gy1 $y }
        }
        foreach name $layers {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
        }
        puts [format "guides for %s: %.1f x %.1f um" [$net getName] \
            [ord::dbu_to_microns [expr {$gx1 - $gx0}]] [ord::dbu_to_microns [expr {$gy1 - $gy0}]]]
        incr guided
    }
    puts "new nets guided: $guided"
    return $guided
}

# nets with two or more pins and no wires, after routing
proc open_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] >= 2} {
            lappend names [$net getName]
        }
    }
    return $names
}
