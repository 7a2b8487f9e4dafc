source flow/lib/open.tcl
source flow/lib/clock_attach.tcl
source flow/lib/clock_sizing.tcl
source flow/lib/clock_split.tcl
source $::env(FLOW_BLOCK)/clock_tree.tcl
load_stage $out/4_1_cts_trunk.odb
estimate_parasitics -placement

set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
step_up_clock_buffers $clock_sink_slew $clock_buffer_slew $clock_buffer_sizes 4
# Spread or slow leaf nets get a buffer among each group of their registers, and the new buffers and the
# longer nets above them are sized again.
regroup_clock_leaves $clock_sink_slew $clock_leaf_span $clock_leaf_sinks [lindex $clock_buffer_sizes 1]
estimate_parasitics -placement
step_up_clock_buffers $clock_sink_slew $clock_buffer_slew $clock_buffer_sizes 4
# Groups of registers below a tap's root or a gate that arrive early are padded toward the arrival
# that 60% of the registers reach, so that the spread closes without moving the mean far.
balance_clock_groups $clock_balance_share $clock_balance_tolerance [lindex $clock_buffer_sizes 0] \
    [dict keys $useful_skew]
detailed_placement
estimate_parasitics -placement
foreach {pin delay} $useful_skew {
    delay_clock_pin $pin [lindex $clock_buffer_sizes 0] $delay
}
detailed_placement
estimate_parasitics -placement
# Leaves whose registers all arrive before the median step down a size while they stay before it.
step_down_early_leaves $clock_slow_share $clock_sink_slew $clock_buffer_slew $clock_buffer_sizes [dict keys $useful_skew]
detailed_placement
estimate_parasitics -placement
pad_early_leaves $clock_early_share $clock_early_tolerance [lindex $clock_buffer_sizes 0] [dict keys $useful_skew]
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock $core_clock -digits 3
report_clock_latency -clock $host_clock -digits 3
report_clock_skew

# setup, then hold with buffers only
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
save_stage 4_2_cts
