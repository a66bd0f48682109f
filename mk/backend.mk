# Implementation flow: clock tree through GDS, views and sign-off
#
# make cts | route | final | eco | gds | handoff-views | routed-picture | signoff
#
# Each stage keeps a stamp with the hashes of its inputs, as the earlier
# stages do, and runs again only when one of them changes. This file is read
# before flow.mk, so its paths are its own and only recipes use flow.mk's
# variables.

BACKEND_BUILD := build/flow
BACKEND_RESULTS := $(BACKEND_BUILD)/results/asap7/xbar/base
BACKEND_LOGS := $(BACKEND_BUILD)/logs/asap7/xbar/base
BACKEND_REPORTS := $(BACKEND_BUILD)/reports/asap7/xbar/base
BACKEND_STAMPS := $(BACKEND_BUILD)/stamps
BACKEND_VIEWS := $(BACKEND_RESULTS)/views
BACKEND_SCRIPTS := flow/scripts
BACKEND_PLATFORM = $(FLOW_HOME)/platforms/asap7
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
BACKEND_COMMON := $(BACKEND_SCRIPTS)/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)
SIGNOFF_OUT := build/signoff-full

BACKEND_RUN = SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) $(OPENROAD_RUN)

# Record the hashes of a stage's inputs: $(call backend_stamp,STAGE,FILES,SETTINGS)
define backend_stamp
$(BACKEND_STAMPS)/$(1).sha: $(2) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

$(eval $(call backend_stamp,cts_tree,$(BACKEND_RESULTS)/4_place.odb $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/cts_tree.tcl))
$(eval $(call backend_stamp,cts,$(BACKEND_RESULTS)/5_cts_tree.odb $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/clock_branches.tcl $(BACKEND_SCRIPTS)/clock_adjust.tcl))
$(eval $(call backend_stamp,grt,$(BACKEND_RESULTS)/5_cts.odb $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/grt.tcl))
$(eval $(call backend_stamp,route,$(BACKEND_RESULTS)/5_grt.odb $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/drt.tcl))
$(eval $(call backend_stamp,final,$(BACKEND_RESULTS)/5_route.odb $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/finish.tcl))
$(eval $(call backend_stamp,eco,$(BACKEND_COMMON) $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/clock_balance.tcl))
$(eval $(call backend_stamp,gds,$(BACKEND_RESULTS)/6_final.def $(BACKEND_SCRIPTS)/gds.py))
$(eval $(call backend_stamp,views,$(BACKEND_RESULTS)/6_final.def $(BACKEND_RESULTS)/6_final.v $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/views.tcl))

# OpenROAD stages: $(call backend_stage,OUTPUT,STAMP,SCRIPT,LOG)
define backend_stage
$(BACKEND_RESULTS)/$(1): $(BACKEND_STAMPS)/$(2).sha
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	$$(BACKEND_RUN) -log $(BACKEND_LOGS)/$(4).log $(BACKEND_SCRIPTS)/$(3)
endef

$(eval $(call backend_stage,5_cts_tree.odb,cts_tree,cts_tree.tcl,5_cts_tree))
$(eval $(call backend_stage,5_cts.odb,cts,cts.tcl,5_cts))
$(eval $(call backend_stage,5_grt.odb,grt,grt.tcl,5_grt))
$(eval $(call backend_stage,5_route.odb,route,drt.tcl,5_route))
# Final stage
# Its views are kept as 6_finish.*, so that the ECO round always starts
# from them and gives the same database however often it runs.
FINAL_VIEWS := odb def v spef
$(BACKEND_RESULTS)/6_finish.odb: $(BACKEND_STAMPS)/final.sha
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	$(BACKEND_RUN) -log $(BACKEND_LOGS)/6_final.log $(BACKEND_SCRIPTS)/finish.tcl
	for view in $(FINAL_VIEWS); do cp $(BACKEND_RESULTS)/6_final.$$view $(BACKEND_RESULTS)/6_finish.$$view.new; done
	for view in $(FINAL_VIEWS); do mv $(BACKEND_RESULTS)/6_finish.$$view.new $(BACKEND_RESULTS)/6_finish.$$view; done

# ECO round on the final database
# It starts from the final stage's views and rewrites 6_final.* when it
# finds something to repair or balance.
$(BACKEND_STAMPS)/eco.done: $(BACKEND_STAMPS)/eco.sha $(BACKEND_STAMPS)/final.sha $(BACKEND_RESULTS)/6_finish.odb
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	rm -f $@
	for view in $(FINAL_VIEWS); do cp $(BACKEND_RESULTS)/6_finish.$$view $(BACKEND_RESULTS)/6_final.$$view; done
	$(BACKEND_RUN) -log $(BACKEND_LOGS)/6_eco.log $(BACKEND_SCRIPTS)/eco.tcl
	touch $@
$(addprefix $(BACKEND_RESULTS)/6_final.,$(FINAL_VIEWS)): $(BACKEND_STAMPS)/eco.done ;

# GDS from the final DEF and the kit's cell layouts
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/gds.sha
	@mkdir -p $(BACKEND_LOGS)
	klayout -zz -r $(BACKEND_SCRIPTS)/gds.py -rd platform=$(BACKEND_PLATFORM) \
	  -rd in_def=$(BACKEND_RESULTS)/6_final.def -rd out=$@ \
	  2>&1 | tee $(BACKEND_LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

# Routed picture from the final database after the ECO round
# ROUTED_RESULTS can point at another run's results folder, and ROUTED_RUN
# names the run in the caption. Both are in the stamp, so a change of run
# draws the picture again.
ROUTED_RESULTS ?= $(BACKEND_RESULTS)
ROUTED_RUN ?=
$(eval $(call backend_stamp,routed,$(ROUTED_RESULTS)/6_final.odb $(ROUTED_RESULTS)/6_final.def $(BACKEND_SCRIPTS)/routed_boxes.tcl $(BACKEND_SCRIPTS)/routed_image.py,$(abspath $(ROUTED_RESULTS)) $(ROUTED_RUN)))
$(BACKEND_REPORTS)/routed.png: $(BACKEND_STAMPS)/routed.sha
	@mkdir -p $(BACKEND_LOGS) $(@D)
	ROUTED_DB=$(ROUTED_RESULTS)/6_final.odb ROUTED_BOXES=$(@D)/routed.boxes \
	  openroad -no_init -exit -threads $(THREADS) -log $(BACKEND_LOGS)/7_routed_boxes.log $(BACKEND_SCRIPTS)/routed_boxes.tcl
	klayout -zz -r $(BACKEND_SCRIPTS)/routed_image.py -rd boxes=$(@D)/routed.boxes -rd out=$@ -rd width=640 -rd run='$(ROUTED_RUN)'

runs/routed.png: $(BACKEND_REPORTS)/routed.png
	cp $< $@

# Hand-off views
# Each corner's Liberty is written in a session of its own, from constraints
# without set_driving_cell, which would count the clock port's driver into
# every arc. The parasitics are extracted once, as sign-off extracts them, and
# each mode's constraints are written in a session of their own.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(BACKEND_VIEWS)/,xbar.lef xbar.v xbar_nodrive.sdc \
  $(VIEW_CORNERS:%=xbar_%.spef) $(VIEW_CORNERS:%=xbar_%.lib) $(VIEW_MODES:%=xbar_%.sdc))

$(BACKEND_VIEWS)/xbar_nodrive.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(BACKEND_VIEWS)/xbar.lef: $(BACKEND_STAMPS)/views.sha
	@mkdir -p $(BACKEND_LOGS)
	VIEW_STEP=abstract $(BACKEND_RUN) -log $(BACKEND_LOGS)/7_views_abstract.log $(BACKEND_SCRIPTS)/views.tcl
$(BACKEND_VIEWS)/xbar.v $(VIEW_CORNERS:%=$(BACKEND_VIEWS)/xbar_%.spef): $(BACKEND_VIEWS)/xbar.lef ;

$(VIEW_MODES:%=$(BACKEND_VIEWS)/xbar_%.sdc): $(BACKEND_VIEWS)/xbar_%.sdc: $(BACKEND_VIEWS)/xbar_SS.spef
	VIEW_STEP=constraints VIEW_CORNER=SS VIEW_SDC=$(abspath constraints/$*.sdc) VIEW_OUT=$(abspath $@) \
	  $(BACKEND_RUN) -log $(BACKEND_LOGS)/7_views_$*.log $(BACKEND_SCRIPTS)/views.tcl

$(VIEW_CORNERS:%=$(BACKEND_VIEWS)/xbar_%.lib): $(BACKEND_VIEWS)/xbar_%.lib: $(BACKEND_VIEWS)/xbar_%.spef $(BACKEND_VIEWS)/xbar_nodrive.sdc
	VIEW_STEP=liberty VIEW_CORNER=$* VIEW_SDC=$(abspath $(BACKEND_VIEWS)/xbar_nodrive.sdc) \
	  $(BACKEND_RUN) -log $(BACKEND_LOGS)/7_views_$*.log $(BACKEND_SCRIPTS)/views.tcl

# Read the views back and time the block's Liberty as a cell
# READBACK_VIEWS can point at another views folder.
READBACK_VIEWS ?= $(BACKEND_VIEWS)
.PHONY: handoff-readback
handoff-readback: $(VIEW_FILES)
	PLATFORM_DIR=$(BACKEND_PLATFORM) scripts/check_views.sh $(READBACK_VIEWS) $(BACKEND_BUILD)/readback

# Worst setup and hold paths of the sign-off run
# FINAL_PATHS_SIGNOFF can point at another run's sign-off folder, and
# FINAL_PATHS_RUN names the run in the header.
FINAL_PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
FINAL_PATHS_RUN ?= signoff
.PHONY: final-paths
final-paths:
	python3 scripts/final_paths.py --signoff $(FINAL_PATHS_SIGNOFF) --run $(FINAL_PATHS_RUN) --out runs/final-paths.txt

.PHONY: cts route final eco gds handoff-views routed-picture signoff
cts: $(BACKEND_RESULTS)/5_cts.odb
route: $(BACKEND_RESULTS)/5_route.odb
final: $(BACKEND_RESULTS)/6_finish.odb
eco: $(BACKEND_STAMPS)/eco.done
gds: $(BACKEND_RESULTS)/6_final.gds
handoff-views: $(BACKEND_RESULTS)/6_final.gds handoff-readback
routed-picture: runs/routed.png

# Every stage, then the sign-off run and the project's own checks
# A failing verdict is printed and returned once the own checks have run too.
# The bump feed points are taken again from the present power grid first,
# and the run writes its figures to runs/signoff.csv for the next run.
signoff: place gds handoff-views views power-sources
	@$(MAKE) --no-print-directory signoff-release THREADS=$(THREADS)

# Sign-off run and own checks on the present build
signoff-release:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/xbar.toml --record --out $(SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(SIGNOFF_OUT).log; \
	  status=$${PIPESTATUS[0]}; \
	  echo "signoff: verdict $$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_OUT).log | tail -1), exit $$status"; \
	  $(MAKE) --no-print-directory own-power-runs THREADS=$(THREADS) || status=1; \
	  if [ -f mk/own_checks.mk ]; then $(MAKE) --no-print-directory own-checks THREADS=$(THREADS) || status=1; \
	  else echo "signoff: FAIL, mk/own_checks.mk is missing, so the own checks cannot run"; status=1; fi; \
	  exit $$status

.PHONY: signoff-release

# Scan enable timing in shift at the slow and fast corners
# Each corner is timed in a session of its own, with sign-off's parasitics.
# SCAN_ENABLE_SIGNOFF can point at another run's sign-off folder.
SCAN_ENABLE_SIGNOFF ?= $(SIGNOFF_OUT)
.PHONY: scan-enable-report
scan-enable-report:
	@mkdir -p $(BACKEND_REPORTS)
	@for corner in SS FF; do \
	  OWN_ODB=$(BACKEND_RESULTS)/6_final.odb OWN_CORNER=$$corner OWN_SPEF=$(SCAN_ENABLE_SIGNOFF)/parasitics/$$corner.spef \
	    openroad -no_init -no_splash -exit -threads 1 -log $(BACKEND_REPORTS)/scan_enable_$$corner.txt \
	    scripts/scan_enable_timing.tcl > /dev/null || exit 1; \
	  grep -E '^(FAIL|scan_enable_timing:)' $(BACKEND_REPORTS)/scan_enable_$$corner.txt; \
	  ! grep -q '^FAIL' $(BACKEND_REPORTS)/scan_enable_$$corner.txt || exit 1; \
	done

# The scan enable report must fail under the func constraints, which hold scan_en by case analysis
.PHONY: scan-enable-report-selftest
scan-enable-report-selftest:
	@mkdir -p $(BACKEND_REPORTS)
	@OWN_ODB=$(BACKEND_RESULTS)/6_final.odb OWN_CORNER=FF OWN_SDC=constraints/func.sdc \
	  OWN_SPEF=$(SCAN_ENABLE_SIGNOFF)/parasitics/FF.spef \
	  openroad -no_init -no_splash -exit -threads 1 -log $(BACKEND_REPORTS)/scan_enable_selftest.txt \
	  scripts/scan_enable_timing.tcl > /dev/null 2>&1; \
	if grep -q '^FAIL  scan_enable_timing' $(BACKEND_REPORTS)/scan_enable_selftest.txt; then \
	  grep '^FAIL' $(BACKEND_REPORTS)/scan_enable_selftest.txt; echo "scan-enable-report-selftest: rejected as expected"; \
	else echo "scan-enable-report-selftest: FAIL, the report passed with scan_en held"; exit 1; fi

# Port register clock arrivals and register clock slew, a diagnostic
# Each corner is read in a session of its own, with sign-off's parasitics.
# PORT_CLOCK_SIGNOFF can point at another run's sign-off folder.
PORT_CLOCK_SIGNOFF ?= $(SIGNOFF_OUT)
.PHONY: port-clock-report
port-clock-report:
	@mkdir -p $(BACKEND_REPORTS)
	@for corner in SS TT FF; do \
	  OWN_ODB=$(BACKEND_RESULTS)/6_final.odb OWN_CORNER=$$corner OWN_SPEF=$(PORT_CLOCK_SIGNOFF)/parasitics/$$corner.spef \
	    openroad -no_init -no_splash -exit -threads 1 -log $(BACKEND_REPORTS)/port_clock_$$corner.txt \
	    scripts/port_clock_report.tcl > /dev/null || exit 1; \
	  grep -E '^port_clock_report: (clk|hclk) registers' $(BACKEND_REPORTS)/port_clock_$$corner.txt; \
	done
