#!/usr/bin/env bash
# runs the continuous-integration steps in order and counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step function make signoff-ci
step b0-function make b0-test
step bench-checkers make test
step checkers-catch-bad-input make bounds-bad
step placement make place
step routing make route
step early-signoff make early
step floorplan-check make check-floorplan
step floorplan-check-catches-bad-input make check-floorplan-bad
step equivalence make equiv-final
step four-state make xcheck
step four-state-catches-bad-input make xcheck-bad
step scan-shift make scan-shift
step scan-shift-catches-broken-chain make scan-shift-bad
step routed-check-catches-open-net make route-open-bad
step gate make ci-gate
step gate-catches-bad-input make ci-gate-bad

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
