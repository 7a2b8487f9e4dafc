# SRAM input buffers
# With the 0.06 um2 pin gate area, met4 into an SRAM pin adds about 20 to the side-area ratio per micron;
# the diode-assisted limits of run 12's nets were 9,400 to 13,200, about 470 to 660 um. Drivers within
# 250 um keep the run under half of that with room for detours.
set sram_input_reach 250.0
# A buffer 8 um from an SRAM input pin, outside the 6 um halo, takes a long run off the pin.
set sram_input_buffer sky130_fd_sc_hd__buf_4
set sram_input_buffer_distance 8.0
# The wire from a far driver to that buffer read 0.751 and 0.761 ns of slew at ss once extracted on two
# nets of about 480 um from a buf_6 (run 23), where the global-route estimate had passed repair's 30%
# margin. A buffer whose driver stands farther than this gets a relay halfway. Cutting every signal wire
# over 400 um instead (repair_design -max_wire_length) put 2,122 buffers on 1,574 nets and took setup at
# global route from -0.067 to -0.302 ns and hclk from +2.4 to +0.6 ns (run 24), and was not kept.
set sram_input_relay_reach 350.0
# Electrical repair splits long nets with buffers of its own, and some of the wires between them run over
# a millimetre: one of 1,190 um from a buf_12 across the north edge read 0.784 ns at ss extracted (run 24).
# Each two-pin wire longer than this then gets a relay halfway; on run 24's global routes that was 93 nets.
set long_wire_relay_reach 700.0
set long_wire_relay_buffer sky130_fd_sc_hd__buf_8

# electrical margins on the global routes
# With 10% margins the global-route repair left no pin over 0.70 ns on its estimates, but extracted after
# detailed routing 38 pins were over the 0.75 ns limit at ss (worst 0.95 ns) and one SRAM read-data pin
# was at 28.39 fF against its 27.56 fF limit (run 14). Repair therefore aims 30% under both limits.
set route_slew_margin 30
set route_cap_margin 30

# SRAM read-data limit
# The SDC holds these pins to 22 fF, but routed read-data nets read up to 1.36 times their global-route
# estimates, and repair leaves a net up to 2 fF over its aim. Held to 20 fF in the flow, they ended at
# 15.85 fF at most once extracted on release 1.0's database.
set sram_output_limit 0.020
