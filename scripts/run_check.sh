#!/bin/bash
# Check runner

# Take the mode, the results folder and the check's name
expect_fail=0
if [ "$1" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
results=$1
name=$2
shift 2
mkdir -p "$results"
log="$results/$name.log"

# Run the check with its output on screen and in the log
echo "$name: $*"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^check_[a-z_]+: (PASS|FAIL)' "$log" | tail -1)
if [ -z "$summary" ]; then
  summary="no summary line"
fi

# A check passes only when it exits 0 and its summary says PASS. An
# expected failure must exit non-zero with a FAIL summary that names a
# violation, not a check that could not run.
passed=0
if [ "$status" -eq 0 ] && [[ "$summary" == *": PASS"* ]]; then
  passed=1
fi
if [ "$expect_fail" -eq 1 ]; then
  if [ "$passed" -eq 0 ] && [ "$status" -ne 0 ] && [[ "$summary" == *": FAIL"* ]] \
    && [[ "$summary" != *"could not run"* ]]; then
    verdict="PASS (rejected as it must be)"
    passed=1
  else
    verdict="FAIL (not rejected)"
    passed=0
  fi
elif [ "$passed" -eq 1 ]; then
  verdict=PASS
else
  verdict=FAIL
fi
echo "$name $verdict, exit $status, $seconds s: $summary" | tee "$results/$name.result"
[ "$passed" -eq 1 ]
