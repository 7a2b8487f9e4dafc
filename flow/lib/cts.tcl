source flow/lib/open.tcl
load_stage $out/3_4_detail_place.odb
estimate_parasitics -placement

# trees for both clocks
# The trees take no non-default rule, because repair after the tree stopped on ODB-0445 with one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# setup, then hold with buffers only
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
save_stage 4_cts
