source flow/lib/open.tcl
load_stage $out/5_3_route_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# final database and views for streaming
# The database and DEF are written before any extraction, which would drop the router's patches.
global_connect
check_placement -verbose
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v
save_stage 6_final
