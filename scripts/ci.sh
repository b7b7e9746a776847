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

# Release 1.0, frozen: its own tree's bench, coverage, mutants and faults.
step signoff signoff run signoff/meq.toml --only "$signoff_checks" --out build/signoff-ci
step xprop make xprop

# Release 1.1: the patched sources, their bench with the checks inside the
# design, their bench in sign-off and the four-state check.
eco_checks=${ECO_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
step eco-sources make build/eco/src/patched
step eco-bench make eco-sim
step eco-signoff signoff run signoff/meq_eco.toml --only "$eco_checks" --out build/signoff-ci-eco
step eco-xprop make eco-xprop

# Release 1.2, the newest: its bench with the checks inside the design, its
# bench, coverage, mutants and faults in sign-off, the flow through
# placement with the stage-log, floorplan and equivalence checks, the early
# sign-off and the four-state check.
power_checks=${POWER_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants,faults}
step power-bench make -j2 power-sim
step power-signoff signoff run signoff/meq_power.toml --only "$power_checks" --out build/signoff-ci-power
step power-place make -j2 power-place
step power-flow-logs make power-flow-logs
step power-floorplan make power-floorplan-placed
step power-equivalence make power-equiv
step power-early make power-early
step power-xprop make power-xprop
step check-cases make check-cases

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
