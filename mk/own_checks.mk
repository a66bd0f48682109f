# Own checks of the targets that signoff does not measure
#
# make own-checks | own-checks-selftest | own-power-runs | own-clock-account | own-hold-census
#
# The checks read the flow's outputs as they are and never start a flow stage,
# so a missing database fails the check that needs it.

OWN_BUILD := build/own
OWN_CASES := tests/cases
OWN_SYNTH := $(FLOW_RESULTS)/1_synth.v
OWN_PLACED_ODB := $(FLOW_RESULTS)/4_place.odb
OWN_CTS_ODB := $(FLOW_RESULTS)/5_cts_trial.odb
OWN_FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
OWN_FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
OWN_CHAINS := $(FLOW_REPORTS)/scan_chains.txt
OWN_SIGNOFF_REPORT ?= build/signoff-full/report.json
OWN_CONFIG ?= signoff/xbar.toml
OWN_DESIGN ?= design.json
OWN_POWER := $(OWN_BUILD)/power
OWN_POWER_RUNS := workload idle partial
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# The layout checks take the final database once it exists, else the placed one.
OWN_LAYOUT_ODB = $(if $(wildcard $(OWN_FINAL_ODB)),$(OWN_FINAL_ODB),$(OWN_PLACED_ODB))
OWN_CLOCK_ODB = $(if $(wildcard $(OWN_FINAL_ODB)),$(OWN_FINAL_ODB),$(OWN_CTS_ODB))
OWN_CLOCK_SPEF = $(if $(wildcard $(OWN_FINAL_ODB)),$(wildcard $(OWN_FINAL_SPEF)))

# Write a database as a netlist: $(call own_netlist,ODB,NETLIST)
define own_netlist
	@test -f $(1) || { echo "own: FAIL, no database at $(1)"; exit 1; }
	@if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
	  mkdir -p $(dir $(2)); \
	  OWN_ODB=$(1) OWN_NETLIST=$(2) $(OWN_OPENROAD) scripts/write_netlist.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }; \
	  tail -n 1 $(2).log; \
	fi
endef

# Run a check that must fail: $(call own_must_fail,NAME,COMMAND,LINE)
# The self-test passes only when the check exits non-zero and prints LINE.
define own_must_fail
	@mkdir -p $(OWN_BUILD)/selftest
	@echo "$(1)-selftest: running $(1) on its bad input, which must fail"
	@if $(2) > $(OWN_BUILD)/selftest/$(1).log 2>&1; then \
	  cat $(OWN_BUILD)/selftest/$(1).log; echo "$(1)-selftest: FAIL, the check passed a bad input"; exit 1; fi
	@grep -E -- '$(3)' $(OWN_BUILD)/selftest/$(1).log || { \
	  cat $(OWN_BUILD)/selftest/$(1).log; echo "$(1)-selftest: FAIL, no line matching $(3)"; exit 1; }
	@echo "$(1)-selftest: PASS, the bad input was caught"
endef

# Scan shift through every chain of the final netlist, else the placed one
own-scan-shift:
	$(call own_netlist,$(OWN_LAYOUT_ODB),$(OWN_BUILD)/layout/xbar.v)
	python3 scripts/scan_shift.py --netlist $(OWN_BUILD)/layout/xbar.v --chains $(OWN_CHAINS) --work $(OWN_BUILD)/scan_shift

OWN_SCAN_CASE = python3 scripts/scan_shift.py --netlist $(OWN_CASES)/scan_inverter_in_chain.v \
  --chains $(OWN_CASES)/scan_inverter_in_chain.txt --work $(OWN_BUILD)/selftest/scan_shift
own-scan-shift-selftest:
	$(call own_must_fail,own-scan-shift,$(OWN_SCAN_CASE),^scan_shift: +5 .* FAIL$$)

# Four-state reset on the RTL, the synthesized netlist and the layout
own-reset-xcheck: own-reset-xcheck-rtl own-reset-xcheck-synth own-reset-xcheck-layout

own-reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --rtl $(OWN_DESIGN) --num-vc $(NUM_VC) --work $(OWN_BUILD)/reset_xcheck/rtl

own-reset-xcheck-synth:
	python3 scripts/reset_xcheck.py --netlist $(OWN_SYNTH) --num-vc $(NUM_VC) --work $(OWN_BUILD)/reset_xcheck/synth

own-reset-xcheck-layout:
	$(call own_netlist,$(OWN_LAYOUT_ODB),$(OWN_BUILD)/layout/xbar.v)
	python3 scripts/reset_xcheck.py --netlist $(OWN_BUILD)/layout/xbar.v --num-vc $(NUM_VC) --work $(OWN_BUILD)/reset_xcheck/layout

OWN_XCHECK_CASE = python3 scripts/reset_xcheck.py --netlist $(OWN_CASES)/xcheck_unreset_tx_valid.v \
  --work $(OWN_BUILD)/selftest/reset_xcheck
own-reset-xcheck-selftest:
	$(call own_must_fail,own-reset-xcheck,$(OWN_XCHECK_CASE),^reset_xcheck: FAIL.*p0_tx_valid)

# Gated flop share on the synthesized netlist and on the layout
own-gated-flops: own-gated-flops-synth own-gated-flops-layout

own-gated-flops-synth:
	python3 scripts/gated_flops.py --netlist $(OWN_SYNTH) --work $(OWN_BUILD)/gated_flops/synth

own-gated-flops-layout:
	$(call own_netlist,$(OWN_LAYOUT_ODB),$(OWN_BUILD)/layout/xbar.v)
	python3 scripts/gated_flops.py --netlist $(OWN_BUILD)/layout/xbar.v --work $(OWN_BUILD)/gated_flops/layout

OWN_GATED_CASE = python3 scripts/gated_flops.py --netlist $(OWN_CASES)/gated_flops_low_share.v \
  --work $(OWN_BUILD)/selftest/gated_flops
own-gated-flops-selftest:
	$(call own_must_fail,own-gated-flops,$(OWN_GATED_CASE),^gated_flops: FAIL.*below)

# SLVT share of the layout
own-slvt-share:
	OWN_ODB=$(OWN_LAYOUT_ODB) $(OWN_OPENROAD) scripts/slvt_share.tcl

own-slvt-share-selftest:
	$(call own_must_fail,own-slvt-share,OWN_DEF=$(OWN_CASES)/slvt_heavy.def $(OWN_OPENROAD) scripts/slvt_share.tcl,^FAIL  slvt_share: 50.00%)

# Clock insertion at the slow corner, trial tree until the final database exists
own-clock-insertion:
	OWN_ODB=$(OWN_CLOCK_ODB) OWN_SPEF=$(OWN_CLOCK_SPEF) OWN_SIGNOFF_REPORT=$(OWN_SIGNOFF_REPORT) \
	  $(OWN_OPENROAD) scripts/clock_insertion.tcl

OWN_CLOCK_CASE = OWN_VERILOG=$(OWN_CASES)/clock_$(1).v OWN_SDC=$(OWN_CASES)/clock_$(1).sdc OWN_SIGNOFF_REPORT= \
  $(OWN_OPENROAD) scripts/clock_insertion.tcl
own-clock-insertion-selftest:
	$(call own_must_fail,own-clock-insertion,$(call OWN_CLOCK_CASE,long_insertion),^FAIL  clock_insertion: max 698.8 ps)
	$(call own_must_fail,own-clock-insertion-missing-sink,$(call OWN_CLOCK_CASE,missing_sink),^FAIL  clock_insertion: no clock arrival at 1 of 4 sinks: u_macro/wclk$$)

# Utilization and aspect ratio of the layout
own-utilization:
	OWN_ODB=$(OWN_LAYOUT_ODB) $(OWN_OPENROAD) scripts/utilization.tcl

own-utilization-selftest:
	$(call own_must_fail,own-utilization,OWN_DEF=$(OWN_CASES)/utilization_tall_die.def $(OWN_OPENROAD) scripts/utilization.tcl,^FAIL  aspect ratio: 1.500)

# Power runs for the ratios
# The configuration must take the bench run from the variable power_test, so
# that each run can pick its own.
own-power-runs:
	@grep -Eq '^power_test *=' $(OWN_CONFIG) && grep -Eq '^workload *= *"test=\$$\{?power_test\}?"' $(OWN_CONFIG) || { \
	  echo "own-power-runs: FAIL, $(OWN_CONFIG) does not select the power run by [vars] power_test"; exit 1; }
	@set -o pipefail; for run in $(OWN_POWER_RUNS); do \
	  echo "own-power-runs: signoff power on test=$$run, output in $(OWN_POWER)/$$run"; \
	  signoff run $(OWN_CONFIG) --only power -D power_test=$$run --out $(OWN_POWER)/$$run -j $(THREADS) | tail -n 3 || exit 1; \
	done

# Idle and partial-load power against the workload
own-power-ratios:
	python3 scripts/power_ratios.py $(foreach run,$(OWN_POWER_RUNS),--$(run) $(OWN_POWER)/$(run))

OWN_POWER_CASE = python3 scripts/power_ratios.py $(foreach run,$(OWN_POWER_RUNS),--$(run) $(OWN_CASES)/power_idle_over/$(run))
own-power-ratios-selftest:
	$(call own_must_fail,own-power-ratios,$(OWN_POWER_CASE),^power_ratios: FAIL idle standard-cell power)

# Static IR drop from a full sign-off run
own-ir-drop:
	python3 scripts/ir_drop.py --report $(OWN_SIGNOFF_REPORT)

own-ir-drop-selftest:
	$(call own_must_fail,own-ir-drop,python3 scripts/ir_drop.py --report $(OWN_CASES)/ir_over_limit.json,^ir_drop: FAIL VDD)

# Hold buffers of the final netlist
# Release 1.0 placed 4,085 (3,205 at the clock tree, 409 at global route,
# 471 in the ECO round), and the aim is at most half of that.
OWN_HOLD_LIMIT := 2042
own-hold-buffers:
	$(call own_netlist,$(OWN_FINAL_ODB),$(OWN_BUILD)/layout/xbar.v)
	python3 scripts/hold_count.py --netlist $(OWN_BUILD)/layout/xbar.v --limit $(OWN_HOLD_LIMIT)

own-hold-buffers-selftest:
	$(call own_must_fail,own-hold-buffers,python3 scripts/hold_count.py --netlist $(OWN_CASES)/hold_over.v --limit 2,^hold_count: FAIL 3 hold buffers)

# Clock network power by part, and hold buffers by stage and cause
# These are reports. The account stops when its parts do not add up to
# sign-off's clock power of the same run.
OWN_ACCOUNT := $(OWN_BUILD)/clock_account
own-clock-account:
	@mkdir -p $(OWN_ACCOUNT)
	python3 scripts/clock_power_account.py --odb $(OWN_FINAL_ODB) \
	  --power $(foreach run,$(OWN_POWER_RUNS),$(run)=$(OWN_POWER)/$(run)) \
	  --out $(OWN_ACCOUNT)/clock_power.csv --report $(OWN_ACCOUNT)/clock_power.txt
own-hold-census:
	@mkdir -p $(OWN_ACCOUNT)
	python3 scripts/hold_buffers.py --results $(FLOW_RESULTS) --dumps $(OWN_ACCOUNT)/dumps \
	  --out $(OWN_ACCOUNT)/hold_buffers.txt --csv $(OWN_ACCOUNT)/hold_buffers.csv

# Checks that the current build can feed
OWN_READY := own-reset-xcheck-rtl
OWN_READY += $(if $(wildcard $(OWN_SYNTH)),own-reset-xcheck-synth own-gated-flops-synth)
OWN_READY += $(if $(wildcard $(OWN_PLACED_ODB)),own-scan-shift own-reset-xcheck-layout own-gated-flops-layout own-slvt-share own-utilization)
OWN_READY += $(if $(wildcard $(OWN_CLOCK_ODB)),own-clock-insertion)
OWN_READY += $(if $(wildcard $(OWN_FINAL_ODB)),own-hold-buffers)
OWN_READY += $(if $(wildcard $(addsuffix /report.json,$(addprefix $(OWN_POWER)/,$(OWN_POWER_RUNS)))),own-power-ratios)
OWN_READY += $(if $(wildcard $(OWN_SIGNOFF_REPORT)),own-ir-drop)
OWN_ALL := own-reset-xcheck-rtl own-reset-xcheck-synth own-gated-flops-synth own-scan-shift own-reset-xcheck-layout \
  own-gated-flops-layout own-slvt-share own-utilization own-clock-insertion own-hold-buffers own-power-ratios own-ir-drop

OWN_SKIPPED = $(or $(strip $(filter-out $(OWN_READY),$(OWN_ALL))),none)

own-checks:
	@echo "own-checks: not run, for want of their inputs: $(OWN_SKIPPED)"
	@failed=""; \
	for check in $(strip $(OWN_READY)); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed (not run: $(OWN_SKIPPED))"; exit 1; fi; \
	if [ "$(OWN_SKIPPED)" != "none" ]; then echo "own-checks: FAIL, not run for want of their inputs: $(OWN_SKIPPED)"; exit 1; fi; \
	echo "own-checks: PASS, every check ran and passed"

OWN_SELFTESTS := own-scan-shift-selftest own-reset-xcheck-selftest own-gated-flops-selftest own-slvt-share-selftest \
  own-clock-insertion-selftest own-hold-buffers-selftest own-utilization-selftest own-power-ratios-selftest own-ir-drop-selftest

own-checks-selftest: $(OWN_SELFTESTS)
	@echo "own-checks-selftest: PASS, every check failed on its bad input"

.PHONY: own-clock-account own-hold-census own-checks own-checks-selftest own-power-runs $(OWN_ALL) $(OWN_SELFTESTS) own-hold-buffers own-reset-xcheck own-gated-flops
