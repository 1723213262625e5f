#!/usr/bin/env bash
# each step runs even when an earlier one failed, so a landing shows every miss at once
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model make model-test
step units make unit-tests
step function make ci-function
step doppler-units make doppler-unit-tests
step doppler-bench-bad make doppler-bench-bad
step fast-function make ci-fast-function
step bench-faults make bench-faults
step bench-faults-bad make -j 3 bench-faults-bad
step flow make ci-place
step equivalence make ci-equivalence
step early make ci-early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step flow-gate-bad make flow-gate-bad
step fast-flow make ci-fast-place
step fast-equivalence make ci-fast-equivalence
step fast-early make ci-fast-early
step fast-floorplan make ci-fast-floorplan
step own-checks make ci-own-checks
step feed-points-bad make power-sources-bad POWER_DEF=build/csc/3_place.def
step feed-points make power-sources-check POWER_DEF=build/csc/3_place.def
step feed-points-stale make power-sources-check-bad POWER_DEF=build/csc/3_place.def

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
