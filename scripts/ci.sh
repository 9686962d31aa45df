#!/bin/bash
# Runs every CI step even after a failure, and ends with the count of each.
set -u
cd "$(dirname "$0")/.."

# The views, the final checks and revision B's layout moved out to make signoff, which runs them on every build.
steps=(test-model macro-race-check signoff-quick "signoff-quick-revision REVISION=c" "counter-unit REVISION=c" revd-rtl-equivalence revd-mutant-proofs place check-place check-floorplan scan-check-placed
       reset-check-placed signoff-early equivalence idle-x-check
       grade-1250-signoff-design grade-1250-place grade-1250-check-place grade-1250-check-floorplan
       "revd-signoff-quick QUICK_GROUPS=lock,design,bench,coverage" "counter-unit REVISION=d" revd-place revd-check-place
       revd-signoff-early)
passed=0
failed=0
failures=()

# The mutant proofs take one thread each, so four of them run beside the other steps.
mkdir -p build
make --no-print-directory mutant-proofs MUTANT_PROOF_JOBS=4 > build/ci_mutant_proofs.log 2>&1 &
proofs=$!
proofs_start=$(date +%s)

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

echo "=== mutant-proofs"
if wait "$proofs"; then
  passed=$((passed + 1))
  cat build/ci_mutant_proofs.log
  echo "=== mutant-proofs passed in $(( $(date +%s) - proofs_start )) s"
else
  failed=$((failed + 1))
  failures+=(mutant-proofs)
  cat build/ci_mutant_proofs.log
  echo "=== mutant-proofs FAILED in $(( $(date +%s) - proofs_start )) s"
fi

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
