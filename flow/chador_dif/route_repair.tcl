# repair on the routed database
# 0.22 ns at the slow corner is about the 150 ps clock-pin limit at the typical one (ratio 0.64 on this
# tree's pins); a tree buffer whose own output passes 0.4 ns is upsized as well.
set repair_clock_sink_slew 0.22
set repair_clock_buffer_slew 0.40
set repair_clock_buffer sky130_fd_sc_hd__clkbuf_16

# the SRAM input buffer and its distance from the pin
source $::env(FLOW_BLOCK)/global_route.tcl
