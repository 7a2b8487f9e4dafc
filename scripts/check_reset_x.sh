#!/bin/bash
set -u

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: check_reset_x.sh OUTDIR RTL_FILE..."
out=$1
shift
mkdir -p "$out"
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
views=${FLOW_VIEWS:-build/flow/views}
libs="$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(ls $views/sky130_sram_*.lib 2>/dev/null)"
for file in $libs $cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v tb/models/*.v tests/reset_x_tb.v; do
  [ -f "$file" ] || fail "missing $file"
done
[ $(ls $views/sky130_sram_*.lib 2>/dev/null | wc -l) -eq 2 ] || fail "SRAM views missing in $views"

# elaborate
# Initial values are dropped as in synthesis, so that a register without a reset starts unknown.
read_libs=$(for lib in $libs; do printf 'read_liberty -lib %s; ' $lib; done)
timeout 120 yosys -q -p "$read_libs read_slang -D SYNTHESIS --ignore-assertions --top chador_dif $*;
  setattr -unset init; hierarchy -check -top chador_dif; proc; techmap t:\$bwmux; opt_clean;
  write_verilog -noattr $out/design.v" > "$out/yosys.log" 2>&1 || fail "yosys failed, see $out/yosys.log"

# simulate
timeout 120 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/sim" -s reset_x_tb \
  tests/reset_x_tb.v "$out/design.v" tb/models/*.v $cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v \
  > "$out/iverilog.log" 2>&1 || fail "iverilog failed, see $out/iverilog.log"
timeout 300 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
grep -v "^register\|^RESET_X\|finish called" "$out/sim.log" | head -20
[ $status -eq 0 ] || fail "vvp exit $status, see $out/sim.log"
result=$(grep "^RESET_X" "$out/sim.log" | tail -1)
[ -n "$result" ] || fail "no result line in $out/sim.log"
echo "$result"
case "$result" in
  "RESET_X PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
