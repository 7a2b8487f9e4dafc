source scripts/check_common.tcl
read_netlist SCAN_SHIFT $::env(TRIM_IN)
set block [ord::get_db_block]

proc stop_pins {master} {
    if {[$master findMTerm SCD] ne "NULL"} {
        return D
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return GATE
    }
    return {}
}

# back from every pin that a shift depends on, through any cell
set keep {}
set nets_seen {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm GCLK] ne "NULL"
        || [string match sky130_fd_sc_hd__dl* [$master getName]]} {
        lappend queue $inst
    }
}
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]] && [$port getNet] ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend queue [$iterm getInst]
            }
        }
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    if {[dict exists $keep [$inst getName]]} continue
    dict set keep [$inst getName] 1
    set skip [stop_pins [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skip || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $nets_seen [$net getId]]} continue
        dict set nets_seen [$net getId] 1
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![dict exists $keep [[$driver getInst] getName]]} {
                lappend queue [$driver getInst]
            }
        }
    }
}

# Cells outside these cones cannot change a shift, so they are removed to keep the gate-level
# simulation short. Scan flops keep their D pin, which goes unknown and is not selected.
set removed 0
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "kept [llength [$block getInsts]] cells in the scan cones, removed $removed"
write_verilog $::env(TRIM_OUT)
