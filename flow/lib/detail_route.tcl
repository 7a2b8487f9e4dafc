source flow/lib/open.tcl
source flow/lib/clock_ndr.tcl
load_stage $out/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# decap and fill ahead of routing, so that their rails are routed around
filler_placement [concat $decap_cells $fill_cells]
global_connect

# routing
# The guides come from the global routing just saved, so the routed wires follow its layer use.
set_thread_count 12
read_guides $out/5_1_global_route.guide
detailed_route -output_drc $out/logs/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# antennas on the routed wires
# Each round takes out the decap and fill cells, places diodes where the detailed wires still break the
# ratio, fills again and reroutes. With the decap cells left in, 378 diodes found no site (DPL-0036).
# The repair runs with the clock nets' rule off, and the router draws their wires again with it on
# (clock_ndr.tcl says why).
set antenna_rounds 3
set round 0
set block [ord::get_db_block]
while {[check_antennas -report_file $out/logs/antenna.rpt] && $round < $antenna_rounds} {
    incr round
    puts "antenna repair round $round"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [concat $decap_cells $fill_cells]} {
            odb::dbInst_destroy $inst
        }
    }
    repair_antennas_with_ndr_off -ratio_margin $antenna_margin
    take_out_ndr_wires
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    detailed_route -output_drc $out/logs/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled
    }
}
puts "clock nets on the double-width rule at the end of routing: $ruled"
save_stage 5_2_route
