#!/bin/bash
# Hand-off views read-back
# Usage: check_views.sh VIEWS_DIR WORK_DIR
set -u
views=$1
work=$2
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
scripts=$(dirname "$0")
mkdir -p "$work"
rm -f "$work/pins_lef.txt"
passed=0
failed=0

# Check every view is there
for file in xbar.lef xbar.v xbar_func.sdc xbar_shift.sdc xbar_nodrive.sdc \
  xbar_SS.lib xbar_TT.lib xbar_FF.lib xbar_SS.spef xbar_TT.spef xbar_FF.spef; do
  if [ ! -s "$views/$file" ]; then
    echo "readback: FAIL, $views/$file is missing or empty"
    failed=$((failed + 1))
  fi
done

# Read the LEF abstract back
echo "readback: LEF $views/xbar.lef"
if TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef VIEW_LEF=$views/xbar.lef PIN_LIST=$work/pins_lef.txt \
  openroad -no_init -no_splash -exit -threads 1 "$scripts/read_lef_view.tcl" > "$work/lef.log" 2>&1; then
  grep '^readback:' "$work/lef.log"
  echo "readback: PASS  LEF abstract"
  passed=$((passed + 1))
else
  cat "$work/lef.log"
  echo "readback: FAIL  LEF abstract"
  failed=$((failed + 1))
fi

# Read each Liberty view back and time it as a cell
for corner in SS TT FF; do
  echo "readback: Liberty $views/xbar_$corner.lib"
  if [ ! -s "$work/pins_lef.txt" ]; then
    echo "readback: FAIL  Liberty $corner, no LEF pin list to compare with"
    failed=$((failed + 1))
    continue
  fi
  if VIEW_CORNER=$corner VIEW_LIB=$views/xbar_$corner.lib VIEW_SDC=$views/xbar_nodrive.sdc \
    PIN_LIST=$work/pins_lef.txt READBACK_WORK=$work \
    sta -no_init -no_splash -exit "$scripts/read_liberty_view.tcl" > "$work/liberty_$corner.log" 2>&1; then
    grep '^readback:' "$work/liberty_$corner.log"
    echo "readback: PASS  Liberty $corner"
    passed=$((passed + 1))
  else
    cat "$work/liberty_$corner.log"
    echo "readback: FAIL  Liberty $corner"
    failed=$((failed + 1))
  fi
done

echo "readback: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
