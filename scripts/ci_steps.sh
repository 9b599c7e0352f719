#!/bin/bash
# each step runs even when an earlier one failed; the last line counts them

cd "$(dirname "$0")/.."
mkdir -p build/ci

# threads of each step, 2 + 2 + 8 + 2 + 1 at most at any time, within the
# machine's 15 cores
function_jobs=2
layout_threads=2
early_jobs=8

passed=0
failed=0
failures=""
declare -A step_names
declare -A step_starts
declare -A step_commands

start() {
  local name=$1
  shift
  echo "== $name started: $*"
  timeout 5400 "$@" > "build/ci/$name.log" 2>&1 &
  step_names[$!]=$name
  step_starts[$name]=$SECONDS
  step_commands[$name]="$*"
}

# wait for the next step to end and print its result; its name is left in ended
finish() {
  local id status=0
  wait -n -p id || status=$?
  ended=${step_names[$id]}
  unset "step_names[$id]"
  local seconds=$((SECONDS - step_starts[$ended]))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $ended passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $ended"
    echo "== $ended FAILED in $seconds s (${step_commands[$ended]}); last lines of build/ci/$ended.log:"
    tail -n 25 "build/ci/$ended.log"
  fi
}

# the register file views and the patched copy first, since the steps below
# read them and would otherwise write them at the same time
start views make views eco-src r121-src
finish

# independent of the flow: the function checks of the committed RTL of 1.0 and
# of the patched RTL of release 1.3, and the new tests of 1.3 on the RTL of 1.2.1
start signoff_ci make signoff-ci CI_JOBS=$function_jobs
start signoff_ci_r13 make signoff-ci-r13 CI_JOBS=$function_jobs
start floorplan_case make check-floorplan-case
start bench_release make r13-bench-release R13_RELEASE_THREADS=1
# the slot allocator with one free slot at the pins, on both RTLs, with its mutant and planted faults (seconds)
start lone_free_slot make lone-free-slot lone-free-slot-case eco-lone-free-slot NUM_CORES=1
start place make r13-ci-place NUM_CORES=$layout_threads

# on the global placement of the newest release's design
ended=""
while [ "$ended" != place ]; do
  finish
done
start signoff_early make signoff-early-r13 CI_JOBS=$early_jobs

# the layout stages hash the thread count, so the equivalence takes the flow's
start equivalence make r13-ci-equiv NUM_CORES=$layout_threads
start floorplan make r13-ci-floorplan NUM_CORES=$layout_threads

while [ ${#step_names[@]} -gt 0 ]; do
  finish
done

echo "ci took $SECONDS s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
