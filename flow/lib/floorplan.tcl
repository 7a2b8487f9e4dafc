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
# The die is twice as wide as tall, and the core keeps the margins that the grid and pins need, so the
# core comes out slightly wider than 2:1. Its height rounds down to whole rows, which keeps the die under
# the area that the utilization gives.
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set linear [expr {2 * $core_left + 2 * $die_aspect * $core_bottom}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $die_aspect * (4 * $core_left * $core_bottom - $needed))) / (2 * $die_aspect)}]
set core_height [expr {floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_bottom}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "core sizing: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, at %.0f%% -> core %.2f x %.2f um, die %.2f x %.2f um" \
    [dict get $areas cells] $scan_growth [dict get $areas macros] [expr {100 * $core_utilization}] $core_width $core_height \
    $die_width $die_height]

# fixed outline
lassign $die_size die_width die_height
set core_height [expr {floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    $die_width $die_height [expr {100 * ([dict get $areas cells] + $scan_growth + [dict get $areas macros]) / ($core_width * $core_height)}]]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/make_tracks.tcl
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# macros, pins and keep-outs
source $::env(FLOW_BLOCK)/floorplan.tcl

# scan flops
replace_scan_flops
save_stage 2_1_floorplan
