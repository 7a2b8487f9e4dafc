#!/bin/bash
if [ $# -lt 2 ]; then
  echo "usage: expect_fail.sh PATTERN COMMAND..."
  exit 2
fi
pattern=$1
shift
# a bad input must fail even where its check's miss is listed as open
export CHECK_NO_PENDING=1
output=$("$@" 2>&1)
status=$?
last=$(printf '%s\n' "$output" | grep -v '^\s*$' | tail -1)
printf '%s\n' "$output" | tail -8

if [ $status -eq 0 ]; then
  echo "BAD CASE FAIL: the check passed on a bad input"
  exit 1
fi
if ! printf '%s\n' "$last" | grep -q " FAIL: .*$pattern"; then
  echo "BAD CASE FAIL: the check failed without the expected message ($pattern)"
  exit 1
fi
echo "BAD CASE PASS: the check failed as expected"
