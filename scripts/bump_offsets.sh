#!/usr/bin/env bash
# Early drop against bump array offset
set -euo pipefail
cd "$(dirname "$0")/.."

results="${FLOW_RESULTS:-build/flow/results/asap7/xbar/base}"
out="${OUT:-build/bump_offsets}"
threads="${THREADS:-2}"
offsets="${OFFSETS:-0:0 5:5 10:10 15:15 20:20 25:25 0:25 25:0 0:15 15:0 10:25 25:10 15:25 25:15 0:10 10:0 0:5 5:0}"

if [ ! -f "$results/3_pdn.odb" ]; then
  echo "bump-offsets: FAIL, $results/3_pdn.odb is missing"
  exit 1
fi

# Copy the early analysis with the offset list replaced
# The flow's own copy writes only the centred and shifted arrays.
rm -rf "$out"
mkdir -p "$out/reports"
cp flow/scripts/ir_early.tcl flow/scripts/bumps.tcl flow/scripts/setup.tcl "$out/"
list=""
for pair in $offsets; do
  x="${pair%%:*}"
  y="${pair##*:}"
  list="$list o${x}_${y} {$x.0 $y.0}"
done
pattern='set offsets [dict create centred {0.0 0.0} shifted {25.0 25.0}]'
if ! grep -qF "$pattern" "$out/bumps.tcl"; then
  echo "bump-offsets: FAIL, the offset list in flow/scripts/bumps.tcl has changed"
  exit 1
fi
python3 - "$out/bumps.tcl" "$pattern" "set offsets [dict create$list]" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new))
PY

# Run it on the power grid stage
echo "bump-offsets: $(echo $offsets | wc -w) offsets on $results/3_pdn.odb"
FLOW_RESULTS="$(pwd)/$results" FLOW_REPORTS="$(pwd)/$out/reports" \
  FLOW_SDC="$(pwd)/constraints/func.sdc" PLATFORM_DIR="$FLOW_HOME/platforms/asap7" THREADS="$threads" \
  openroad -no_init -exit -threads "$threads" -log "$out/bump_offsets.log" "$out/ir_early.tcl" > /dev/null
if [ ! -s "$out/reports/ir_early.txt" ]; then
  echo "bump-offsets: FAIL, no drop table was written"
  exit 1
fi
cat "$out/reports/ir_early.txt"
