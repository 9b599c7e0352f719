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

# release 1.1: the eco on the 1.0 layout, the frozen start of release 1.2
step eco make eco-final eco-equiv

# release 1.2: the patched rtl through the whole flow, and the hand-off views of its layout and of 1.1's
step r12 make r12-final r12-equiv
step handoff make handoff eco-handoff
step views make check-views check-mux-constraints r12-lef
step views_case make check-views-case check-mux-constraints-case r12-lef-case

# the sign-off command on the 1.2 layout; releases 1.0 and 1.1 have signoff-run and signoff-run-eco
step signoff make signoff-run-r12

# the project's own checks on the 1.2 layout and netlist and on the patched RTL, and their bad cases
step floorplan make r12-floorplan
step floorplan_case make r12-floorplan-case
step clock_tree make r12-clock-tree
step clock_tree_case make r12-clock-tree-case
step clock_power make r12-clock-power
step clock_power_case make r12-clock-power-case clock-power-case
step scan_shift make r12-scan-shift
step scan_shift_swap_case make r12-scan-shift-swap-case
step four_state make r12-four-state
step four_state_case make r12-four-state-case
step rate_switch make eco-rate-switch
step rate_switch_netlist make r12-rate-switch-netlist
step rate_switch_starts make r12-rate-switch-starts
step rate_switch_start_cases make r12-rate-switch-start-cases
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
