yosys -import
source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs ss].lib

set dont_use {}
foreach pattern [concat $banned_cells $kit_dont_use $delay_cells $synth_dont_use] {
    lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib
foreach master $macro_masters {
    read_liberty -lib -overwrite $views/$master.lib
}

# elaborate
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# generic synthesis, one module at a time
# Units stay apart until mapping, so that equal registers of the lanes are not merged into one
# flop for the whole die, and the cell count of each unit can be reported.
# Multipliers stay plain partial-product arrays for ABC to restructure. Booth recoding, and the kit's
# full adders in particular, left ripple chains that ABC cannot break: a 16 by 8 product took 10.6 and
# 13.7 ns at the slow corner, against 7.5 ns this way, for fewer cells than Booth with the speed script.
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire t:*DFF*

# clock gates
# Each enable of at least clock_gate_min_flops flops on a unit's core clock input (clk) becomes a gate
# and plain flops. Flops whose synchronous reset overrides their enable keep the enable as a multiplexer,
# since a gate would hold the reset off; so do flops behind the RTL's gates, which would stack two gates,
# and the host slave's flops on hclk, whose tree has no room for a gate's delay under its 0.985 ns
# arrival. The gate's scan enable is tied low here and wired to scan_en by the scan stage.
select -set root_enabled w:clk {%co1:+[C]} t:\$_*DFF*E_* %i
select -set kept_enable t:\$_*DFF*E_* @root_enabled %d t:\$_SDFFE_* %u
dffunmap -ce-only @kept_enable
select -clear
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load [expr {$synth_load_ff / 1000.0}]"
close $channel
select -set fast {*}$fast_modules
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $cell_lib -constr $constraints \
    -D $synth_clock_ps {*}$dont_use @fast %n

# The speed script's area recovery rebuilt the adders of these units as maj3 ripple chains of 0.7 ns a
# bit, which missed the placed timing by 3 ns; the plain delay mapper keeps them parallel, at about
# twice their cells.
set fast_script $out/abc_fast.script
set channel [open $fast_script w]
puts $channel "strash\ndch -f\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $channel
abc -script $fast_script -liberty $cell_lib -constr $constraints {*}$dont_use @fast
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# cells by module, then one flat netlist
# Cells get public names before flattening, so that each keeps its unit's instance path.
tee -o $out/synth_modules.txt stat -liberty $cell_lib
autoname
flatten
opt_clean -purge
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
