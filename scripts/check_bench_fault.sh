#!/bin/bash
set -u

# Plants a one-line RTL fault in a copy of the design and runs the bench entry that must see it. The fault is
# caught when that entry fails with an output mismatch of the named case, that is, at the ports of chador_dif.
fail() {
  echo "BENCH_FAULT FAIL: $*"
  exit 1
}

[ $# -eq 4 ] || fail "usage: check_bench_fault.sh OUTDIR PATCH PLUSARGS CASE (from the project's root)"
root=$(pwd)
out=$(realpath -m "$1")
patch_file=$2
plusargs=$3
case_name=$4
for file in design.json signoff/chador_dif.toml "$patch_file"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in signoff patch python3; do
  command -v $tool > /dev/null || fail "no $tool"
done

# rtl copy with the fault
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$files" ] || fail "cannot read the RTL files from design.json"
for file in $files; do
  mkdir -p "$out/$(dirname "$file")"
  cp "$file" "$out/$file" || fail "missing $file"
done
patch -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 || fail "the patch does not apply, see $out/patch.log"
changed=0
for file in $files; do
  lines=$(diff "$file" "$out/$file" | grep -c '^<')
  changed=$((changed + lines))
done
[ $changed -eq 1 ] || fail "$(basename "$patch_file") changes $changed lines of RTL, not one"

# design and configuration copies, with the one bench entry
python3 - "$root" "$out" "$plusargs" << 'EOF' || fail "cannot write the design and configuration copies"
import json, re, sys
root, out, plusargs = sys.argv[1:]
design = json.load(open(f"{root}/design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
if plusargs not in design["bench"]["plusargs"]:
    sys.exit(f"no bench entry '{plusargs}' in design.json")
design["bench"]["plusargs"] = [plusargs]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)

config = open(f"{root}/signoff/chador_dif.toml").read()
config = re.sub(r'^include = .*$', lambda line: line[0].replace('"signoff/', f'"{root}/signoff/'), config, flags=re.M)
config = re.sub(r'^design = .*$', f'design = "{out}/design.json"', config, flags=re.M)
open(f"{out}/chador_dif.toml", "w").write(config)
EOF

# bench
start=$SECONDS
signoff run "$out/chador_dif.toml" -j 2 --only bench --out "$out/signoff" > "$out/signoff.log" 2>&1
status=$?
grep -E "^(FAIL|PASS) |SIGNOFF" "$out/signoff.log"
echo "bench on the faulty copy: $((SECONDS - start)) s"
log="$out/signoff/bench/run.${plusargs#+}.log"
log=${log// +/,}
[ -f "$log" ] || fail "no run log $log"
grep -q "^case $case_name: .* compared" "$log" || [ $status -ne 0 ] || fail "case $case_name did not run in $plusargs"
[ $status -ne 0 ] || fail "the bench passed with $(basename "$patch_file") applied, see $log"
[ $status -eq 1 ] || fail "signoff exited $status, see $out/signoff.log"
message="case $case_name output [0-9]+: expected [0-9a-f]{8} got [0-9a-f]{8}"
count=$(grep -cE "$message" "$log")
[ "$count" -gt 0 ] || fail "the bench failed without an output mismatch of case $case_name, see $log"
grep -hE "$message" "$log" | head -2
echo "BENCH_FAULT PASS: $(basename "$patch_file") changes $count outputs of case $case_name in $plusargs"
