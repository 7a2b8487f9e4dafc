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
                }
                dict lappend arcs $to inputs [[$arc_set from] name]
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

# back from each macro input through combinational cells only
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![regexp {^(clk[01]|vccd1|vssd1)$} [get_name [$pin port]]]} {
            lappend inputs $pin
        }
    }
}
puts "macros [llength $macros], data and control inputs [llength $inputs]"
if {[llength $macros] != 7 || [llength $inputs] == 0} {
    check_fail $name "expected 7 SRAM macros with inputs, found [llength $macros]"
}

set offenders {}
set registers {}
foreach input $inputs {
    set seen {}
    set queue [list $input]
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
            switch [dict get $arcs $port kind] {
                async {
                    dict lappend offenders [get_full_name $inst] [get_full_name $input]
                }
                flop - latch {
                    dict set registers [get_full_name $inst] 1
                }
                logic {
                    foreach from [lsort -unique [dict get $arcs $port inputs]] {
                        set next [$inst find_pin $from]
                        if {$next ne "NULL"} {
                            lappend queue $next
                        }
                    }
                }
            }
        }
    }
}

puts "registers reaching macro inputs: [dict size $registers] without asynchronous set or clear, [dict size $offenders] with"
foreach inst [lsort [dict keys $offenders]] {
    set pins [dict get $offenders $inst]
    set master [get_property [get_cells $inst] ref_name]
    puts [format "  %s (%s) reaches %d macro inputs, first %s" $inst $master [llength $pins] [lindex $pins 0]]
}
if {[dict size $offenders]} {
    check_fail $name "[dict size $offenders] registers with an asynchronous set or clear drive SRAM inputs"
}
if {[dict size $registers] == 0} {
    check_fail $name "no register found behind the SRAM inputs"
}
check_pass $name "no register with an asynchronous set or clear drives an SRAM input"
