#!/usr/bin/env bash
# CI steps
set -uo pipefail

logs=build/ci
placed=build/flow/results/asap7/xbar/base/4_place.odb
bench_threads="${CI_BENCH_THREADS:-6}"
flow_threads="${THREADS:-8}"
order=(bench model-check own-checks-selftest flow place early floorplan floorplan-selftest)

rm -rf "${logs}"
mkdir -p "${logs}"

# Run one step into its own log and record its result
step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@" > "${logs}/${name}.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "${logs}/${name}.status"
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "${logs}/${name}.status"
    echo "=== ${name}: FAILED after $((SECONDS - start)) s, log in ${logs}/${name}.log"
    return 1
  fi
}

# Fail a step that cannot run
not_run() {
  local name="$1"
  local reason="$2"
  echo "not run: ${reason}" > "${logs}/${name}.log"
  echo "failed 0" > "${logs}/${name}.status"
  echo "=== ${name}: FAILED, not run: ${reason}"
}

# Bench, then the model cross-check that reads its workload log
bench_lane() {
  step bench make bench-ci THREADS="${bench_threads}"
  step model-check make model-check
}

# Flow through placement, then the checks on the placed database
# The checks run beside each other with the placed database marked old (-o),
# so that none of them evaluates the flow's stamps again: make rewrites those
# on every call, and two calls at once would race on the same files.
flow_lane() {
  step flow make ci-flow THREADS="${flow_threads}"
  if ! step place make place THREADS="${flow_threads}"; then
    for name in early floorplan floorplan-selftest; do
      not_run "${name}" "placement failed"
    done
    return
  fi
  step early make early THREADS="${flow_threads}" -o "${placed}" &
  step floorplan make check-floorplan THREADS=1 -o "${placed}"
  step floorplan-selftest make check-floorplan-selftest THREADS=1 -o "${placed}"
  wait
}

# Start the lanes
# The bench and the flow take their own thread counts, and the own self-tests
# run on one thread.
echo "ci: bench on ${bench_threads} threads, flow on ${flow_threads}, logs in ${logs}"
bench_lane &
step own-checks-selftest make own-checks-selftest &
flow_lane &
wait

# Count the results
echo
echo "ci: results"
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
  result=missing
  seconds=-
  if [ -f "${logs}/${name}.status" ]; then
    read -r result seconds < "${logs}/${name}.status"
  fi
  printf '  %-20s %-8s %6s s\n' "${name}" "${result}" "${seconds}"
  if [ "${result}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("${name}")
  fi
done

# Show the end of each failed step's log
for name in "${failures[@]}"; do
  echo
  echo "=== ${name}: last lines of ${logs}/${name}.log"
  tail -n 80 "${logs}/${name}.log" 2>/dev/null || echo "(no log)"
done

echo
echo "ci: finished in ${SECONDS} s"
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
