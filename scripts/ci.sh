#!/bin/bash
# Runs every CI step even after a failure, and ends with the count of each.
set -u
cd "$(dirname "$0")/.."

# The views, the final checks and revision B's layout moved out to make signoff, which runs them on every build.
steps=(test-model macro-race-check signoff-quick "signoff-quick-revision REVISION=c" "counter-unit REVISION=c" place check-place check-floorplan scan-check-placed
       reset-check-placed signoff-early equivalence idle-x-check
       grade-1250-signoff-design grade-1250-place grade-1250-check-place grade-1250-check-floorplan
       "revd-signoff-quick QUICK_GROUPS=lock,design,bench,coverage" "counter-unit REVISION=d" revd-place revd-check-place
       revd-signoff-early)
passed=0
failed=0
failures=()

# The proofs take one thread each, so the mutant proofs (four at a time) and revision D's proofs run beside the
# other steps, once the patched sources they read are written.
mkdir -p build
make --no-print-directory revision-source REVISION=c > build/ci_sources.log 2>&1
make --no-print-directory revd-source >> build/ci_sources.log 2>&1
background=(mutant-proofs "revd-rtl-equivalence revd-mutant-proofs")
pids=()
starts=()
for job in "${background[@]}"; do
  log=build/ci_$(echo "$job" | tr ' ' '_').log
  ( for target in $job; do make --no-print-directory $target MUTANT_PROOF_JOBS=4 || exit 1; done ) > "$log" 2>&1 &
  pids+=($!)
  starts+=($(date +%s))
done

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

for index in "${!background[@]}"; do
  job=${background[$index]}
  log=build/ci_$(echo "$job" | tr ' ' '_').log
  echo "=== $job"
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
    cat "$log"
    echo "=== $job passed in $(( $(date +%s) - ${starts[$index]} )) s"
  else
    failed=$((failed + 1))
    failures+=("$job")
    cat "$log"
    echo "=== $job FAILED in $(( $(date +%s) - ${starts[$index]} )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
