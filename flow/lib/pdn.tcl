source flow/lib/open.tcl
load_stage $out/2_1_floorplan.odb

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# grid
source $::env(FLOW_BLOCK)/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn
