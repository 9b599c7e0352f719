#!/bin/sh
# registers that only one side has are cut into inputs of both, and so is each
# point found, round after round, until the rest is proved equal: only then is
# the list complete
set -e

folder=$(realpath -m "$1")
base=$2
patched=$3
mkdir -p "$folder/in"
lib_list=$(for lib in $SLOW_LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
clock_list=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')

cat > "$folder/changes.yaml" <<JOB
input_paths:
  - ['in/base.v']
  - ['in/patched.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$lib_list]
clock: [$clock_list]
control_rule: off
constants: {scan_enable: 0}
registers: paired
search: points
max_reported_differences: 100000
threads: $NUM_CORES
budget_wall_s: 900
report_json: 'changes.json'
log_file: 'eqcheck_changes.log'
JOB

: > "$folder/points.txt"
round=1
while :; do
  python3 scripts/eco_netlist.py cut --base "$base" --patched "$patched" \
    --base-out "$folder/in/base.v" --patched-out "$folder/in/patched.v" \
    --registers "$folder/registers.txt" --points "$folder/points.txt" \
    --lef $SC_LEF $MACRO_LEF --lib $SLOW_LIB_FILES
  rm -f "$folder/changes.json"
  status=0
  (cd "$folder" && eqcheck --config changes.yaml > "changes_$round.out" 2>&1) || status=$?
  grep Verdict "$folder/changes_$round.out" || true
  if [ "$status" -eq 0 ]; then
    break
  fi
  if [ "$status" -gt 2 ] || [ "$round" -ge 20 ]; then
    echo "changes: round $round ended with $status"
    exit 1
  fi

  # the points of this round join the list, and the next round leaves them out
  python3 - "$folder/changes.json" "$folder/points.txt" <<'PY'
import json
import sys

with open(sys.argv[1]) as source:
    report = json.load(source)
found = []
for point in report.get("diagnosis", {}).get("failing", []):
    name = point["candidate"]
    if name.endswith(":data"):
        found.append("register %s" % name[:-len(":data")])
    elif "/" in name:
        found.append("pin %s %s" % tuple(name.rsplit("/", 1)))
    else:
        sys.exit("changes: cannot take point %s" % name)
with open(sys.argv[2]) as listing:
    known = set(line.strip() for line in listing)
new = [point for point in found if point not in known]
if not new:
    sys.exit("changes: the designs differ, but no new point is named")
with open(sys.argv[2], "a") as listing:
    for point in new:
        listing.write(point + "\n")
print("changes: %d points found" % len(new))
PY
  round=$((round + 1))
done
echo "changes: $(wc -l < "$folder/points.txt") points differ, the rest proved equal in $round rounds"
