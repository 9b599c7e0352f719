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

# release 1.0: the layout to GDS, which the eco of release 1.1 starts from
step flow make final

# release 1.1: the eco on the 1.0 layout, and the hand-off views of its layout
step eco make eco-final eco-equiv
step handoff make handoff
step views make check-views check-mux-constraints
step views_case make check-views-case check-mux-constraints-case

# the sign-off command on each layout, one at a time, since each takes most of the machine
step signoff make signoff-run
step signoff_eco make signoff-run-eco

# the project's own checks on the eco's layout, netlist and patched RTL, and their bad cases
step floorplan make check-floorplan eco-floorplan
step floorplan_case make check-floorplan-case
step clock_tree make eco-clock-tree
step clock_tree_case make check-clock-tree-case
step scan_shift make eco-scan-shift
step scan_shift_swap_case make eco-scan-shift-swap-case
step four_state make eco-four-state
step four_state_case make eco-four-state-case
step rate_switch make eco-rate-switch
step rate_switch_netlist make eco-rate-switch-netlist
step rate_switch_case make eco-rate-switch-case
step rate_switch_release make eco-rate-switch-release
step staging_still make eco-staging-still
step mutant_drained make eco-mutant-drained
step mutant_cases make eco-mutant-cases
step grant_bound make eco-grant-bound

echo "signoff steps took $SECONDS s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
