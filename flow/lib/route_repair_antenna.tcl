source eco/common.tcl
source eco/fixes.tcl
source eco/antenna.tcl
open_eco_database $eco_out/6_final.odb

# antenna rounds of the route repair
# Inside the round's session, after timing repair, repair_antennas crashed in dbInst::getBBox on run 26's
# database, with or without diodes taken out there. In a session of its own, as in the detailed-route
# stage, it runs on the round's routed database.
set antennas [antenna_rounds $antenna_round_limit $eco_out/logs/antenna_final.rpt $eco_out/logs/route_drc_antenna.rpt]
set violations 0
if {[file exists $eco_out/logs/route_drc_antenna.rpt]} {
    set channel [open $eco_out/logs/route_drc_antenna.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "router violations after the antenna rounds: $violations"
set open [open_nets]
if {[llength $open]} {
    error "[llength $open] nets were left without wires: [lrange $open 0 19]"
}

global_connect
check_placement -verbose
write_db $eco_out/6_final_antenna.odb.tmp
file rename -force $eco_out/6_final_antenna.odb.tmp $eco_out/6_final_antenna.odb
