source scripts/check_common.tcl
set name CLOCK_REPORT
set odb $::env(CHECK_DB)
read_database $name $odb

# functional mode, budgets from the built trees
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_flow_parasitics
estimate_parasitics -placement

set port_groups {
    clk_core {inputs {adc_data*} outputs {vga_gain* bb_*}}
    hclk {inputs {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
          outputs {ahb_hrdata* ahb_hreadyout ahb_hresp irq}}
}

# latency of a register clock pin, midway between its early and late rising arrival
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ([[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL")} continue
        dict set sinks [get_full_name $pin] [latency $pin]
    }
    return $sinks
}

report_clock_skew

set misses 0
foreach clock [dict keys $port_groups] {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {min(0.03 * $period, 0.5)}]
    set sinks [sinks_of $clock]
    if {[dict size $sinks] == 0} {
        check_fail $name "no register clocked by $clock"
    }
    set values [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s: %d sinks, insertion delay %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
        $clock [llength $values] $low $mean $high [expr {$high - $low}]]

    # port registers
    set group [dict get $port_groups $clock]
    set port_pins {}
    foreach pin [get_fanout -from [get_ports [dict get $group inputs]] -flat -endpoints_only -trace_arcs all] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock_pin]} {
            dict set port_pins [get_full_name $clock_pin] input
        }
    }
    foreach pin [get_fanin -to [get_ports [dict get $group outputs]] -flat -startpoints_only -trace_arcs all] {
        dict set port_pins [get_full_name $pin] output
    }
    set worst 0.0
    set counted 0
    foreach pin [lsort [dict keys $port_pins]] {
        if {![dict exists $sinks $pin]} continue
        incr counted
        set offset [expr {[dict get $sinks $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $limit} {
            puts [format "  %s register %s arrives %+.3f ns from the mean" [dict get $port_pins $pin] $pin $offset]
            incr misses
        }
    }
    if {$counted == 0} {
        check_fail $name "no port register found for $clock"
    }
    puts [format "%s: %d port registers, furthest %+.3f ns from the mean, limit %.3f ns" $clock $counted $worst $limit]
}

if {$misses} {
    check_fail $name "$misses port registers are further from the mean clock arrival than allowed"
}
check_pass $name "every port register within its limit of the mean clock arrival"
