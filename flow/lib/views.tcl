lassign $argv out_dir
set masters [lrange $argv 1 end]
set source_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach master $masters {
    # Each input pin gets a gate area, so that antenna repair protects the nets into the macro, whose
    # own LEF states none.
    set lef [read_text $source_dir/lef/$master.lef]
    set inputs [regsub -all {(\n\s*DIRECTION INPUT ;)} $lef "\\1\n      ANTENNAGATEAREA 0.06 ;"]
    set added [regexp -all {ANTENNAGATEAREA} $inputs]
    set expected [regexp -all {DIRECTION INPUT ;} $lef]
    if {$added != $expected || $added == 0} {
        error "$master: gate area given to $added of $expected input pins"
    }
    write_text $out_dir/$master.lef $inputs

    # The 0.04 ns limit on the address and mask pins is met by no cell at the slow corner; the SDC's
    # design-wide max_transition holds those pins instead.
    set libs [glob $source_dir/lib/${master}_TT_1p8V_25C.lib]
    set lib [read_text [lindex $libs 0]]
    set relaxed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib ""]
    if {[regexp {max_transition\s*:\s*0\.04\s*;} $relaxed] || $relaxed eq $lib} {
        error "$master: the 0.04 ns pin limit was not found or not removed"
    }
    write_text $out_dir/$master.lib $relaxed
    puts "$master: $added input pins with a gate area; pin slew limit removed"
}
