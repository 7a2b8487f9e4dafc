#!/bin/bash
set -u

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: check_scan_shift.sh OUTDIR DATABASE_OR_NETLIST"
out=$1
design=$2
chains=8
pattern=256
mkdir -p "$out"

[ -f "$design" ] || fail "missing $design"
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.v tests/checks/scan_shift_tb.v; do
  [ -f "$file" ] || fail "missing $file"
done

# netlist
case "$design" in
  *.odb)
    netlist=$out/scan.v
    NETLIST_DB=$design NETLIST_OUT=$netlist timeout 300 openroad -no_splash -exit scripts/write_netlist.tcl \
      > "$out/write_netlist.log" 2>&1 || fail "write_verilog failed, see $out/write_netlist.log"
    ;;
  *)
    netlist=$design
    ;;
esac
flops=$(python3 scripts/scan_chains.py count "$netlist") || fail "cannot count scan flops in $netlist"
[ "$flops" -gt 0 ] || fail "no scan flops with a connected SCD pin in $netlist"
TRIM_IN=$netlist TRIM_OUT=$out/scan_cones.v timeout 300 openroad -no_splash -exit scripts/trim_scan_netlist.tcl \
  > "$out/trim.log" 2>&1 || fail "trimming failed, see $out/trim.log"
grep "^kept" "$out/trim.log"

# Chains may differ by 10%, so the longest is taken as 1.2 times the mean.
cycles=$(( 12 * flops / chains / 10 + pattern ))
echo "$netlist: $flops scan flops, shifting $cycles cycles"

# shift
# Flops and latches get a unit clock-to-output delay and every gate none, so that the clock trees
# have no skew in simulation and the lockup latch closes before the host flop changes.
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/sim" -s scan_shift_tb \
  tests/checks/scan_shift_tb.v "$out/scan_cones.v" tb/models/*.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  > "$out/iverilog.log" 2>&1 || fail "iverilog failed, see $out/iverilog.log"
timeout 900 vvp -n "$out/sim" +cycles=$cycles +trace="$out/trace.txt" > "$out/sim.log" 2>&1 \
  || fail "vvp failed or timed out, see $out/sim.log"
grep -q "^SCAN_SHIFT SIMULATED" "$out/sim.log" || fail "simulation did not finish, see $out/sim.log"

python3 scripts/scan_chains.py lengths "$out/trace.txt" $chains "$flops" $pattern
