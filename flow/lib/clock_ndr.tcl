# twice the default width and spacing on the clock layers, met3 and met4
proc clock_ndr_rule {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_double]
    if {$rule ne "NULL"} {
        return $rule
    }
    set widths {}
    set spacings {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set factor [expr {[$layer getName] in {met3 met4} ? 2 : 1}]
        lappend widths [$layer getName] *$factor
        lappend spacings [$layer getName] *$factor
    }
    create_ndr -name clock_double -width $widths -spacing $spacings
    return [$block findNonDefaultRule clock_double]
}

# The rule is set only on clock nets, which the resizer leaves alone. A repair move that buffers a net
# copies the net's rule onto the new net, and when the move is rejected the journal cannot undo that
# copy, so the session stops on ODB-0445.
proc apply_clock_ndr {nets} {
    set rule [clock_ndr_rule]
    foreach net $nets {
        $net setNonDefaultRule $rule
    }
    puts "clock nets on rule [$rule getName]: [llength $nets]"
}

# trunk and branch nets below a clock port: driven by the port or a clock buffer, and loading only clock
# buffers and gates (antenna diodes aside). Leaf nets, which reach register or SRAM clock pins, are left out.
proc clock_trunk_nets {clock_port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $clock_port"
    }
    set trunk {}
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set loads 0
        set upper 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            incr loads
            if {![is_clock_buffer [$inst getMaster]] && ![is_clock_gate [$inst getMaster]]} {
                set upper 0
                continue
            }
            set out [driver_iterm_of_inst $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
        set driver [driver_iterm $net]
        set from_port [expr {[llength [$net getBTerms]] > 0}]
        set from_buffer [expr {$driver ne "" && [is_clock_buffer [[$driver getInst] getMaster]]}]
        if {$upper && $loads > 0 && ($from_port || $from_buffer)} {
            lappend trunk $net
        }
    }
    return $trunk
}

# The rule off for the span of an antenna repair, and back on before the detailed router runs
# The incremental global route inside repair_antennas stopped with GRT-0183 (heap underflow in maze routing)
# while the clock nets carried the rule (run 22), so the repair runs with the rule off. The detailed router
# must see the rule again when it draws these nets (take_out_ndr_wires below).
proc release_clock_ndr {} {
    set released {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend released [$net getName] [$rule getName]
            $net setNonDefaultRule NULL
        }
    }
    return $released
}

proc restore_clock_ndr {released} {
    set block [ord::get_db_block]
    set restored 0
    foreach {name rule_name} $released {
        set net [$block findNet $name]
        set rule [$block findNonDefaultRule $rule_name]
        if {$net eq "NULL" || $rule eq "NULL"} {
            error "net $name or rule $rule_name is gone after the antenna repair"
        }
        $net setNonDefaultRule $rule
        incr restored
    }
    return $restored
}

proc repair_antennas_with_ndr_off {args} {
    set released [release_clock_ndr]
    repair_antennas {*}$args
    set restored [restore_clock_ndr $released]
    puts "antenna repair ran with the rule off on $restored nets; the rule is back on them"
}

# double-width wires taken out ahead of a later detailed route
# The detailed router reads a net's drawn wires back at the layer's default width, whatever rule the wire
# carries (io::Parser::updateNetRouting reads no RULE opcode). In a later routing session it therefore
# routes neighbours at the default spacing beside a double-width wire, and in run 23's ECO it rewrote seven
# such nets without their double-width segments. Every session that routes again after the first takes
# these wires out, and the router draws them afresh from their guides, at the rule's width.
proc take_out_ndr_wires {} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
    puts "double-width nets taken out to be routed again: $taken"
    return $taken
}
