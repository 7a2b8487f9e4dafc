# misses of a routed database on its own extraction, which a repair round mends
# ECO_START names the database and ECO_OUT the round's folder, whose start/ holds the extraction of that
# database (eco/extract.tcl). The count goes to ECO_OUT/misses.
source eco/common.tcl
source eco/fixes.tcl
open_eco_database $::env(ECO_START)
read_spef -corner ss $eco_out/start/ss.spef
read_spef -corner ff $eco_out/start/ff.spef
report_eco_timing "of $::env(ECO_START), extracted"

set misses {}
foreach kind {slew capacitance} {
    set pins [limit_violators $kind]
    puts "$kind violators: [llength $pins] [lrange $pins 0 9]"
    dict set misses $kind [llength $pins]
}
foreach {corner side} {ss max ss min ff min} {
    set failing 0
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        incr failing [llength [failing_slacks $clock $corner $side]]
    }
    puts "failing $side endpoints at $corner: $failing"
    dict set misses "$corner $side" $failing
}
dict set misses antenna [check_antennas -report_file $eco_out/logs/antenna_start.rpt]
puts "nets over the antenna ratio: [dict get $misses antenna]"
set total [tcl::mathop::+ {*}[dict values $misses]]
set channel [open $eco_out/misses w]
puts $channel $total
close $channel
puts "misses for a repair round: $total"
