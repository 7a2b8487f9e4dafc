source flow/lib/open.tcl
load_stage $out/3_3_resize.odb

# legal placement
# conb_1 beside some cells breaks npc.2 in the kit's rules, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage 3_4_detail_place
