source flow/lib/open.tcl
source flow/lib/clock_attach.tcl
load_stage $out/3_4_detail_place.odb
estimate_parasitics -placement

# register trees for both clocks, then the SRAMs and clock gates on them
# The trees take no non-default rule, because repair after the tree stopped on ODB-0445 with one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set detached [detach_clock_sinks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -apply_ndr none
attach_clock_sinks [concat $detached [clock_gates_of $core_clock]]
remove_dead_clock_buffers
save_stage 4_1_cts_trunk
