#!/usr/bin/env bash
# Runs every CI step, keeps going past a failure, and ends with a count.
set -uo pipefail

steps=(
  ci-tools
  ci-model
  ci-function-top
  ci-function-engine
  ci-function-engine-lp
  ci-flow
  ci-equiv
  ci-early-engine
  ci-early-top
  ci-checks
  proofs
)

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $((SECONDS - start)) s"
  fi
done

[ $failed -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
