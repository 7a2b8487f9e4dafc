source flow/lib/open.tcl
source flow/lib/scan.tcl

read_physical
read_libraries
read_verilog $out/1_synth.v
link_design $top
read_sdc $sdc_func
set_flow_dont_use

# The mapper's buffers go, so that the core is sized on logic and repair buffers from placement.
remove_buffers

# core size from the measured netlist
# Scan growth is the area that each flop gains as its scan twin, so the core holds the scan-inserted
# netlist at the planned utilization before taps and fill.
set areas [design_areas]
set scan_growth [scan_area_growth]
set needed [expr {([dict get $areas cells] + $scan_growth + [dict get $areas macros]) / $core_utilization}]
set core_width [expr {sqrt($needed / $core_aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
puts [format "core sizing: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, at %.0f%% -> %.2f x %.2f um" \
    [dict get $areas cells] $scan_growth [dict get $areas macros] [expr {100 * $core_utilization}] $core_width $core_height]

set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/make_tracks.tcl
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# macros, pins and keep-outs
source $::env(FLOW_BLOCK)/floorplan.tcl

# scan flops
replace_scan_flops
save_stage 2_1_floorplan
