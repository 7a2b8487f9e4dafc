# one macro pushed past the core edge and left unfixed, one cell off the supply net
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {[[$block getDieArea] yMax] - [[$macro getMaster] getHeight] / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2"} {
        [$inst findITerm VPWR] disconnect
        break
    }
}
write_db $::env(BAD_TARGET)
