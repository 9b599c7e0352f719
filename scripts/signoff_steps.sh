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

# release 1.2, the layout of the patched RTL of release 1.2.1, whose outline and pins the chip holds
step r12 make r12-reference r12-handoff

# release 1.3: the patched rtl through the whole flow, and the hand-off views of its layout
step r13 make r13-final r13-equiv
step handoff make handoff
step views make check-views check-mux-constraints r13-lef
step views_case make check-views-case check-mux-constraints-case r13-lef-case

# the sign-off command on the 1.3 layout
step signoff make signoff-run-r13

# the project's own checks on the 1.3 layout and netlist and on the patched RTL, and their bad cases
step floorplan make r13-floorplan
step floorplan_case make r13-floorplan-case
step clock_tree make r13-clock-tree
step clock_tree_case make r13-clock-tree-case
step clock_power make r13-clock-power
step clock_power_case make r13-clock-power-case clock-power-case
step scan_shift make r13-scan-shift
step scan_shift_swap_case make r13-scan-shift-swap-case
step four_state make r13-four-state
step four_state_case make r13-four-state-case
step bench_release make r13-bench-release
step rate_switch make eco-rate-switch
step rate_switch_netlist make r13-rate-switch-netlist
step rate_switch_starts make r13-rate-switch-starts
step rate_switch_start_cases make r13-rate-switch-start-cases
step rate_switch_case make eco-rate-switch-case
step rate_switch_release make eco-rate-switch-release
step staging_still make eco-staging-still
step mutant_drained make eco-mutant-drained
step mutant_cases make eco-mutant-cases
step grant_bound make eco-grant-bound
step lone_free_slot make eco-lone-free-slot

echo "signoff steps took $SECONDS s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
