#!/bin/bash
# each step runs even when an earlier one failed; the last line counts them

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if timeout 5400 "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

step signoff_ci make signoff-ci
step place make ci-place
step equivalence make ci-equiv
step signoff_early make signoff-early
step floorplan make check-floorplan
step floorplan_case make check-floorplan-case

echo "ci took $SECONDS s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
