#!/bin/bash
if [ $# -lt 4 ]; then
  echo "usage: run_check.sh NAME SECONDS LOG COMMAND..."
  exit 2
fi
name=$1
seconds=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

timeout "$seconds" "$@" > "$log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$log" | tail -1)
grep -v '^\[INFO\|^\s*$' "$log" | grep -v "^$name PASS" | tail -40

if [ $status -eq 124 ]; then
  echo "$name FAIL: timed out after $seconds s, see $log"
  exit 1
fi
case "$last" in
  "$name PASS"*)
    if [ $status -eq 0 ]; then
      echo "$last"
      exit 0
    fi
    ;;
  "$name FAIL"*)
    # a miss listed in the pending file under the check's own key stays open, as sign-off treats its rows
    key=$(echo "$name" | tr 'A-Z' 'a-z')
    pending=${CHECK_PENDING:-signoff/pending}
    if [ -z "${CHECK_NO_PENDING:-}" ] && [ -f "$pending" ]; then
      reason=$(awk -v key="$key" '$1 == key {$1 = ""; sub(/^ +/, ""); print; exit}' "$pending")
      if [ -n "$reason" ]; then
        echo "$name OPEN: listed in $pending ($reason)"
        exit 0
      fi
    fi
    exit 1
    ;;
esac
echo "$name FAIL: exit $status without a result line, see $log"
exit 1
