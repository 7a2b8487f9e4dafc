source flow/lib/open.tcl
source eco/antenna.tcl
load_stage $out/5_2_route.odb
set repair_out $::env(ECO_OUT)

# nets still over the antenna ratio
# repair_antennas passes over a net that already has diodes (GRT-0243), and the detailed-route stage's
# three rounds left three such nets on run 26's routes, two of them clock nets. Their diodes are taken out
# here, so that the round sizes them afresh, and the remaining diodes are renumbered (renumber_diodes in
# eco/antenna.tcl says why). A signal net's wires go too, and the round routes it from its guides. A net on
# the clock rule keeps its wires, which the round draws again anyway (take_out_ndr_wires), so that the
# extraction that the round repairs on holds its delay. Without them the estimates clocked the registers
# below a gate driver early, and hold repair put in 167 buffers.
set count [check_antennas -report_file $repair_out/logs/antenna_routed.rpt]
set channel [open $repair_out/logs/antenna_routed.rpt]
set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
close $channel
set block [ord::get_db_block]
set diodes 0
set unwired 0
foreach {line name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name from the antenna report is not in the database"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy $inst
            incr diodes
        }
    }
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "nets over the antenna ratio: $count; diodes taken out: $diodes; nets whose wires are taken out: $unwired"
renumber_diodes
write_db $repair_out/start.odb
