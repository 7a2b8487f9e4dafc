source scripts/check_common.tcl
set name HOLD_SHARE
set odb $::env(CHECK_DB)
# hold repair names each buffer it inserts hold<N>
set prefix hold
set limit 8.0
read_database $name $odb

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${prefix}\\d+$" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
    if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
        incr clock_buffers
    }
}
if {$cell_area == 0} {
    check_fail $name "no standard cells in $odb"
}
if {$clock_buffers == 0} {
    puts "note: no clock buffers, so $odb may hold no clock tree yet"
}

dict for {master count} $hold_masters {
    puts [format "  %-36s %6d" $master $count]
}
set share [expr {100 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.0f um2 of %.0f um2 standard-cell area, %.2f%%" $hold_count $hold_area $cell_area $share]
if {$share >= $limit} {
    check_fail $name [format "hold buffers take %.2f%% of the cell area, limit %.0f%%" $share $limit]
}
check_pass $name [format "hold buffers take %.2f%% of the cell area" $share]
