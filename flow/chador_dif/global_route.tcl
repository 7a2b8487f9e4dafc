# SRAM input buffers
# With the 0.06 um2 pin gate area, met4 into an SRAM pin adds about 20 to the side-area ratio per micron;
# the diode-assisted limits of run 12's nets were 9,400 to 13,200, about 470 to 660 um. Drivers within
# 250 um keep the run under half of that with room for detours.
set sram_input_reach 250.0
# A buffer 8 um from an SRAM input pin, outside the 6 um halo, takes a long run off the pin.
set sram_input_buffer sky130_fd_sc_hd__buf_4
set sram_input_buffer_distance 8.0
