# electrical fixes that repair_design does not make, and guides for the nets that the ECO creates

# pins over a limit, from OpenSTA's own check report
# kind: slew or capacitance. Every line of the report's table must parse, or the round stops.
proc limit_violator_rows {kind} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators -no_line_splits
    set text [sta::redirect_string_end]
    set rows {}
    set in_table 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [string match "max *" $line] || [string match "Pin *" $line]} continue
        if {[string match "---*" $line]} {
            set in_table 1
            continue
        }
        if {!$in_table} continue
        if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin limit]} {
            error "unparsed line in the $kind check report: $line"
        }
        lappend rows [list $pin $limit]
    }
    return $rows
}

proc limit_violators {kind} {
    return [lsort -unique [lmap row [limit_violator_rows $kind] {lindex $row 0}]]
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
# The update's capacitance degrades the slew along a long wire more than at its driver. repair_design left
# one such pin on run 15's database (wire26970/A, 0.768 ns against 0.75 at the end of a 480 um net from a
# clkbuf_8 across coefficient bank 1), since its wire crosses a macro and no buffer can stand halfway.
# The driver of each standard-cell input left over the limit is swapped for the first stronger cell that
# brings the pin under it (buf_12 gave 0.61 ns there): a buffer for one of the list given, a gate for the
# same function at a higher drive, which run 26's 29 slow pins behind gates needed. A pin that stays over
# is reported and left to sign-off.
proc stronger_gates {master_name} {
    global banned_cells kit_dont_use delay_cells
    if {![regexp {^(.+_)(\d+)$} $master_name -> base drive]} {
        return {}
    }
    set drives {}
    foreach cell [get_lib_cells */${base}*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> other] || "$base$other" ne $name || $other <= $drive} continue
        set barred 0
        foreach pattern [concat $banned_cells $kit_dont_use $delay_cells] {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict set drives $other $name
        }
    }
    set names {}
    foreach other [lsort -integer [dict keys $drives]] {
        lappend names [dict get $drives $other]
    }
    return $names
}

proc mend_slow_wires {stronger} {
    set block [ord::get_db_block]
    set mended 0
    foreach pin_name [limit_violators slew] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            puts "slew pin $pin_name is not a standard-cell input and is left"
            continue
        }
        if {$pin_name ni [limit_violators slew]} {
            puts "slew pin $pin_name mended with an earlier pin's driver"
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            puts "slew pin $pin_name has no standard cell for a driver and is left"
            continue
        }
        set original [[$driver getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$} $original]} {
            set candidates [lrange $stronger [expr {[lsearch $stronger $original] + 1}] end]
        } else {
            set candidates [stronger_gates $original]
        }
        set fixed 0
        foreach cell $candidates {
            replace_cell [$driver getName] $cell
            if {$pin_name ni [limit_violators slew]} {
                puts "slew pin $pin_name mended: driver [$driver getName] $original to $cell"
                set fixed 1
                incr mended
                break
            }
        }
        if {!$fixed} {
            replace_cell [$driver getName] $original
            puts "slew pin $pin_name stays over the limit with every stronger driver ([llength $candidates] tried)"
        }
    }
    puts "slow wires mended: $mended"
    return $mended
}

# slow pins on clock nets
# repair_design leaves clock nets alone, and a clock net whose driver is already the strongest clock buffer
# cannot be swapped. On the frozen database the net clknet_2_2_0 of FIR pair 2's host clock, a clkbuf_16
# driving six leaf buffers over 1,600 um with 21 diodes, is under the slew limit with the kit's capacitance
# and over it with the update's. Such a net is split in two at the same depth: a copy of its driver, fed
# from the driver's own input net and placed beside it, takes the half of the loads on the side of the
# farthest load, cut at the median along the longer side of their box, with the diodes within 20 um of
# them, which guard their gates. The registers below keep their number of buffers, and both halves carry
# less load than the whole.
# A changed net has only a placement estimate until it is routed, and on clock nets that estimate reads up
# to 30% over the extracted load. Each half's slew is therefore predicted as the net's extracted worst slew
# scaled by the half's estimated load over the whole net's, and splitting goes on while a part is over 90%
# of the limit, the margin that such a prediction has missed by. The extraction after the round judges the
# result (eco/rounds.sh).

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# OpenSTA's net of a database net, found through its driver's pin
proc sta_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_nets -of_objects [iterm_pin $iterm]]
        }
    }
    error "clock net [$net getName] has no driver"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# worst slew at a net's pins at the slow corner, in ns
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [iterm_pin $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# estimated load of a net at the slow corner, in fF; the net keeps the estimate
proc estimated_load_ff {net} {
    est::estimate_parasitic_net [sta_net $net]
    return [net_load_ff [$net getName] ss]
}

proc move_iterms {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# the loads (not diodes) on the side of the farthest load from the driver, cut at the median along the
# longer side of the loads' box, with the diodes within 20 um of them
proc far_half {net driver} {
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes $iterm
        } else {
            lassign [$iterm getAvgXY] -> x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        return {}
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set farthest ""
    set distance -1
    foreach load $loads {
        set d [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
        if {$d > $distance} {
            set distance $d
            set farthest [lindex $load 0]
        }
    }
    set group [expr {$farthest in [lmap load $low {lindex $load 0}] ? $low : $high}]
    set moved [lmap load $group {lindex $load 0}]
    foreach diode $diodes {
        lassign [$diode getAvgXY] -> diode_x diode_y
        foreach load $group {
            if {[ord::dbu_to_microns [expr {abs($diode_x - [lindex $load 1]) + abs($diode_y - [lindex $load 2])}]] <= 20.0} {
                lappend moved $diode
                break
            }
        }
    }
    return $moved
}

# splits a clock net in two behind a copy of its driver and returns the new net
proc clone_clock_driver {net driver moved index} {
    set block [ord::get_db_block]
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    if {$input eq ""} {
        error "clock driver [$inst getName] has no input net"
    }
    set parent [$input getNet]
    set master [$inst getMaster]
    set clone [odb::dbInst_create $block $master eco_clock_clone$index]
    if {$clone eq "NULL"} {
        error "eco_clock_clone$index could not be created"
    }
    lassign [$inst getLocation] x y
    $clone setOrient [$inst getOrient]
    $clone setLocation [expr {$x + [$master getWidth]}] $y
    $clone setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block eco_clock_clone_net$index]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$clone findITerm [[$input getMTerm] getName]] connect $parent
    [$clone findITerm [[$driver getMTerm] getName]] connect $new_net
    move_iterms $moved $new_net
    # The new net follows the old net's guides, which cover the route to the moved loads; the feeding net
    # gets the gcells around both drivers, since its old guides may end short of the copy.
    foreach guide [$net getGuides] {
        odb::dbGuide_create $new_net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
    }
    set box [gcell_box_around [list [$inst getBBox] [$clone getBBox]]]
    foreach name {met1 met2 met3 met4} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $parent $layer $layer $box 0
        odb::dbGuide_create $new_net $layer $layer $box 0
    }
    return $new_net
}

proc split_slow_clock_nets {{limit 3}} {
    set block [ord::get_db_block]
    set nets {}
    set slew_limit 1e9
    foreach row [limit_violator_rows slew] {
        lassign $row pin_name pin_limit
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set nets [[$iterm getNet] getId] [$iterm getNet]
            set slew_limit [expr {min($slew_limit, $pin_limit)}]
        }
    }
    set target [expr {0.9 * $slew_limit}]
    if {[dict size $nets]} {
        puts [format "clock nets over the slew limit: %d, limit %.3f ns, target for a split %.3f ns" \
            [dict size $nets] $slew_limit $target]
    }
    set split 0
    set index 1
    dict for {id net} $nets {
        set worst [net_worst_slew $net]
        set whole [estimated_load_ff $net]
        set halves [list $net]
        for {set count 0} {$count < $limit} {incr count} {
            set slowest ""
            set slowest_slew 0.0
            foreach half $halves {
                set slew [expr {$worst * [estimated_load_ff $half] / $whole}]
                if {$slew > $slowest_slew} {
                    set slowest_slew $slew
                    set slowest $half
                }
            }
            puts [format "clock net %s: slowest part %s at %.3f ns by prediction" [$net getName] [$slowest getName] $slowest_slew]
            if {$slowest_slew <= $target} break
            set driver [net_driver $slowest]
            if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
                puts "clock net [$slowest getName] stays over the target: its driver is not a buffer"
                break
            }
            set moved [far_half $slowest $driver]
            if {![llength $moved]} {
                puts "clock net [$slowest getName] stays over the target: no loads to split"
                break
            }
            incr split
            # names stay unique over rounds
            while {[$block findInst eco_clock_clone$index] ne "NULL" || [$block findNet eco_clock_clone_net$index] ne "NULL"} {
                incr index
            }
            set new_net [clone_clock_driver $slowest $driver $moved $index]
            lappend halves $new_net
            puts [format "clock net %s: %d pins moved to %s behind eco_clock_clone%d, a copy of %s" [$slowest getName] \
                [llength $moved] [$new_net getName] $index [[$driver getInst] getName]]
        }
    }
    # The nets' estimates were set without a timing update.
    sta::delays_invalid
    puts "clock nets split behind copies of their drivers: $split"
    return $split
}

# guides for nets that have neither wires nor guides
# Global routing in incremental mode routes only the nets that change while it is open, and it does not
# take changes in a session where it has not routed first (run 17 left 11 new nets with no wires). A new
# net is cut from an old one by the buffers that repair inserts, so it takes the guides of the first net
# with guides found by walking back through its new drivers, which cover the old route and its pins. The
# gcells around its pins on met1 to met4 serve only where no such net is found. Gcell boxes alone sent
# the long nets across the macros and left 433 router violations after three iterations on run 15's
# database.
proc guide_source {net new_insts} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![dict exists $new_insts [$driver getName]]} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        if {[llength [$input getGuides]]} {
            return $input
        }
        set net $input
    }
    return ""
}

proc gcell_box {net} {
    return [gcell_box_around [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]]
}

# the gcells that cover a list of boxes
proc gcell_box_around {boxes} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set gx0 [$die xMin]
    foreach x [$grid getGridX] {
        if {$x <= $x0} { set gx0 $x }
    }
    set gy0 [$die yMin]
    foreach y [$grid getGridY] {
        if {$y <= $y0} { set gy0 $y }
    }
    set gx1 [$die xMax]
    foreach x [lreverse [$grid getGridX]] {
        if {$x > $x1} { set gx1 $x }
    }
    set gy1 [$die yMax]
    foreach y [lreverse [$grid getGridY]] {
        if {$y > $y1} { set gy1 $y }
    }
    return [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
}

proc guide_new_nets {new_insts layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set copied 0
    set boxed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        set source [guide_source $net $new_insts]
        if {$source ne ""} {
            foreach guide [$source getGuides] {
                odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
            }
            puts "guides for [$net getName] from [$source getName]"
            incr copied
        } else {
            set box [gcell_box $net]
            foreach name $layers {
                set layer [$tech findLayer $name]
                odb::dbGuide_create $net $layer $layer $box 0
            }
            puts [format "guides for %s: gcells around its pins, %.1f x %.1f um" [$net getName] \
                [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
            incr boxed
        }
    }
    puts "new nets guided: $copied from the nets they were cut from, $boxed by their pins"
    return [expr {$copied + $boxed}]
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

# nets that the round may not judge on estimates
# The round judges a net that it changes on a placement estimate, which leaves out the detours of its route.
# Two nets of a failing multiplier path of the frozen build read 76 and 89 fF extracted against 29 and 43 fF
# estimated, and rounds that resized or buffered cells on them gained 0.16 to 0.25 ns on their estimates and
# nothing on the extraction after routing. The nets on the worst paths under the setup margin whose extracted
# load is over ratio times their estimate, and above min_ff, are returned with the cells on them, so that the
# timing repair can leave them as extracted. Every net's extracted parasitics must be read again afterwards.
proc detoured_path_objects {margin ratio min_ff} {
    set nets {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -corner ss \
                          -group_path_count 1000 -endpoint_path_count 20 -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    set net [get_nets -of_objects $pin]
                    dict set nets [get_full_name $net] $net
                }
            }
        }
    }
    set held_nets {}
    set held_cells {}
    dict for {name net} $nets {
        set extracted [net_load_ff $name ss]
        est::estimate_parasitic_net $net
        set estimated [net_load_ff $name ss]
        if {$extracted >= $min_ff && $extracted > $ratio * $estimated} {
            lappend held_nets $net
            foreach cell [get_cells -of_objects [get_pins -of_objects $net]] {
                dict set held_cells [get_full_name $cell] $cell
            }
            puts [format "detoured net %s: %.1f fF extracted, %.1f fF estimated" $name $extracted $estimated]
        }
    }
    puts "nets on paths under $margin ns: [dict size $nets]; detoured: [llength $held_nets], with [dict size $held_cells] cells"
    return [list $held_nets [dict values $held_cells]]
}
