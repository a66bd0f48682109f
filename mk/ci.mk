# CI
# The bench runs beside the flow, so it gets its own thread count. With the
# flow at THREADS (8 in CI) and the single-threaded checks, the lanes fit the
# 15 cores of the machine.
CI_BENCH_THREADS := 6

.PHONY: ci
ci:
	CI_BENCH_THREADS=$(CI_BENCH_THREADS) bash scripts/ci_steps.sh
