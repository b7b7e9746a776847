#!/bin/bash
# Runs each CI step, goes on after a failure, and ends with the count.
set -uo pipefail
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

signoff_checks=${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants,faults}

step signoff signoff run signoff/meq.toml --only "$signoff_checks" --out build/signoff-ci
step place make place
step flow-logs make flow-logs
step floorplan python3 scripts/check_floorplan.py --def build/layout/repair.def
step equivalence make equiv
step early make early
step xprop make xprop

# Release 1.1: the patched sources, their bench with the checks inside the
# design, their bench in sign-off and the four-state check.
eco_checks=${ECO_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
step eco-sources make build/eco/src/patched
step eco-bench make eco-sim
step eco-signoff signoff run signoff/meq_eco.toml --only "$eco_checks" --out build/signoff-ci-eco
step eco-xprop make eco-xprop
step check-cases make check-cases

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
