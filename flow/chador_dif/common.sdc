# ports
set core_inputs [get_ports adc_data*]
set core_outputs [get_ports vga_gain*]
set baseband_outputs [get_ports bb_*]
set host_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set test_outputs [get_ports scan_out*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set host_arrival [at_mean_arrival hclk]

# west: ADC and VGA
set_input_delay {*}$core_arrival -max 5.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 5.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# east: demodulator
set_output_delay {*}$core_arrival -max 6.25 $baseband_outputs
set_output_delay {*}$core_arrival -min 0.0 $baseband_outputs

# north: AHB-Lite; hresetn is released in step with hclk and timed as a synchronous input
set_input_delay {*}$host_arrival -max 13.75 $host_inputs
set_input_delay {*}$host_arrival -min 0.0 $host_inputs
set_output_delay {*}$host_arrival -max 12.5 $host_outputs
set_output_delay {*}$host_arrival -min 0.0 $host_outputs

# south: scan
set_input_delay {*}$core_arrival -max 5.0 $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs
set_output_delay {*}$core_arrival -max 5.0 $test_outputs
set_output_delay {*}$core_arrival -min 0.0 $test_outputs

# SRAM port-0 host reads
# A host read selects port 0 for one edge, holds its inputs and leaves the port idle at the next edge, and
# the capture register loads at the edge after that, so read data has two cycles from the macro clock.
# The testbench checks this order on every coefficient bank and the spur table (tb/port0_read_check.sv).
# The history banks are left out: their port 0 is written with each new sample and never read, and their
# dout0 pins are unconnected.
set port0_macros [get_cells {u_fir.gen_pair*.u_pair.u_coef_bank.u_macro u_notch.u_spur_bank.u_macro}]
set port0_capture [get_cells {u_fir.gen_pair*.u_pair.host_read_data* u_notch.u_seeder.spur_read_data*}]
set_multicycle_path -setup 2 -from $port0_macros -to $port0_capture
set_multicycle_path -hold 1 -from $port0_macros -to $port0_capture

# electrical limits
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets at the slow corner; they are
# held to this design-wide limit instead. Read data nets stay light: on port 1 the engine's capture
# registers have half a period, 6.25 ns, less the access time; the host reads of port 0 are launched at the
# falling edge and captured two edges later, 18.75 ns less the access time, and their long dout0 nets meet
# the limit only with a buffer beside each pin.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_max_transition 0.75 [current_design]
set_max_capacitance 0.022 [get_pins -of_objects $sram_cells -filter "direction == output"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
