#!/bin/bash
# CI steps in order

# Run each step and stop at the first failure
steps="verify place check-floorplan equiv-place early"
passed=0
failed=0
start=$(date +%s)
for step in $steps; do
  echo "ci: make $step"
  if make "$step" THREADS="${THREADS:-8}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: $step failed"
    break
  fi
done
echo "ci: finished in $(( $(date +%s) - start )) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
