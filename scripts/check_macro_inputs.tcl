source scripts/check_common.tcl
set name MACRO_INPUTS
set netlist $::env(CHECK_NETLIST)
read_netlist $name $netlist

# arc kinds by output pin, per library cell
proc cell_arcs {cell} {
    global arcs_of
    set key [$cell name]
    if {[info exists arcs_of($key)]} {
        return $arcs_of($key)
    }
    set async 0
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "Reg Set/Clr"} {
            set async 1
        }
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        set to [[$arc_set to] name]
        switch -glob -- $role {
            "Reg *" { dict set arcs $to kind [expr {$async ? "async" : "flop"}] }
            "Latch *" { dict set arcs $to kind latch }
            combinational - "tristate *" {
                if {![dict exists $arcs $to kind]} {
                    dict set arcs $to kind logic
                    dict set arcs $to inputs {}
                }
                set from [[$arc_set from] name]
                dict set arcs $to inputs [concat [dict get $arcs $to inputs] [list $from]]
            }
        }
    }
    set arcs_of($key) $arcs
    return $arcs
}

proc drivers_of {pin} {
    set net [$pin net]
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver]} {
            lappend found $other
        }
    }
    $iterator finish
    return $found
}

# A walk back from a set of pins through combinational cells. Each register reached is recorded with its
# kind (async: a flip-flop with an asynchronous set or clear; flop; latch), and the walk stops there.
# Integrated clock gates (sky130's dlclkp and sdlclkp) pass the clock through a combinational arc from CLK;
# each one passed is recorded, since its GATE input is the enable of what it clocks.
proc is_clock_gate {cell} {
    return [regexp {__s?dlclkp_} [$cell name]]
}

proc walk_back {start_pins} {
    set seen {}
    set found {}
    set gates {}
    set queue $start_pins
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach driver [drivers_of $pin] {
            set driver_name [get_full_name $driver]
            if {[dict exists $seen $driver_name]} continue
            dict set seen $driver_name 1
            if {[$driver is_top_level_port]} continue
            set inst [$driver instance]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL"} continue
            set arcs [cell_arcs $cell]
            set port [$driver port_name]
            if {![dict exists $arcs $port kind]} continue
            set kind [dict get $arcs $port kind]
            if {$kind eq "logic"} {
                if {[is_clock_gate $cell]} {
                    dict set gates [get_full_name $inst] $inst
                }
                foreach from [lsort -unique [dict get $arcs $port inputs]] {
                    set next [$inst find_pin $from]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                }
            } else {
                dict set found [get_full_name $inst] [list $kind $inst]
            }
        }
    }
    return [list $found $gates]
}

# data and enable pins of a register: those that a setup check constrains, apart from the scan data input
# SCD (the shift path, which check-scan_shift judges; no scan cell is in the synthesized netlist), and its
# clock pins
proc register_pins {inst} {
    set cell [$inst liberty_cell]
    set data {}
    set clocks {}
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "setup"} {
            set to [[$arc_set to] name]
            set from [[$arc_set from] name]
            if {$to ne "SCD" && [lsearch $data $to] < 0} {
                lappend data $to
            }
            if {[lsearch $clocks $from] < 0} {
                lappend clocks $from
            }
        }
    }
    set pins {}
    foreach name $data {
        set pin [$inst find_pin $name]
        if {$pin ne "NULL"} { lappend pins $pin }
    }
    set clock_pins {}
    foreach name $clocks {
        set pin [$inst find_pin $name]
        if {$pin ne "NULL"} { lappend clock_pins $pin }
    }
    return [list $pins $clock_pins]
}

set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set inputs {}
set clock_inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set port_name [get_name [$pin port]]
        if {[regexp {^clk[01]$} $port_name]} {
            lappend clock_inputs $pin
        } elseif {![regexp {^(vccd1|vssd1)$} $port_name]} {
            lappend inputs $pin
        }
    }
}
puts "macros [llength $macros], data and control inputs [llength $inputs], clock inputs [llength $clock_inputs]"
if {[llength $macros] != 7 || [llength $inputs] == 0 || [llength $clock_inputs] != 14} {
    check_fail $name "expected 7 SRAM macros with inputs and two clocks each, found [llength $macros]"
}

# first level: the registers that drive macro inputs, and the clock gates on the macros' clocks, whose
# latches drive the clock pins
set offenders {}
set registers {}
set port_gates {}
foreach input $inputs {
    lassign [walk_back [list $input]] found gates
    dict for {inst_name entry} $found {
        lassign $entry kind inst
        if {$kind eq "async"} {
            dict lappend offenders $inst_name [get_full_name $input]
        } else {
            dict set registers $inst_name $inst
        }
    }
}
foreach input $clock_inputs {
    lassign [walk_back [list $input]] found gates
    set port_gates [dict merge $port_gates $gates]
}

puts "registers reaching macro inputs: [dict size $registers] without asynchronous set or clear, [dict size $offenders] with"
puts "clock gates on the macro clocks: [dict size $port_gates]"
foreach inst [lsort [dict keys $offenders]] {
    set pins [dict get $offenders $inst]
    set master [get_property [get_cells $inst] ref_name]
    puts [format "  %s (%s) reaches %d macro inputs, first %s" $inst $master [llength $pins] [lindex $pins 0]]
}
if {[dict size $registers] == 0} {
    check_fail $name "no register found behind the SRAM inputs"
}
if {[dict size $port_gates] == 0} {
    check_fail $name "no clock gate found on the SRAM clocks"
}

# second level: the enable and data cones of those registers and port clock gates. The cone of a register
# starts at its data and enable pins and at the GATE pin of each clock gate on its clock; a register with
# an asynchronous set or clear anywhere in that cone can change the macro-input register's next value
# between clock edges.
set cone_offenders {}
set cone_registers {}
set level_one [dict merge $registers $port_gates]
dict for {reg_name inst} $level_one {
    lassign [register_pins $inst] roots clock_pins
    if {[llength $roots] == 0} {
        check_fail $name "no data pin found on $reg_name ([[$inst liberty_cell] name])"
    }
    lassign [walk_back $clock_pins] unused gates
    dict for {gate_name gate} $gates {
        lassign [register_pins $gate] gate_roots gate_clocks
        if {[llength $gate_roots] == 0} {
            check_fail $name "no enable pin found on clock gate $gate_name"
        }
        lappend roots {*}$gate_roots
    }
    lassign [walk_back $roots] found unused
    dict for {source_name entry} $found {
        lassign $entry kind source
        if {$kind eq "async"} {
            dict lappend cone_offenders $source_name $reg_name
        } else {
            dict set cone_registers $source_name 1
        }
    }
}

puts "registers in the enable and data cones of those [dict size $level_one]: [dict size $cone_registers] without\
      asynchronous set or clear, [dict size $cone_offenders] with"
foreach inst [lsort [dict keys $cone_offenders]] {
    set reached [lsort -unique [dict get $cone_offenders $inst]]
    set master [get_property [get_cells $inst] ref_name]
    puts [format "  %s (%s) in the cone of %d, first %s" $inst $master [llength $reached] [lindex $reached 0]]
}

if {[dict size $offenders]} {
    check_fail $name "[dict size $offenders] registers with an asynchronous set or clear drive SRAM inputs"
}
if {[dict size $cone_offenders]} {
    check_fail $name "[dict size $cone_offenders] registers with an asynchronous set or clear lie in the enable or\
        data cones of registers that drive SRAM inputs"
}
check_pass $name "no register with an asynchronous set or clear drives an SRAM input or lies in the enable or data\
    cone of one"
