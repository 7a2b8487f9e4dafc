source flow/lib/open.tcl
source flow/lib/clock_attach.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/clock_sizing.tcl
source flow/lib/clock_split.tcl
source $::env(FLOW_BLOCK)/clock_tree.tcl
load_stage $out/3_4_detail_place.odb
estimate_parasitics -placement

# clock gates at their registers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_clock_gates
detailed_placement
estimate_parasitics -placement
# The gates' enable nets are now up to a millimetre long.
repair_design
detailed_placement
estimate_parasitics -placement
set detached [detach_clock_sinks]

# clk_core's trunk and branches, then the tree builder below each tap
# The builder gets the nets to build, so it keeps off the trunk and builds no macro tree for the gates,
# whose latency it balanced in release 1.0 with five clkbuf_16 ahead of every register (1.5 ns at ss).
# Dummy loads are left out, since they drew 2.3 mW on the workload. The non-default rule goes on in the
# global-route stage, after every repair. The names go in as one string,
# because the builder reads a Tcl list with braced names as names with braces.
set spread [spread_gated_nets $clock_gate_tree_span]
set taps [build_clock_trunk $core_clock $clock_trunk_buffer $clock_trunk_span $clock_branch_splits]
feed_clock_gates $core_clock $clock_feeder_buffer $clock_feeder_span $clock_feeder_gates \
    $clock_driver_span $clock_driver_feeders $spread
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [concat $taps $spread [list $host_clock]]] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none -dont_use_dummy_load
collapse_clock_taps $taps
center_clock_leaves
lower_stray_registers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated registers
# A gate drives clock buffers among groups of its registers, one level as a leaf buffer does. Subtrees
# of the tree builder put two levels below each gate, and the gated registers arrived 1.1 ns late. Only
# the gates whose registers spread across the die, such as the host read capture registers, get one.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate [$inst getMaster]] && [[[$inst findITerm GCLK] getNet] getName] ni $spread} {
        lappend gates $inst
    }
}
regroup_clock_leaves $clock_sink_slew $clock_leaf_span $clock_leaf_sinks [lindex $clock_buffer_sizes 1] $gates
estimate_parasitics -placement
buffer_slow_gates $gates $clock_buffer_slew [lindex $clock_buffer_sizes end]
estimate_parasitics -placement
attach_clock_sinks $detached
remove_dead_clock_buffers
estimate_parasitics -placement

# hclk's port buffer
# The host tree's root stands at the middle of its sinks, and the port drove that wire unbuffered. The
# buffer goes in after the tree, because the tree builder skips a net that already has a clock buffer
# (CTS-0105).
set core [[ord::get_db_block] getCoreArea]
set bterm [[ord::get_db_block] findBTerm $host_clock]
set pin [[lindex [$bterm getBPins] 0] getBBox]
set x [expr {min(max([$pin xCenter], [$core xMin] + 10000), [$core xMax] - 10000)}]
set y [expr {min(max([$pin yCenter], [$core yMin] + 10000), [$core yMax] - 10000)}]
insert_buffer -buffer_cell $clock_root_buffer -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${host_clock}_port_buffer
detailed_placement
save_stage 4_1_cts_trunk
