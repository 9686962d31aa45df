#!/bin/bash
# Runs every CI step even after a failure, and ends with the count of each.
set -u
cd "$(dirname "$0")/.."

# The views, the final checks and revision B's layout moved out to make signoff, which runs them on every build.
steps=(test-model signoff-quick "signoff-quick-revision REVISION=c" "counter-unit REVISION=c" place check-place check-floorplan scan-check-placed
       reset-check-placed signoff-early equivalence idle-x-check mutant-proofs
       grade-1250-signoff-design grade-1250-place grade-1250-check-place grade-1250-check-floorplan)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory $step; then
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
