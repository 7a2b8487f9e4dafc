source flow/lib/open.tcl
load_stage $out/5_2_route.odb
set repair_out $::env(ECO_OUT)

# nets still over the antenna ratio
# repair_antennas passes over a net that already has diodes (GRT-0243), and the detailed-route stage's
# three rounds left three such nets on run 26's routes, two of them clock nets. Their diodes and wires are
# taken out here, in a session of their own, so that the round routes them from their guides and sizes
# their diodes afresh. Taking the diodes out inside the round's own session crashed repair_antennas in
# dbInst::getBBox.
set count [check_antennas -report_file $repair_out/logs/antenna_routed.rpt]
set channel [open $repair_out/logs/antenna_routed.rpt]
set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
close $channel
set block [ord::get_db_block]
set diodes 0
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
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets over the antenna ratio: $count; [expr {[llength $names] / 2}] of them lose their wires and $diodes diodes"
write_db $repair_out/start.odb
