source flow/lib/open.tcl
load_stage $out/3_1_global_place.odb
estimate_parasitics -placement

# electrical repair, then setup
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
save_stage 3_2_resize
