source eco/common.tcl
source eco/fixes.tcl
source eco/antenna.tcl
open_eco_database $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $eco_out/logs

# SRAM read-data pins are buffered above this load at the slow corner, 91% of the macro views' 27.56 fF,
# since sign-off's extraction of a rerouted pin net can differ from the estimate that this round reads.
set sram_output_limit_ff 25.0

proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

proc changed_since {before inst} {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        return 1
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    return [expr {$now ne [lrange [dict get $before $name] 0 3]}]
}

# start state
set before [instance_places]
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}
write_snapshot $eco_out/start.snapshot $before

# Fill goes before the parasitics are read. Removed after them, it left pending updates that stopped
# global_route -start_incremental (EST-0104).
puts "fill and decap cells removed: [remove_fill]"

# extracted parasitics of the signed database
estimate_parasitics -placement
read_spef -corner ss $eco_out/start/ss.spef
read_spef -corner ff $eco_out/start/ff.spef
report_eco_timing "before repair, extracted"

# Detoured nets on the paths under the round's setup margin, and the cells on them, are left as extracted
# until the timing repair has ended (detoured_path_objects in eco/fixes.tcl). Their estimates were taken to
# find them, so the extraction is read again before anything changes.
set round_setup_margin 0.25
lassign [detoured_path_objects $round_setup_margin 1.5 10.0] held_nets held_cells
read_spef -corner ss $eco_out/start/ss.spef
read_spef -corner ff $eco_out/start/ff.spef
if {[llength $held_nets]} {
    set_dont_touch $held_nets
    set_dont_touch $held_cells
}

# stale SRAM access points
# The routed database keeps the detailed router's pin access points, which global routing takes in place
# of the pin shapes, and one point on each port-0 pin of the north row lies just inside the macro. With
# them, routing the unchanged placement again gave 149 overflows on that edge.
foreach master_name $macro_masters {
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set index 0} {$index < 8} {incr index} {
                $mpin clearPinAccess $index
            }
        }
    }
}

# repair on the extracted wires
# The delay cells are gone from the Liberty, so hold is repaired with buffers. The round runs no global
# routing: inside global_route -start_incremental, repair_timing stopped with GRT-0703 (no routed segment at
# a pin position) on run 14's database, because a resized cell's old detailed wires no longer met its pins.
repair_design -slew_margin 10 -cap_margin 10
buffer_sram_outputs $sram_output_limit_ff sky130_fd_sc_hd__buf_4 8
mend_slow_wires {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_16}
split_slow_clock_nets
# repair_timing switches to detailed-routing parasitics when every net has wires, and then rebuilds each
# net that it changes from the global router's routes, which this session does not hold: where repair_design
# had changed no net, its first move crashed (SIGSEGV in grt::GlobalRouter::addDirtyNet from a pin swap, and
# in getPinGridPositions from sizing). The round repairs on the extracted wires with placement estimates on
# the nets it changes, so design_is_routed answers no while repair_timing runs.
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
    return 0
}
# The round's margin covers the error of the estimates on the nets it changes: on a multiplier path into
# one endpoint, rounds at a margin of 0.05 ns read +0.061 and +0.103 ns on their estimates and -0.041 and
# -0.046 ns on the extraction that followed. At 0.25 ns the frozen build's routed database has one
# endpoint under the margin and six under 0.3 ns. The margin is set with the detoured nets above.
repair_timing -setup -setup_margin $round_setup_margin -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin $hold_margin
if {[llength $held_nets]} {
    unset_dont_touch $held_nets
    unset_dont_touch $held_cells
}
rename design_is_routed ""
rename design_is_routed_checked design_is_routed
report_eco_timing "after repair, extracted with estimates on changed nets"

# legalise new and resized cells only
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![changed_since $before $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# A new tie cell beside a held neighbour broke its padding on run 14's database; the legaliser then runs once
# more with every cell free, which moves only the cells it must.
if {[catch {check_placement -verbose}]} {
    puts "placement check failed with unchanged cells held; legalising again"
    detailed_placement
    check_placement -verbose
}

# wires of changed nets
# A net is routed again when its pins differ from the start, or when one of its cells was resized or moved.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set changed [changed_since $before [$iterm getInst]]
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "routed nets taken out: $rerouted"

# nets named by DRT-1231 in an earlier attempt
# On run 24's database the detailed route stopped with DRT-1231 (a pin without an access point) on a
# register's reset pin whose net the ECO had not changed. Routing again in the same session, with that net's
# wires taken out, did not converge (887 violations among the clock nets after 64 iterations), so the make
# rule starts a new session, and that session takes the named nets' wires out before it routes.
set access_nets {}
if {[file exists $eco_out/access_nets.txt]} {
    set channel [open $eco_out/access_nets.txt]
    set access_nets [split [string trim [read $channel]] \n]
    close $channel
}
foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name from $eco_out/access_nets.txt is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets named by DRT-1231 in earlier attempts taken out: [llength $access_nets]"

# guides for the new nets
# The nets whose wires were taken out keep the guides of the signed database's global routing, which cover
# their pins unless a cell moved. New nets have none.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set new_insts [$inst getName] 1
    }
}
guide_new_nets $new_insts {met1 met2 met3 met4}

# double-width clock nets, drawn again from their guides (flow/lib/clock_ndr.tcl says why)
take_out_ndr_wires

# decap and fill ahead of routing
filler_placement [concat $decap_cells $fill_cells]
global_connect

# routing and antenna rounds
route_eco $eco_out/logs/route_drc.rpt
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_round_limit $::env(ECO_ANTENNA_ROUNDS)
}
antenna_rounds $antenna_round_limit $eco_out/logs/antenna.rpt $eco_out/logs/route_drc.rpt
set violations 0
if {[file exists $eco_out/logs/route_drc.rpt]} {
    set channel [open $eco_out/logs/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "router violations: $violations"
set open [open_nets]
puts "nets left without wires: [llength $open] [lrange $open 0 19]"
if {[llength $open]} {
    write_db $eco_out/6_final.failed.odb
    error "[llength $open] nets were left without wires"
}

# comparison with the start
# The tie cells' padding guards their legalisation only; cells placed after it (fill, diodes) may abut them,
# and the flow's final stage also checks the placement without padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
global_connect
check_placement -verbose
write_snapshot $eco_out/final.snapshot [instance_places]
if {[catch {exec tclsh eco/compare.tcl $eco_out/start.snapshot $eco_out/final.snapshot $::env(ECO_CHANGE_LIMIT_PCT)} result]} {
    puts $result
    write_db $eco_out/6_final.failed.odb
    error "the ECO database differs from the start beyond its limits"
}
puts $result

# The database and DEF are written before any extraction, which would drop the router's patches.
write_def $eco_out/6_final.def
write_verilog $eco_out/6_final.v
write_db $eco_out/6_final.odb.tmp
file rename -force $eco_out/6_final.odb.tmp $eco_out/6_final.odb
