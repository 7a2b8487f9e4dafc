source scripts/check_common.tcl
set name BANNED_CELLS
set design $::env(CHECK_DESIGN)
if {[string match *.odb $design]} {
    read_database $name $design
} else {
    read_netlist $name $design
}

if {![llength $banned_cells]} {
    check_fail $name "empty banned_cells list in $::env(FLOW_BLOCK)/setup.tcl"
}
foreach pattern $banned_cells {
    set known 0
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match $pattern [$master getName]]} {
                set known 1
                break
            }
        }
    }
    if {!$known} {
        puts "warning: banned pattern $pattern matches no cell in the libraries read"
    }
}

set total [llength [[ord::get_db_block] getInsts]]
if {$total == 0} {
    check_fail $name "no instances in $design"
}
set count [banned_masters]

set banned 0
foreach master [lsort [dict keys $count]] {
    puts [format "  %-36s %6d" $master [dict get $count $master]]
    incr banned [dict get $count $master]
}
puts "$design: $total instances, $banned banned"
if {$banned} {
    check_fail $name "$banned banned cells in $design"
}
check_pass $name "no banned cells among $total instances"
