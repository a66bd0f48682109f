#!/usr/bin/env bash
# Bench runs at NUM_VC 6
set -euo pipefail
cd "$(dirname "$0")/.."

work="${OUT:-build/bench-vc6}"
tests=(${TESTS:-secded core_reset})
patch_file="${BENCH_VC6_PATCH:-}"
threads="${THREADS:-6}"
tree="$work/tree"
out="$(pwd)/$work/signoff"
log="$work/signoff.log"

fail() {
  echo "bench-vc6: FAIL, $1"
  exit 1
}

# Copy the sources that sign-off's design and bench checks read
echo "bench-vc6: copying the sources to $tree"
rm -rf "$tree" "$out" "$log"
mkdir -p "$tree"
git ls-files -z -- design.json signoff rtl tb tests model doc constraints flow | tar --null -T - -cf - | tar -xf - -C "$tree"

# Set NUM_VC to 6 in the bench and in the top's default
echo "bench-vc6: setting NUM_VC to 6 in tb/xbar_tb.sv and rtl/xbar.sv of the copy"
sed -i 's/^  localparam int NUM_VC = 3;$/  localparam int NUM_VC = 6;/' "$tree/tb/xbar_tb.sv"
sed -i 's/^  parameter int NUM_VC = 3$/  parameter int NUM_VC = 6/' "$tree/rtl/xbar.sv"
grep -qx '  localparam int NUM_VC = 6;' "$tree/tb/xbar_tb.sv" || fail "no line 'localparam int NUM_VC = 3;' in tb/xbar_tb.sv"
grep -qx '  parameter int NUM_VC = 6' "$tree/rtl/xbar.sv" || fail "no line 'parameter int NUM_VC = 3' in rtl/xbar.sv"

# Keep only the chosen runs of the bench
echo "bench-vc6: keeping the bench runs ${tests[*]}"
python3 - "$tree/design.json" "${tests[@]}" <<'PY' || fail "design.json does not list every chosen run"
import json
import sys

path, tests = sys.argv[1], sys.argv[2:]
design = json.load(open(path))
chosen = [f"+test={test}" for test in tests]
missing = [run for run in chosen if run not in design["bench"]["plusargs"]]
if missing or not chosen:
    print(f"bench-vc6: not among the bench's runs: {' '.join(missing) or 'none chosen'}")
    sys.exit(1)
design["bench"]["plusargs"] = chosen
json.dump(design, open(path, "w"), indent=2)
PY

# Apply the optional patch to the copy
if [ -n "$patch_file" ]; then
  echo "bench-vc6: applying $patch_file to the copy"
  patch -p1 --batch --forward -d "$tree" < "$patch_file" || fail "$patch_file does not apply"
fi

# Run sign-off's design and bench checks in the copy
echo "bench-vc6: signoff design and bench checks on the copy, logs in $out"
status=0
(cd "$tree" && signoff run signoff/xbar.toml --only design,bench --out "$out" -j "$threads") 2>&1 | tee "$log" || status=$?
verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1 || true)
echo "bench-vc6: verdict: ${verdict:-none}, exit $status"

# Read each check and run from the report
python3 - "$out/report.json" "${tests[@]}" <<'PY' || status=1
import json
import sys

path, tests = sys.argv[1], sys.argv[2:]
try:
    checks = json.load(open(path))["checks"]
    items = {item["name"]: item for item in checks["bench"]["items"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"bench-vc6: no readable bench check in {path}: {error!r}")
    sys.exit(1)
failed = 0
for check in ("design", "bench"):
    status = checks.get(check, {}).get("status", "missing")
    print(f"bench-vc6: check {check}: {status}")
    failed += status != "pass"
for test in tests:
    item = items.get(f"run/test={test}", {})
    print(f"bench-vc6: run test={test}: {item.get('status', 'missing')}, {item.get('text', 'no item')}")
    failed += item.get("status") != "pass"
sys.exit(1 if failed else 0)
PY

# Check each run's log for the VC count and the bench's own verdict
for test in "${tests[@]}"; do
  run_log="$out/bench/run.test=$test.log"
  if [ ! -f "$run_log" ]; then
    echo "bench-vc6: no log at $run_log"
    status=1
  elif ! grep -qE "^TRACE CFG test=$test .*num_vc=6( |$)" "$run_log"; then
    echo "bench-vc6: $run_log does not show num_vc=6"
    status=1
  elif ! grep -qx 'BENCH PASS' "$run_log" || grep -q 'BENCH FAIL' "$run_log"; then
    echo "bench-vc6: $run_log has no BENCH PASS, or has a BENCH FAIL"
    status=1
  fi
done

# Pass only on a partial verdict with every chosen run passing
[[ "$verdict" == "SIGNOFF PARTIAL "* ]] || status=1
if [ "$status" -ne 0 ]; then
  fail "${tests[*]} at NUM_VC 6${patch_file:+ with $patch_file}, $SECONDS s"
fi
echo "bench-vc6: PASS, ${tests[*]} at NUM_VC 6, $SECONDS s"
