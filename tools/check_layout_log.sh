#!/bin/sh
# Fails on what the layout tool said while reading the constraints and in
# check_setup: a name that matches nothing, an exception that does nothing, a
# delay on the wrong kind of port, and any warning of check_setup (unconstrained
# endpoints, unclocked registers, loops, unattached generated clocks).
# usage: tools/check_layout_log.sh SDC_READ_LOG CHECK_SETUP_LOG

sdc_log=$1
setup_log=$2
status=0

if [ ! -e "$sdc_log" ] || [ ! -e "$setup_log" ]; then
  echo "check: missing $sdc_log or $setup_log"
  exit 1
fi

if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|is left out|matches nothing)' "$sdc_log"; then
  echo "check: the constraints name objects that are not in the design"
  status=1
fi

if grep -E '^Warning: ' "$setup_log"; then
  echo "check: check_setup found untimed or unclocked parts"
  status=1
fi

[ $status -eq 0 ] && echo "check: constraints match the design and time every endpoint"
exit $status
