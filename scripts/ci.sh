#!/bin/bash
# Runs every CI step even after a failure, and ends with the count of each.
set -u
cd "$(dirname "$0")/.."

steps=(test-model signoff-quick place check-place check-floorplan scan-check-placed reset-check-placed signoff-early equivalence
       views signoff-rebuilt scan-check-final tap-bist-check-final check-views-sdc check-timing-model check-final-targets
       signoff-quick-revision revision revision-check-tap-bist-check-final idle-x-check
       grade-1250-signoff-design grade-1250-place grade-1250-check-place grade-1250-check-floorplan)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
