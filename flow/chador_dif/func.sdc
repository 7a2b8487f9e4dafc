# clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test controls
# Scan is off in functional operation. The flow reads this file without SIGNOFF_MODE and leaves both
# inputs free, so that the shift paths are timed and get their hold repair at the functional periods.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
    # In the flow both stay free for hold, but their setup at 80 MHz is no functional path: scan_en
    # switches only at the 20 MHz shift clock and scan_mode is static. Timed as data they cost 6 ns
    # after the tree, all of it on their own fan-out.
    set_false_path -setup -from [get_ports {scan_mode scan_en}]
}

source flow/chador_dif/common.sdc

# core reset
# rst_core_n asserts asynchronously and is released through the two-flop synchronizer on clk_core, so
# it has no clock; its way to the synchronizer is bounded by one core period.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# host bridge crossings
# Address, write data and direction are held by the hclk side until the acknowledge returns, and are
# read only after the request bit has passed a two-flop synchronizer, so one core period bounds them.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Read data and response are held by the core side until the request falls, behind the acknowledge and
# its two-flop synchronizer; irq is a level through its own synchronizer.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
