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

# The repaired placement is routed again in a session of its own (global_route_antenna.tcl), which then
# repairs the antennas.
check_placement -verbose
save_stage 5_1_global_route_repair
