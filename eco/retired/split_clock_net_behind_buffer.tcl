# Retired ECO step: a slow clock net's far load behind a new clock buffer
#
# Neither the build nor CI sources this file. eco/eco.tcl called this procedure as
# `split_slow_clock_nets sky130_fd_sc_hd__clkbuf_8` up to commit 9a9d04d, whose eco/fixes.tcl holds it with the
# procedures it calls (limit_violators); to run it, check out that commit. On that commit's ECO database it
# put eco_clock_split30646 ahead of clock_leaf_buffer28645 on clknet_2_2_0, and the register behind that leaf
# buffer arrived 0.52 ns after every other register of clk_core. eco/fixes.tcl now splits such a net behind
# a copy of its driver at the same depth.

# slow pins on clock nets
# repair_design leaves clock nets alone, and a clock net whose driver is already the strongest clock buffer
# cannot be swapped. On run 27's frozen database the net clknet_2_2_0 of FIR pair 2's host clock, a clkbuf_16
# driving six leaf buffers spread over 1,600 um with 13 diodes, was under the slew limit with the kit's
# capacitance and over it at 19 pins (its diodes and leaf buffers) with the update's. While a pin of such a
# net stays over the limit, its load farthest from the driver is moved behind a new clock buffer halfway
# between the two, up to three loads a net; the timing repair that follows sees the delay it adds. The
# diodes within 20 um of the moved load guard its gate and move with it: left behind, ten of them kept the
# whole wire to the far load on the net, which read 0.84 ns after three such moves.
proc split_slow_clock_nets {buffer {limit 3}} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin_name [limit_violators slew] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set nets [[$iterm getNet] getId] [$iterm getNet]
        }
    }
    set split 0
    dict for {id net} $nets {
        for {set count 0} {$count < $limit} {incr count} {
            set over 0
            foreach pin_name [limit_violators slew] {
                set iterm [$block findITerm $pin_name]
                if {$iterm ne "NULL" && [$iterm getNet] eq $net} {
                    set over 1
                }
            }
            if {!$over} break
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
            set diodes 0
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
                lassign [$iterm getAvgXY] -> diode_x diode_y
                if {[ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]] <= 20.0} {
                    set moved [concat $moved [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                    incr diodes
                }
            }
            insert_buffer -load_pins $moved -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
                -buffer_name eco_clock_split -net_name eco_clock_split_net
            puts "clock net [$net getName]: $pin_name, [ord::dbu_to_microns $distance] um from the driver, and $diodes diodes moved behind a $buffer"
            incr split
        }
    }
    puts "clock loads moved behind new clock buffers: $split"
    return $split
}

