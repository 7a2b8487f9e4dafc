source eco/common.tcl
source eco/fixes.tcl
source eco/antenna.tcl
set bad_out $::env(ECO_ANTENNA_OUT)
file mkdir $bad_out

# The bad database is the ECO's own with its SRAM output buffer moved this far from the macro and both of
# its nets routed again inside the gcells around their pins. The SRAM views give the read-data pins no
# diffusion area, so nothing protects the buffer's gate, and a 300 um run breaks the side-area ratio
# whichever layers carry it.
set move_um 300

# the checks of a check_antennas report, one {net pin layer ratio required kind violated} for each
proc antenna_checks {report} {
    set checks {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([0-9.]+) \(([^)]+)\)} $line -> required kind] && $required > 0} {
            lappend checks [list $net $pin $layer $ratio $required $kind [string match "*(VIOLATED)*" $line]]
        }
    }
    close $channel
    return $checks
}

# the first violation of a net, or an empty list
proc net_violation {checks name} {
    foreach check $checks {
        if {[lindex $check 0] eq $name && [lindex $check 6]} {
            return $check
        }
    }
    return {}
}

proc report_violations {title checks} {
    puts $title
    foreach check $checks {
        lassign $check net pin layer ratio required kind violated
        if {$violated} {
            puts [format "  %s %s %s: %s against %s (%s)" $net $pin $layer $ratio $required $kind]
        }
    }
}

if {$::env(ECO_ANTENNA_STEP) eq "bad"} {
    open_eco_database $eco_out/6_final.odb
    set block [ord::get_db_block]

    # the SRAM output buffer and the macro that drives it
    set buffer ""
    foreach inst [$block getInsts] {
        if {[string match sram_output_buffer* [$inst getName]]} {
            set buffer $inst
            break
        }
    }
    if {$buffer eq ""} {
        error "no SRAM output buffer in $eco_out/6_final.odb"
    }
    set nets {}
    set read_net ""
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets $net
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set macro [$other getInst]
                set read_net $net
            }
        }
    }
    if {$read_net eq ""} {
        error "[$buffer getName] is driven by no macro"
    }

    # buffer moved away from the macro edge it stands beside
    lassign [$buffer getLocation] x y
    set edge [$macro getBBox]
    set step [ord::microns_to_dbu $move_um]
    if {$y >= [$edge yMax]} {
        incr y $step
    } elseif {$y <= [$edge yMin]} {
        incr y -$step
    } elseif {$x >= [$edge xMax]} {
        incr x $step
    } else {
        incr x -$step
    }
    remove_fill
    $buffer setLocation $x $y
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts [format "%s moved to (%.2f, %.2f) um" [$buffer getName] \
        {*}[lmap value [$buffer getLocation] {ord::dbu_to_microns $value}]]

    # The guides are the gcells around each net's pins on met1 to met4, as guide_new_nets gives a new net
    # that has no older net to copy from.
    set tech [ord::get_db_tech]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        set box [gcell_box $net]
        foreach name {met1 met2 met3 met4} {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer $box 0
        }
    }

    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    detailed_route -output_drc $bad_out/route_drc_bad.rpt -droute_end_iter $route_iterations -verbose 1

    set antennas [check_antennas -report_file $bad_out/antenna_bad.rpt]
    set checks [antenna_checks $bad_out/antenna_bad.rpt]
    report_violations "antenna violations in the bad database: $antennas" $checks
    if {![llength [net_violation $checks [$read_net getName]]]} {
        error "the read-data net [$read_net getName] breaks no antenna rule in the bad database"
    }
    set channel [open $bad_out/nets.txt w]
    puts $channel [$read_net getName]
    close $channel
    write_db $bad_out/bad.odb.tmp
    file rename -force $bad_out/bad.odb.tmp $bad_out/bad.odb
    exit
}

# antenna rounds, as the ECO runs them after its first detailed route
open_eco_database $bad_out/bad.odb
set block [ord::get_db_block]
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_round_limit $::env(ECO_ANTENNA_ROUNDS)
}
set channel [open $bad_out/nets.txt]
set read_net [string trim [read $channel]]
close $channel
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}

set before [check_antennas -report_file $bad_out/antenna_before.rpt]
set before_checks [antenna_checks $bad_out/antenna_before.rpt]
report_violations "before the rounds: $before nets" $before_checks

file delete $bad_out/route_drc.rpt
set after [antenna_rounds $antenna_round_limit $bad_out/antenna_after.rpt $bad_out/route_drc.rpt]
report_violations "after the rounds: $after nets" [antenna_checks $bad_out/antenna_after.rpt]

# diodes of the rounds
set diodes 0
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            puts [format "diode %s on %s at (%.2f, %.2f) um" [$inst getName] [[$iterm getNet] getName] \
                {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
        }
    }
    incr diodes
}

# the read-data net's worst side-area ratio after the rounds, against the limit that its diodes raise
check_antennas -net $read_net -verbose -report_file $bad_out/antenna_read_net.rpt
set worst ""
foreach check [antenna_checks $bad_out/antenna_read_net.rpt] {
    lassign $check net pin layer ratio required kind
    if {$kind eq "Side area" && ($worst eq "" || $ratio / $required > [lindex $worst 1] / [lindex $worst 2])} {
        set worst [list $layer $ratio $required]
    }
}
puts "read-data net after the rounds: worst side-area ratio [lindex $worst 1] against [lindex $worst 2] on [lindex $worst 0]"

set violations 0
if {[file exists $bad_out/route_drc.rpt]} {
    set channel [open $bad_out/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set open [open_nets]
puts "router violations: $violations, nets left without wires: [llength $open]"
write_db $bad_out/repaired.odb

set found [net_violation $before_checks $read_net]
if {![llength $found]} {
    puts "ECO_ANTENNA FAIL: check_antennas does not report $read_net in the bad database"
} elseif {$after > 0} {
    puts "ECO_ANTENNA FAIL: $after nets still break the antenna rule with at most $antenna_round_limit repair rounds"
} elseif {$violations > 0 || [llength $open]} {
    puts "ECO_ANTENNA FAIL: the rounds left $violations router violations and [llength $open] nets without wires"
} else {
    lassign $found net pin layer ratio required
    puts "ECO_ANTENNA PASS: $read_net at $ratio against $required on $layer before the rounds,\
        no antenna violation after them, $diodes diodes placed"
}
