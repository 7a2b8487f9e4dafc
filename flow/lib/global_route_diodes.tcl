source flow/lib/open.tcl
source flow/lib/sram_outputs.tcl
source flow/lib/clock_attach.tcl
source flow/lib/clock_ndr.tcl
source $::env(FLOW_BLOCK)/global_route.tcl
load_stage $out/5_1_global_route_antenna.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
limit_sram_outputs $sram_output_limit
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# incremental route after the repair, and overflow left by it
# An incremental route has left one track of overflow where repair buffers or relays landed beside an
# SRAM's pin edge (runs 21 and 26). Every net is then routed again, and the stage stops with GRT-0116 if
# overflow remains. The overflow is read from the router's own warning (GRT-0115): the incremental route
# does not write the report file that it is given.
proc route_changed_nets {label} {
    global_route -start_incremental
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion
    set output [utl::teeStringEnd]
    if {![regexp {GRT-0115} $output]} {
        puts "$label: the incremental route left no overflow"
        return 0
    }
    puts "$label: the incremental route left overflow; routing every net again"
    global_route -congestion_iterations 30 -verbose
    return 1
}

# electrical repair for the diodes
# The diodes load their nets, so electrical repair runs once more, on a full global route of the placement
# with its diodes, and the changed nets and the diodes are then routed incrementally. After that route the
# diodes stay whatever route it takes, and nets that the routes take past the ratio go to the
# detailed-route stage's rounds.
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
puts "after the global route with the diodes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
detailed_placement
route_changed_nets "after the electrical repair"
check_placement -verbose

# double width and spacing on the trunk and branch nets
# The rule goes on last. The database cannot undo a net's rule, so a repair move that the resizer takes
# back on a net with a rule, or on a buffer it cut from one, stops the session with ODB-0445, and the
# incremental global route does not read a rule set after the first route. The detailed router reads it.
apply_clock_ndr [clock_trunk_nets $core_clock]

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
write_guides $out/5_1_global_route.guide
save_stage 5_1_global_route
