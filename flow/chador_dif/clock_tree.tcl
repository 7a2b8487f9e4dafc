# trunk and branches
# The port buffer drives the trunk to the middle of clk_core's registers, where one branch driver for
# each quarter of them drives its arm to two taps (doc/plan.rst). A stage's span stays under
# clock_trunk_span, beyond which a repeater goes in. A repeater on a 1,439 um trunk cost 0.21 ns at the
# branch drivers' outputs, and without it the trunk's end slew was 0.64 ns at ss (run 22's trials).
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_span 1500.0
set clock_branch_splits {4 2}
set clock_cluster_size 16
set clock_cluster_diameter 75

# gate feeders
# Gates are fed in groups of at most 6 within 800 um. A gate whose registers span more than 600 um gets
# a subtree from the tree builder, the others a clock buffer among each group of their registers.
set clock_feeder_buffer sky130_fd_sc_hd__clkbuf_16
set clock_feeder_span 800.0
set clock_feeder_gates 6
set clock_gate_tree_span 600.0
set clock_driver_span 900.0
set clock_driver_feeders 5

# balance
# Groups below a gate or a tap that arrive more than the tolerance before the arrival of 85% of the
# registers are padded. At 60% and 0.25 ns the spread on the tree stage's estimates was 0.96 ns (run 21's
# tree); at 85% and 0.15 ns, 0.72 ns, with 86 padding buffers against 20 and the mean 0.2 ns later
# (run 22's trial).
set clock_balance_share 0.85
set clock_balance_tolerance 0.15
# Leaves more than 0.02 ns before the arrival of 1% of the registers get a clkbuf_4 ahead of them. On run
# 29's tree these were eight leaves of 28 registers, at 3.10 to 3.16 ns against 3.19 ns (estimates at ss).
set clock_early_share 0.01
set clock_early_tolerance 0.02
# Leaf buffers whose registers all arrive before the arrival that half of the registers reach step down a
# size, to clkbuf_4 at the least, while they stay before it.
set clock_slow_share 0.5

# useful skew
# The restart and run bits cross the die from the register block into the output stage's beat logic,
# whose operand multiplexer feeds the gain multiplier, and missed the product registers by 1.3 ns on the
# global routes. The product registers' clock gate is delayed instead. Paths out of those registers had
# 3.4 ns to spare, and hold repair covers the paths into them.
set useful_skew {u_output.u_product_gate.u_cell/CLK 1.2}

# leaf nets
# A clock buffer among each group of registers: 150 um of span (width plus height) and 16 sinks keep a
# clkbuf_8's sinks near 0.12 ns at the slow corner on placement estimates, under the 0.18 ns that the tree
# is held to.
set clock_leaf_span 150.0
set clock_leaf_sinks 16
