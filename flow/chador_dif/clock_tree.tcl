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
