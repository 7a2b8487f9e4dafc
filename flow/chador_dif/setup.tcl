# design
set top chador_dif
set sdc_func flow/chador_dif/func.sdc
set sdc_shift flow/chador_dif/shift.sdc
set core_clock clk_core
set host_clock hclk

# views
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner_libs {
    ss sky130_fd_sc_hd__ss_100C_1v60
    ff sky130_fd_sc_hd__ff_n40C_1v95
}

# cells kept out of synthesis, repair and the clock tree
# The planned kit update removes the delay cells, every drive-0 cell and the 16x buffer and inverter, so
# the block uses none of them from the first run.
set banned_cells {
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1
    sky130_fd_sc_hd__*_0 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__inv_16
}
set kit_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
# Hold around the macros must close without delay cells once the update lands, so no stage may use one,
# the delay buffers that the update keeps included.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# synthesis
# Enable flops have only the slow sedfxtp as a scan twin; a mux ahead of dfxtp scans as sdfxtp.
set synth_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}
# ABC's delay target sits well under the 12,500 ps period because ABC sees no wires, flops, derates or
# uncertainty. At the full period it built adders as maj3 ripple chains of 0.7 ns a bit, which missed
# the placed timing by 3 ns.
set synth_clock_ps 6000
# clock gates for enabled registers
# On the workload, registers with an enable that clocked every cycle while their outputs changed on
# fewer than 2% of the edges drew about 3.7 mW at tt (run 20). Synthesis gives each enable of at least
# this many flops on a root clock a gate of the kind the RTL uses.
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_min_flops 8
set fast_modules {notch_datapath* notch_state* output_stage* iq_corrector* agc_fast* power_log*}
set synth_driver sky130_fd_sc_hd__buf_4
set synth_load_ff 10

# floorplan
# The outline was fixed at RTL freeze from the netlist of that time at 46% utilization. The flow still
# prints the size that the current netlist would give, which for the gated netlist is 5.4 um narrower.
set die_size {3176.96 1588.48}
set core_utilization 0.46
set die_aspect 2.0
set core_margin 10.0
set site_width 0.46
set row_height 2.72
set macro_edge_margin 40.0
# The strips between the macro rows and the core's north and south edges carry the port-0 buses to the
# channels, and are sized from their track demand in the plan.
set strip_width 60.0
set macro_gap 60.0
set macro_halo 6.0
set macro_top_grid 6.9
set macro_top_offset 0.8
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_pitch 2.76

# scan
set scan_chains 8
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# power grid
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set strap_width 1.6
set met4_pitch 108.8
set met5_pitch 54.4

# placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.62
set layer_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set hold_margin 0.05
# Clock pins must stay under 150 ps at the typical corner, which is about 0.22 ns at the slow one on this
# tree. The placed tree is held to 0.18 ns, because routed clock nets read up to a fifth slower than their
# placement estimates.
set clock_sink_slew 0.18
set clock_buffer_slew 0.30
set clock_buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Global routing read the lane multipliers 0.6 to 0.8 ns and the long control nets 1.5 ns slower than
# the placement estimates after the tree, so placement and the tree repair to a margin.
set setup_margin 0.5

# routing
set route_iterations 64
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
