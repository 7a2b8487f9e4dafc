source scripts/check_common.tcl
set name RCX_TIMING
set odb $::env(CHECK_DB)
set rules $::env(RCX_RULES_SCALED)
set spef $::env(RCX_SPEF)
need_file $name $rules
read_database $name $odb

# functional mode with scan off, port budgets from the built trees
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# extraction with the raised rules
if {[llength [[ord::get_db_block] getNets]] == 0} {
    check_fail $name "no nets in $odb"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef -corner ss $spef

proc path_slacks {clock corner side} {
    return [lmap path [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {get_property $path slack}]
}

puts [format "%-10s %-13s %10s %10s %10s %9s" clock corner "setup WNS" "setup TNS" "hold WNS" endpoints]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set setup [path_slacks $clock ss max]
    set hold [path_slacks $clock ss min]
    if {![llength $setup]} {
        check_fail $name "no timed path to $clock"
    }
    set worst [tcl::mathfunc::min {*}$setup]
    set total 0.0
    foreach slack $setup {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    set hold_worst [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : 0.0}]
    puts [format "%-10s %-13s %10.3f %10.3f %10.3f %9d" $clock ss_100C_1v60 $worst $total $hold_worst [llength $setup]]
}
puts "$name PASS: timed $odb with $rules at ss_100C_1v60"
