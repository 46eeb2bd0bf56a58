#!/usr/bin/env bash
# Runs every CI step, keeps going past a failure, and ends with a count.
set -uo pipefail

# GROUPS
# The groups share no build stage, so they run side by side, each as one
# make call after another; the steps of a group run in turn.
groups=(
  "ci-tools ci-model ci-function-top"
  "ci-function-engine ci-function-engine-lp ci-function-engine-fast ci-function-engine-readout"
  "ci-flow ci-equiv ci-early-engine ci-early-top ci-checks"
  "proofs"
)

logs=$(mktemp -d)
run_group() {
  for step in $1; do
    start=$SECONDS
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
      echo "passed $((SECONDS - start))" > "$logs/$step.status"
    else
      echo "FAILED $((SECONDS - start))" > "$logs/$step.status"
    fi
  done
}

started=$SECONDS
for index in "${!groups[@]}"; do
  run_group "${groups[$index]}" &
done
wait

# REPORT
passed=0
failed=0
failures=()
for group in "${groups[@]}"; do
  for step in $group; do
    echo "=== $step"
    cat "$logs/$step.log" 2>/dev/null
    read -r verdict seconds < "$logs/$step.status" 2>/dev/null || { verdict=FAILED; seconds=0; }
    if [ "$verdict" = passed ]; then
      passed=$((passed + 1))
      echo "=== $step passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$step")
      echo "=== $step FAILED in $seconds s"
    fi
  done
done
rm -rf "$logs"

[ $failed -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ $failed -eq 0 ]
