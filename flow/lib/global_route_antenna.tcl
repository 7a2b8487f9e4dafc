source flow/lib/open.tcl
source flow/lib/sram_outputs.tcl
source flow/lib/clock_attach.tcl
source flow/lib/clock_ndr.tcl
source $::env(FLOW_BLOCK)/global_route.tcl
load_stage $out/5_1_global_route_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
limit_sram_outputs $sram_output_limit
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# antennas on the global routes
# The repair runs on global routes of the repaired placement, in a session of its own. In the session of
# the repair, an incremental route left overflow (runs 21 and 26), and after the full route that cleared it
# the electrical repair that follows the diodes stopped with EST-0104 (inconsistent parasitics state; runs
# 22 and 27). That happened too in a session that routed every net and then repaired the antennas (run 27),
# so the electrical repair for the diodes runs in a third session (global_route_diodes.tcl). Without
# global-route diodes, detailed routing met 635 nets over the ratio (run 26). Here every net is routed from
# the saved placement, and the stage stops with GRT-0116 if overflow remains.
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
puts "after the global route of the repaired placement"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
save_stage 5_1_global_route_antenna
