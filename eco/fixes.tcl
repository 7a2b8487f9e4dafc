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
# and over it with the update's. While such a net stays over the limit, its load farthest from the driver
# moves, up to three loads a net, with the diodes within 20 um of it, which guard its gate.
# The load moves to another net of the same tree at the same depth (the same root, the same number of
# buffers above it) whose nearest pin lies nearer to it than any other pin of its own net, when that net
# stays under the limit. Where no such net serves, the load goes behind a new clock buffer halfway to its
# driver, which adds a buffer level to its registers' clock.
# A changed net has only a placement estimate until it is routed, and on clock nets that estimate read up to
# 30% over the extracted load. Each net's slew is therefore judged from its extracted load and worst slew
# before the change, with the change in estimated load added and the slew scaled by the load.

# the root of a clock net and its depth: the first net above it, walking back through buffers, whose driver
# is not a buffer (a clock gate or a port), and the number of buffers on the way
proc clock_net_root {net} {
    set depth 0
    while {$depth < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} break
        set net $input
        incr depth
    }
    return [list [$net getId] $depth]
}

# the distance in um from (x, y) to a net's nearest pin that is neither a diode nor in the list skipped,
# and that pin
proc nearest_pin_distance {net x y {skipped {}}} {
    set nearest -1
    foreach iterm [$net getITerms] {
        if {$iterm in $skipped || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lassign [$iterm getAvgXY] -> pin_x pin_y
        set d [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
        if {$nearest < 0 || $d < $nearest} {
            set nearest $d
            set pin $iterm
        }
    }
    if {$nearest < 0} {
        return {}
    }
    return [list $nearest $pin]
}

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

# a clock net's state before the change: extracted load (fF), worst slew at its pins (ns), and estimated
# load (fF); the net keeps the estimate
proc clock_net_base {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [iterm_pin $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    set extracted [net_load_ff [$net getName] ss]
    est::estimate_parasitic_net [sta_net $net]
    return [list $extracted $worst [net_load_ff [$net getName] ss]]
}

# the slew that a net's extracted wires would give after the change, from its base and its estimate now
proc clock_net_slew {net base} {
    lassign $base extracted worst estimated
    est::estimate_parasitic_net [sta_net $net]
    set load [expr {$extracted + [net_load_ff [$net getName] ss] - $estimated}]
    return [expr {$worst * $load / $extracted}]
}

proc move_iterms {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# moves a clock load and its diodes (iterms, the load first) from net to the nearest net of the same root
# and depth, and returns that net, or "" where none is nearer than the load's own net or that net would be
# over the slew limit. The moved pins get guides around them and the new net's nearest pin on met1 to met4,
# since the routing that follows keeps each changed net's old guides.
proc move_clock_load {net iterms slew_limit} {
    set block [ord::get_db_block]
    set load [lindex $iterms 0]
    lassign [$load getAvgXY] -> x y
    set own [nearest_pin_distance $net $x $y $iterms]
    if {$own eq ""} {
        return ""
    }
    set root [clock_net_root $net]
    set best ""
    foreach other [$block getNets] {
        if {$other eq $net || [$other getSigType] ne "CLOCK" || [$other isSpecial]} continue
        if {[clock_net_root $other] ne $root} continue
        set near [nearest_pin_distance $other $x $y]
        if {$near ne "" && ($best eq "" || [lindex $near 0] < [lindex $best 0])} {
            set best [list {*}$near $other]
        }
    }
    set load_name [[$load getInst] getName]
    if {$best eq "" || [lindex $best 0] >= [lindex $own 0]} {
        puts [format "clock load %s: no net of the same root and depth nearer than its own net's pin at %.1f um" \
            $load_name [lindex $own 0]]
        return ""
    }
    lassign $best distance near_pin target
    set base [clock_net_base $target]
    move_iterms $iterms $target
    set slew [clock_net_slew $target $base]
    if {$slew > $slew_limit} {
        puts [format "clock load %s: %s would reach %.3f ns with it" $load_name [$target getName] $slew]
        move_iterms $iterms $net
        est::estimate_parasitic_net [sta_net $target]
        return ""
    }
    set box [gcell_box_around [lmap iterm [concat $iterms [list $near_pin]] {$iterm getBBox}]]
    foreach name {met1 met2 met3 met4} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $target $layer $layer $box 0
    }
    puts [format "clock load %s moved to %s, %.1f um from its pin %s (%.1f um from its own net's), %.3f ns there" \
        $load_name [$target getName] $distance [[$near_pin getInst] getName] [lindex $own 0] $slew]
    return $target
}

proc split_slow_clock_nets {buffer {limit 3}} {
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
    if {[dict size $nets]} {
        puts "clock nets over the slew limit: [dict size $nets], limit $slew_limit ns"
    }
    set split 0
    set reparented 0
    dict for {id net} $nets {
        set base [clock_net_base $net]
        for {set count 0} {$count < $limit} {incr count} {
            set slew [clock_net_slew $net $base]
            puts [format "clock net %s: %.3f ns from its extracted wires" [$net getName] $slew]
            if {$slew <= $slew_limit} break
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || [llength $loads] < 2} {
                puts "clock net [$net getName] stays over the slew limit: no load to move"
                break
            }
            lassign [$driver getAvgXY] -> driver_x driver_y
            set farthest ""
            set distance -1
            foreach load $loads {
                lassign [$load getAvgXY] -> x y
                set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$d > $distance} {
                    set distance $d
                    set farthest $load
                }
            }
            lassign [$farthest getAvgXY] -> x y
            set pin_name "[[$farthest getInst] getName]/[[$farthest getMTerm] getName]"
            set moved [get_pins $pin_name]
            set moved_iterms [list $farthest]
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
                lassign [$iterm getAvgXY] -> diode_x diode_y
                if {[ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]] <= 20.0} {
                    set moved [concat $moved [iterm_pin $iterm]]
                    lappend moved_iterms $iterm
                }
            }
            set diodes [expr {[llength $moved_iterms] - 1}]
            if {[move_clock_load $net $moved_iterms $slew_limit] ne ""} {
                puts "clock net [$net getName]: $pin_name, [ord::dbu_to_microns $distance] um from the driver, and $diodes diodes moved to a net of the same depth"
                incr reparented
                continue
            }
            insert_buffer -load_pins $moved -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
                -buffer_name eco_clock_split -net_name eco_clock_split_net
            puts "clock net [$net getName]: $pin_name, [ord::dbu_to_microns $distance] um from the driver, and $diodes diodes moved behind a $buffer"
            incr split
        }
    }
    # The nets' estimates were set without a timing update.
    sta::delays_invalid
    puts "clock loads moved to nets of the same depth: $reparented"
    puts "clock loads moved behind new clock buffers: $split"
    return [expr {$split + $reparented}]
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
