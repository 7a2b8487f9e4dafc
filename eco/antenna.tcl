source flow/lib/clock_ndr.tcl
set antenna_round_limit 3

proc remove_fill {} {
    global fill_cells decap_cells
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [concat $fill_cells $decap_cells]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# detailed routing that names the net of a DRT-1231
# The router's error carries only its code; the pin without an access point is in its output, which is
# captured as it is printed. Its net is added to access_nets.txt, and the ECO's make rule runs the round
# again in a new session, which takes that net's wires out first (eco.tcl says why not in this session).
proc route_eco {drc_report} {
    global route_iterations eco_out
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
        error $message
    }
    # the database keeps the escaped name that the message prints
    set pin_name [lindex $pins end]
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "$message: no access point on $pin_name, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set channel [open $eco_out/access_nets.txt a]
    puts $channel [$net getName]
    close $channel
    error "$message: no access point on $pin_name; net [$net getName] listed for the next attempt"
}

# diode names
# repair_antennas names a new diode ANTENNA_<n+1>, where n is the number of diodes in the design, and when
# that name is taken the instance is not made and the repair crashes (SIGSEGV in dbInst::getBBox). A session
# that takes diodes out therefore moves the diodes named above the new count into the names freed below it.
proc renumber_diodes {} {
    set block [ord::get_db_block]
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes $inst
        }
    }
    set count [llength $diodes]
    set free {}
    for {set k 1} {$k <= $count} {incr k} {
        if {[$block findInst ANTENNA_$k] eq "NULL"} {
            lappend free $k
        }
    }
    set renamed 0
    foreach inst $diodes {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> k] && $k <= $count} continue
        set name ANTENNA_[lindex $free $renamed]
        if {![$inst rename $name]} {
            error "diode [$inst getName] could not take the name $name"
        }
        incr renamed
    }
    if {$renamed != [llength $free]} {
        error "$count diodes: [llength $free] free names at or below the count, $renamed diodes above it"
    }
    puts "diodes: $count, renamed into free names: $renamed"
    return $renamed
}

# antenna rounds on the detailed wires
# The ECO runs no global routing, which repair_antennas does not need once the nets have detailed wires:
# it reads those wires and places diodes beside the gates, and detailed_route then routes the nets that
# took diodes again inside their guides. With the margin of 30%, nets anywhere in the design that pass
# check_antennas but stand above 70% of their limit get diodes too. The decap and fill cells are taken out
# first to leave sites free. The repair runs with the clock nets' rule off, and the router draws their
# wires again with it on (flow/lib/clock_ndr.tcl says why).
proc antenna_rounds {limit report drc_report} {
    global decap_cells fill_cells antenna_margin route_iterations
    set round 0
    while {[set antennas [check_antennas -report_file $report]] && $round < $limit} {
        incr round
        puts "antenna repair round $round"
        remove_fill
        renumber_diodes
        repair_antennas_with_ndr_off -ratio_margin $antenna_margin
        take_out_ndr_wires
        filler_placement [concat $decap_cells $fill_cells]
        global_connect
        route_eco $drc_report
    }
    puts "antenna violations after $round repair rounds: $antennas"
    return $antennas
}

