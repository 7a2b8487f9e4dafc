source flow/lib/open.tcl
source flow/lib/scan.tcl
load_stage $out/3_1_global_place.odb
estimate_parasitics -placement

# scan chains by placement
stitch_scan_chains $scan_chains $host_clock $core_clock $lockup_cell
estimate_parasitics -placement
save_stage 3_2_scan
