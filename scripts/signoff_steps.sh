#!/bin/bash
# every step runs even when an earlier one failed; the last line counts them

cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/signoff_steps/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name FAILED in $((SECONDS - start)) s; last lines of build/signoff_steps/$name.log:"
  fi
  tail -n 12 "build/signoff_steps/$name.log"
}

# the layout to GDS and the hand-off views
step flow make final handoff
step views make check-views check-mux-constraints
step views_case make check-views-case check-mux-constraints-case

# the sign-off command on the final layout, alone, since it takes most of the machine
step signoff make signoff-run

# the project's own checks on the final layout and netlist, and their bad cases
step floorplan make check-floorplan check-floorplan-detailed CHECK_DETAILED_DEF=build/final/sheki_se.def
step floorplan_case make check-floorplan-case
step clock_tree make check-clock-tree CLOCK_TREE_DEF=build/final/sheki_se.def CLOCK_TREE_SPEF=build/final/sheki_se.spef
step clock_tree_case make check-clock-tree-case
step scan_shift make scan-shift
step scan_shift_case make scan-shift-case
step scan_shift_swap_case make scan-shift-swap-case
step four_state make four-state
step four_state_case make four-state-case
step rate_switch make rate-switch
step rate_switch_netlist make rate-switch-netlist
step rate_switch_case make rate-switch-case
step mutant_cases make mutant-cases
step grant_bound make grant-bound

echo "signoff steps took $SECONDS s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
