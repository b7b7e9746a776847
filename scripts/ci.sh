#!/bin/bash
# Runs the CI steps in groups side by side, goes on after a failure, and ends
# with the count.
set -uo pipefail
start=$SECONDS

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

names=()
groups=()
commands=()

# Arguments: step name, group, command.
step() {
  names+=("$1")
  groups+=("$2")
  commands+=("$3")
}

# CORES
# The host has 15 cores, shared out between the five groups below. The
# router and the simulator keep their own four threads. The layout group
# gets six, because the early sign-off's six timing runs lie on the longest
# path.
layout_cores=${CI_LAYOUT_CORES:-6}
signoff_cores=${CI_SIGNOFF_CORES:-3}

# RELEASE 1.0
# Frozen: its own tree's bench, coverage, mutants and faults.
signoff_checks=${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants,faults}
step signoff release-1.0 "signoff run signoff/meq.toml -j $signoff_cores --only $signoff_checks --out build/signoff-ci"
step xprop release-1.0 "make xprop"

# RELEASE 1.1
# The patched sources, their bench with the checks inside the design, their
# bench in sign-off and the four-state check.
eco_checks=${ECO_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
step eco-sources release-1.1 "make build/eco/src/patched"
step eco-bench release-1.1 "make eco-sim"
step eco-signoff release-1.1 "signoff run signoff/meq_eco.toml -j $signoff_cores --only $eco_checks --out build/signoff-ci-eco"
step eco-xprop release-1.1 "make eco-xprop"

# RELEASE 1.2 BENCH
# Its bench with the checks inside the design, its bench, coverage, mutants
# and faults in sign-off, the four-state check and the failing cases of the
# own checks.
power_checks=${POWER_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants,faults}
step power-bench release-1.2 "make power-sim"
step power-signoff release-1.2 "signoff run signoff/meq_power.toml -j $signoff_cores --only $power_checks --out build/signoff-ci-power"
step power-xprop release-1.2 "make power-xprop"
step check-cases release-1.2 "make check-cases"

# RELEASE 1.3 BENCH
# Its bench at 0.833 ns with the checks inside the design, its bench,
# coverage, mutants and faults in sign-off, and the four-state check.
fast_checks=${FAST_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants,faults}
step fast-bench release-1.3 "make fast-sim"
step fast-signoff release-1.3 "signoff run signoff/meq_fast.toml -j $signoff_cores --only $fast_checks --out build/signoff-ci-fast"
step fast-xprop release-1.3 "make fast-xprop"

# RELEASE 1.3 LAYOUT
# Synthesis and the flow through placement, with the stage-log, floorplan
# and equivalence checks and the early sign-off. The layouts of the older
# releases are left to make signoff.
step fast-place layout "make fast-place"
step fast-flow-logs layout "make fast-flow-logs"
step fast-floorplan layout "make fast-floorplan-placed"
step fast-equivalence layout "make fast-equiv"
step fast-early layout "make fast-early EARLY_CORES=$layout_cores"

# Arguments: command, log.
run_command() {
  (eval "$1") >> "$2" 2>&1
}

# Arguments: step index. Keeps the step's output in its own log and writes
# its result, wall and CPU seconds beside it.
run_step() {
  local name=${names[$1]}
  local command=${commands[$1]}
  local begin=$SECONDS
  local result=FAILED
  local TIMEFORMAT='%U %S'
  echo "=== $name: $command" > "$logs/$name.log"
  if { time run_command "$command" "$logs/$name.log"; } 2> "$logs/$name.cpu"; then
    result=passed
  fi
  local cpu
  cpu=$(awk '{printf "%d", $1 + $2}' "$logs/$name.cpu")
  echo "$result $((SECONDS - begin)) $cpu" > "$logs/$name.result"
  echo "=== $name $result in $((SECONDS - begin)) s (CPU $cpu s) at $((SECONDS - start)) s"
}

# Arguments: group. Runs its steps in order.
run_group() {
  local index
  for index in "${!names[@]}"; do
    if [ "${groups[$index]}" = "$1" ]; then
      run_step "$index"
    fi
  done
}

for group in layout release-1.0 release-1.1 release-1.2 release-1.3; do
  run_group "$group" &
done
wait

# REPORT
# Every log in the order of the steps. A step without a result did not end,
# and counts as failed.
passed=0
failed=0
failures=()
summary=()
for name in "${names[@]}"; do
  cat "$logs/$name.log" 2>/dev/null
  result=
  seconds=
  cpu=
  [ -f "$logs/$name.result" ] && read -r result seconds cpu < "$logs/$name.result"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED${seconds:+ in $seconds s}"
  fi
  summary+=("$(printf '%-18s %-7s %6s s %7s s CPU' "$name" "${result:-none}" "${seconds:--}" "${cpu:--}")")
done

echo
printf '%s\n' "${summary[@]}"
echo "wall time $((SECONDS - start)) s"
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
