proc cell_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc scan_twin {master} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} {
        return ""
    }
    return [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
}

proc scan_area_growth {} {
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin ne ""} {
            set growth [expr {$growth + [cell_area $twin] - [cell_area [$inst getMaster]]}]
        }
    }
    return $growth
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# flops to their scan twins
# The twins with an inverted output are kept out, so that each flop becomes the twin of its own kind.
proc replace_scan_flops {} {
    global banned_cells kit_dont_use
    set_dont_use {sky130_fd_sc_hd__sdf*bp_* sky130_fd_sc_hd__sdfbbn_* sky130_fd_sc_hd__sedf*}
    scan_replace
    unset_dont_use {sky130_fd_sc_hd__sdf*bp_* sky130_fd_sc_hd__sdfbbn_* sky130_fd_sc_hd__sedf*}
    set_flow_dont_use
    set left 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_twin [$inst getMaster]] ne ""} {
            incr left
        }
    }
    puts "scan flops [llength [scan_flops]], flops left without scan $left"
    if {$left > 0} {
        error "$left flops were not replaced by scan flops"
    }
}

# New cells stand at a point of the core, for the detailed placer to legalize.
proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The first stage of a synchronizer samples a foreign clock, an input port or a constant (the reset
# synchronizer), and drives only the D pin of its second stage.
proc synchronizer_pairs {domain_of} {
    set pairs {}
    foreach inst [scan_flops] {
        set q [$inst findITerm Q]
        set d_net [[$inst findITerm D] getNet]
        set q_net [$q getNet]
        if {$d_net eq "NULL" || $q_net eq "NULL"} continue
        set loads [lsearch -all -inline -not [$q_net getITerms] $q]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set second [[lindex $loads 0] getInst]
        if {![dict exists $domain_of [$second getName]]} continue
        set source [driver_inst $d_net]
        set foreign [expr {$source eq "" && [llength [$d_net getBTerms]] > 0}]
        if {$source ne ""} {
            set kind [[$source getMaster] getName]
            if {[dict exists $domain_of [$source getName]]} {
                set foreign [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
            } elseif {[string match *conb_1 $kind]} {
                set foreign 1
            }
        }
        if {$foreign} {
            dict set pairs [$inst getName] $second
        }
    }
    return $pairs
}

# A serpentine over columns of the core, west to east, so that each chain stays within one region.
proc serpentine_order {insts column} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc connect_net_to_pin {net inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The net behind an input port's buffer; a port that drives nothing yet gets its buffer here.
proc buffered_input_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match *buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    if {[llength $loads] > 0} {
        error "input port $name drives [llength $loads] pins without a buffer"
    }
    set suffix [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] input_buffer_$suffix]
    set pin [$bterm getBBox]
    place_near $buffer [$pin xMin] [$pin yMin]
    [$buffer findITerm A] connect $net
    set inside [odb::dbNet_create $block ${suffix}_buffered]
    [$buffer findITerm X] connect $inside
    return $inside
}

# An output port that the RTL ties low is given a net of its own, ready for the chain's last flop.
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_chain]
    $bterm connect $net
    set terms [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $terms] == 1
        && [string match *conb_1 [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $terms 0] getInst]
        odb::dbNet_destroy $old
    }
    return $net
}

proc stitch_scan_chains {count host_clock core_clock lockup_cell} {
    set block [ord::get_db_block]
    set column [expr {40 * [$block getDbUnitsPerMicron]}]

    # domains
    set domain_of {}
    foreach clock [list $host_clock $core_clock] {
        foreach reg [all_registers -clock $clock -edge_triggered] {
            dict set domain_of [[sta::sta_to_db_inst $reg] getName] $clock
        }
    }
    set host {}
    set core {}
    foreach inst [scan_flops] {
        set name [$inst getName]
        if {![dict exists $domain_of $name]} {
            error "scan flop $name is clocked by neither $host_clock nor $core_clock"
        }
        lappend [expr {[dict get $domain_of $name] eq $host_clock ? "host" : "core"}] $inst
    }

    # order: host flops first, each synchronizer's stages kept together
    set pairs [synchronizer_pairs $domain_of]
    set seconds [lmap name [dict keys $pairs] { [dict get $pairs $name] getName }]
    set order {}
    foreach inst [concat [serpentine_order $host $column] [serpentine_order $core $column]] {
        set name [$inst getName]
        if {$name in $seconds} continue
        lappend order $inst
        if {[dict exists $pairs $name]} {
            lappend order [dict get $pairs $name]
        }
    }

    # cut into chains of equal length, never right after a first stage
    set total [llength $order]
    set start 0
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set end [expr {($total * ($k + 1)) / $count}]
        if {$k < $count - 1 && [dict exists $pairs [[lindex $order [expr {$end - 1}]] getName]]} {
            incr end
        }
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }

    # wiring
    set enable [buffered_input_net scan_en]
    open_gates_in_shift $enable
    set lockups 0
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $chains $k]
        set previous [buffered_input_net scan_in\[$k\]]
        set previous_domain ""
        foreach inst $chain {
            set domain [dict get $domain_of [$inst getName]]
            if {$previous_domain eq $host_clock && $domain eq $core_clock} {
                set latch [insert_lockup $block $lockup_cell $previous $last $k]
                set previous [[$latch findITerm Q] getNet]
                incr lockups
            }
            connect_net_to_pin $enable $inst SCE
            connect_net_to_pin $previous $inst SCD
            set q_net [[$inst findITerm Q] getNet]
            if {$q_net eq "NULL"} {
                set q_net [odb::dbNet_create $block scan_q_[$inst getId]]
                [$inst findITerm Q] connect $q_net
            }
            set previous $q_net
            set previous_domain $domain
            set last $inst
        }
        set out [free_output_port scan_out\[$k\]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$k]
        set pin [[$block findBTerm scan_out\[$k\]] getBBox]
        place_near $buffer [$pin xMin] [$pin yMin]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out
        puts [format "scan chain %d: %d flops, from %s to %s" $k [llength $chain] \
            [[lindex $chain 0] getName] [$last getName]]
    }
    puts "scan: [llength $order] flops in $count chains, $lockups lockup latches"
}

# Synthesis ties the scan enable of the clock gates that it infers to 0 (a tie cell's LO). In shift every
# gate must pass the clock, as the RTL's gates do through their scan_en input (by then behind placement's
# buffers), so the tied pins go to the scan enable. A gate with no net on the pin stops the stage.
proc open_gates_in_shift {enable} {
    set opened 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SCE]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock gate [$inst getName]: no net on its scan enable"
        }
        set driver [driver_inst $net]
        if {$driver ne "" && [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
            connect_net_to_pin $enable $inst SCE
            incr opened
        }
    }
    puts "scan: $opened inferred clock gates opened in shift"
}

# The latch is open while the host clock is low, so the last host flop's data waits half a cycle
# before the core flops see it.
proc insert_lockup {block lockup_cell data_net host_flop k} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_$k]
    place_near $latch {*}[$host_flop getLocation]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$host_flop findITerm CLK] getNet]
    set q_net [odb::dbNet_create $block scan_lockup_q_$k]
    [$latch findITerm Q] connect $q_net
    return $latch
}
