source flow/lib/open.tcl
set stage_db $::env(CHECK_STAGE_DB)
if {[info exists ::env(CHECK_STAGE_SDC)]} {
    set sdc_func $::env(CHECK_STAGE_SDC)
}
read_libraries
read_db $stage_db
set_flow_parasitics
set failures {}

# constraints that match nothing
# Every mode's SDC is read, and a warning that an object was not found counts as a failure.
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
    sta::redirect_string_begin
    if {$mode eq "shift"} {
        set ::env(SIGNOFF_MODE) shift
    }
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
        if {[regexp -nocase {not found|no match|matches nothing} $line]} {
            lappend failures "$mode SDC: [string trim $line]"
        }
    }
}
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $sdc_func
estimate_parasitics -placement

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
set unconstrained [regexp -all -line {^\s+\S+} $messages]
if {[regexp -nocase {unconstrained endpoint} $messages]} {
    lappend failures "unconstrained endpoints:\n$messages"
}

# macros inside the core, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 7} {
    lappend failures "[llength $macros] macros, expected 7"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}

# unplaced cells
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    lappend failures "$unplaced instances are not placed"
}

puts "stage check of $stage_db: [llength $macros] macros, $open_supplies open supply pins, $unplaced unplaced"
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "STAGE CHECK FAIL"
    exit 1
}
puts "STAGE CHECK PASS"
