# Testbench and reference model checks

BENCH_OUT := build/signoff-bench
BENCH_LOG := build/tb/signoff-bench.log
BENCH_CI_OUT := build/signoff-ci
BENCH_CI_LOG := build/tb/signoff-ci.log

.PHONY: bench bench-ci bench-vc6 model-check model-check-selftest bench-cases bench-trace-case

# Run the bench under signoff and print its verdict
bench:
	@mkdir -p build/tb
	@echo "bench: signoff design and bench checks, logs in $(BENCH_OUT)"
	@set -o pipefail; signoff run signoff/xbar.toml --only design,bench --out $(BENCH_OUT) 2>&1 | tee $(BENCH_LOG); \
	status=$$?; \
	echo "bench: verdict: $$(grep -E '^SIGNOFF ' $(BENCH_LOG) | tail -n 1)"; \
	exit $$status

# Run the CI subset of signoff and fail on any verdict but PASS or PARTIAL
bench-ci:
	@mkdir -p build/tb
	@echo "bench-ci: signoff lock, design, bench, mutant and coverage checks, logs in $(BENCH_CI_OUT)"
	@set -o pipefail; signoff run signoff/xbar.toml --only lock,design,bench,mutants,coverage --out $(BENCH_CI_OUT) -j $(THREADS) 2>&1 | tee $(BENCH_CI_LOG); \
	status=$$?; \
	verdict=$$(grep -E '^SIGNOFF ' $(BENCH_CI_LOG) | tail -n 1); \
	echo "bench-ci: verdict: $$verdict"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PASS|PARTIAL) '; then \
		echo "bench-ci: FAIL"; exit 1; \
	fi

# Run the double-error and core reset tests at NUM_VC 6 on a copy of the sources
# BENCH_VC6_PATCH applies a patch to the copy, such as a fault of tests/faults.
BENCH_VC6_PATCH ?=
bench-vc6:
	@OUT=build/bench-vc6 TESTS="secded core_reset" BENCH_VC6_PATCH='$(BENCH_VC6_PATCH)' THREADS=$(THREADS) scripts/bench_vc6.sh

# Replay the newest workload log through the reference model at both VC counts of the bench
model-check: model-check-selftest
	@echo "model-check: model self-test"
	python3 model/xbar_model.py
	python3 model/xbar_model.py --num-vc 4
	@log=$$(grep -l 'TRACE CFG test=workload' $(BENCH_CI_OUT)/bench/*.log $(BENCH_OUT)/bench/*.log 2>/dev/null | xargs -r ls -t | head -n 1); \
	if [ -z "$$log" ]; then echo "model-check: no workload log under $(BENCH_CI_OUT) or $(BENCH_OUT), run make bench first"; exit 1; fi; \
	echo "model-check: checking $$log"; \
	python3 model/check_trace.py $$log

# Check that the trace check rejects the corrupted excerpt
model-check-selftest:
	@mkdir -p build/tb
	@echo "model-check: the corrupted trace must fail"
	@if python3 model/check_trace.py tests/cases/check_trace_corrupted.log > build/tb/corrupted-check.log 2>&1; then \
		echo "model-check: FAIL, the corrupted trace passed"; exit 1; \
	elif ! grep -q 'check_trace: FAIL, [0-9]* mismatches' build/tb/corrupted-check.log; then \
		tail -n 3 build/tb/corrupted-check.log; echo "model-check: FAIL, the trace check stopped before comparing"; exit 1; \
	else \
		tail -n 3 build/tb/corrupted-check.log; echo "model-check: corrupted trace rejected as expected"; \
	fi

# Regenerate the SEC-DED code vectors that the bench reads
bench-cases:
	python3 model/gen_cases.py

# Cut the corrupted trace excerpt from the sparse run of the last bench
bench-trace-case:
	python3 model/gen_cases.py --trace "$(BENCH_OUT)/bench/run.test=sparse.log"
