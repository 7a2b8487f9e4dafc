source flow/lib/open.tcl
source flow/lib/sram_inputs.tcl
source flow/lib/sram_outputs.tcl
source flow/lib/clock_attach.tcl
source flow/lib/clock_ndr.tcl
source $::env(FLOW_BLOCK)/global_route.tcl
load_stage $out/4_2_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
limit_sram_outputs $sram_output_limit

# SRAM inputs, buffered beside their pins before the first routing
estimate_parasitics -placement
buffer_sram_inputs $sram_input_reach $sram_input_buffer $sram_input_buffer_distance
relay_sram_inputs $sram_input_relay_reach $sram_input_buffer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
puts "after the SRAM input buffers (placement estimates)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# resources
# Lower layers lose more capacity, so that detailed routing finds room beside the pins.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Congestion left after the iterations is reported, and detailed routing starts only when it is zero.
file delete $out/logs/congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $out/logs/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts "after global routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# repair on routed estimates
# The placement estimates missed the detours of the long port-0 nets, which reached 4 ns of slew in the
# routed database, so electrical repair runs again on the global routes. Setup repair is bounded: these
# wires are estimates, and unbounded it cycled between -0.6 and -1.2 ns for over 600 iterations.
# Repair runs outside the incremental mode, which stopped inside repair_timing with GRT-0229 (an edge
# usage of 65535); the incremental pass afterwards routes the changed nets.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
# SRAM input buffers and relays that setup repair took out go back
buffer_sram_inputs $sram_input_reach $sram_input_buffer $sram_input_buffer_distance
relay_sram_inputs $sram_input_relay_reach $sram_input_buffer
relay_long_wires $long_wire_relay_reach $long_wire_relay_buffer
detailed_placement
file delete $out/logs/congestion.rpt $out/logs/congestion_incremental.rpt
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $out/logs/congestion_incremental.rpt
set congested 0
foreach report {congestion.rpt congestion_incremental.rpt} {
    if {[file exists $out/logs/$report] && [file size $out/logs/$report] > 0} {
        set congested 1
    }
}

# overflow left by the incremental route
# The incremental route cannot move the nets that repair left alone, and left one track of overflow at
# two gcells where repair buffers landed among the sine table's logic (run 21), which the first route had
# cleared. Every net is then routed again, and the stage stops with GRT-0116 if overflow remains. After
# that route the antenna repair stopped with EST-0104 (inconsistent parasitics state) in run 22, so the
# routed wires get it in the detailed-route stage's rounds instead.
if {$congested} {
    puts "the incremental route left overflow; routing every net again"
    global_route -congestion_iterations 30 -congestion_report_file $out/logs/congestion_full.rpt -verbose
    estimate_parasitics -global_routing
    puts "after the second global route"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
} else {
    # antennas
    # Diodes are routed incrementally. The diodes load their nets, so electrical repair runs once more.
    repair_antennas -iterations 5 -ratio_margin $antenna_margin
    estimate_parasitics -global_routing
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $out/logs/congestion_antenna.rpt
}
check_placement -verbose

# double width and spacing on the trunk and branch nets
# The rule goes on last. The database cannot undo a net's rule, so a repair move that the resizer takes
# back on a net with a rule, or on a buffer it cut from one, stops the session with ODB-0445, and the
# incremental global route does not read a rule set after the first route. The detailed router reads it.
apply_clock_ndr [clock_trunk_nets $core_clock]

estimate_parasitics -global_routing
puts "after repair"
report_check_types -max_slew -max_capacitance -max_fanout
write_guides $out/5_1_global_route.guide
save_stage 5_1_global_route
