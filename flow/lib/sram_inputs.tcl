# buffers beside SRAM input pins
# An SRAM input pin has almost no gate area (0.06 um2 in the run-time LEF), so a long met4 run into it
# breaks the antenna ratio whatever diodes the router adds: run 12 left nine such nets of 500 to 800 um,
# and their diodes then broke the slew limit. Every input pin whose driver stands farther than reach um
# away gets a buffer of its own just outside the macro's halo, beside the pin's edge, so that the long run
# ends on a standard-cell input and only a few microns of wire reach the pin. Timing repair may take such
# a buffer out again, so the stage calls this once more after repair; a pin that still has its buffer is
# within reach and is passed over.
proc buffer_sram_inputs {reach buffer distance} {
    set block [ord::get_db_block]
    set step [ord::microns_to_dbu $distance]
    set buffered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} continue
            lassign [$iterm getAvgXY] -> x y
            lassign [$driver getAvgXY] -> driver_x driver_y
            if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $reach} continue
            # outside the nearest edge of the macro
            set edges [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] -> at_x at_y
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -location [list [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y]] \
                -buffer_name sram_input_buffer -net_name sram_input_net
            lappend buffered $pin_name
        }
    }
    puts "SRAM input pins buffered: [llength $buffered] (reach $reach um)"
    return [llength $buffered]
}

# relays on the long wires into those buffers
# A buffer beside an SRAM pin whose own driver stands farther than reach um away gets a second buffer
# halfway between the two; the legaliser then moves it off any macro.
proc relay_sram_inputs {reach buffer} {
    set block [ord::get_db_block]
    set relayed 0
    foreach inst [$block getInsts] {
        if {![string match sram_input_buffer* [$inst getName]]} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} continue
        lassign [$input getAvgXY] -> x y
        lassign [$driver getAvgXY] -> driver_x driver_y
        if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $reach} continue
        set at_x [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]]
        set at_y [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]
        insert_buffer -load_pins [get_pins "[$inst getName]/A"] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
            -location [list $at_x $at_y] -buffer_name sram_relay_buffer -net_name sram_relay_net
        incr relayed
    }
    puts "SRAM input buffers relayed: $relayed (reach $reach um)"
    return $relayed
}

# relays on long two-pin wires
# A signal net with a single standard-cell load farther than reach um from its driver gets a buffer
# halfway. Clock nets, nets with a port and nets into macros are left to the steps above.
proc relay_long_wires {reach buffer} {
    set block [ord::get_db_block]
    set targets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {[$net getNonDefaultRule] ne "NULL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] -> x y
        lassign [$driver getAvgXY] -> driver_x driver_y
        if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $reach} continue
        lappend targets [list "[[$load getInst] getName]/[[$load getMTerm] getName]" \
            [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
    }
    foreach target $targets {
        lassign $target pin_name at_x at_y
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
            -location [list $at_x $at_y] -buffer_name long_wire_relay -net_name long_wire_net
    }
    puts "long two-pin wires relayed: [llength $targets] (reach $reach um)"
    return [llength $targets]
}
