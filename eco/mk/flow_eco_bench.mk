# Testbench checks of functional ECO 1

ECO_CONFIG := signoff/xbar_eco1.toml
ECO_BENCH_OUT := $(ECO_BUILD)/signoff-bench
ECO_BENCH_LOG := $(ECO_BUILD)/signoff-bench.log
ECO_BENCH_CI_OUT := $(ECO_BUILD)/signoff-ci
ECO_BENCH_CI_LOG := $(ECO_BUILD)/signoff-ci.log

.PHONY: eco1-bench eco1-bench-ci

# Run the patched bench on the patched RTL under signoff and print its verdict
eco1-bench: eco1-src
	@echo "eco1-bench: signoff design and bench checks of $(ECO_NAME), logs in $(ECO_BENCH_OUT)"
	@set -o pipefail; signoff run $(ECO_CONFIG) --only design,bench --out $(ECO_BENCH_OUT) -j $(THREADS) 2>&1 | tee $(ECO_BENCH_LOG); \
	status=$$?; \
	echo "eco1-bench: verdict: $$(grep -E '^SIGNOFF ' $(ECO_BENCH_LOG) | tail -n 1)"; \
	exit $$status

# Run the CI subset on the ECO and fail on any verdict but PASS or PARTIAL
eco1-bench-ci: eco1-src
	@echo "eco1-bench-ci: signoff design and bench checks of $(ECO_NAME), logs in $(ECO_BENCH_CI_OUT)"
	@set -o pipefail; signoff run $(ECO_CONFIG) --only design,bench --out $(ECO_BENCH_CI_OUT) -j $(THREADS) 2>&1 | tee $(ECO_BENCH_CI_LOG); \
	status=$$?; \
	verdict=$$(grep -E '^SIGNOFF ' $(ECO_BENCH_CI_LOG) | tail -n 1); \
	echo "eco1-bench-ci: verdict: $$verdict"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PASS|PARTIAL) '; then \
		echo "eco1-bench-ci: FAIL"; exit 1; \
	fi
