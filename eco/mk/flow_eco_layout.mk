# Functional ECO 1 on release 1.1's layout
#
# make eco1-patch | eco1-layout | eco1-gds | eco1-views | eco1 | eco1-patch-selftest

ECO_RESULTS := $(ECO_FLOW)/results/asap7/xbar/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/xbar/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/xbar/base
ECO_VIEWS := $(ECO_RESULTS)/views
ECO_START := $(BACKEND_RESULTS)/6_final.odb
ECO_PATCH := $(ECO_RESULTS)/6_eco_patch.json
ECO_COMMON := $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/eco_common.tcl

# OpenROAD with the ECO's own folders
# The release's run commands point FLOW_RESULTS at the release, which the
# ECO only reads (ECO_START), so its stages get a command of their own.
ECO_RUN = ECO_START=$(CURDIR)/$(ECO_START) ECO_PATCH=$(CURDIR)/$(ECO_PATCH) ECO_PREFIX=$(ECO_NAME) \
  SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) \
  FLOW_RESULTS=$(CURDIR)/$(ECO_RESULTS) \
  FLOW_REPORTS=$(CURDIR)/$(ECO_REPORTS) \
  FLOW_SDC=$(CURDIR)/$(FUNC_SDC) \
  PLATFORM_DIR=$(BACKEND_PLATFORM) \
  THREADS=$(THREADS) \
  openroad -no_init -exit -threads $(THREADS)

# Hash the release database
# It is read inside the recipes and never named as a prerequisite, because
# its rule reaches back into the release flow.
$(ECO_STAMPS)/start.sha: FLOW_FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: release database changed"; fi

$(eval $(call eco_stamp,patch,$(ECO_STAMPS)/start.sha $(ECO_SYNTH) scripts/eco_patch.py scripts/sim_cell_models.py scripts/verilog_netlist.py scripts/write_netlist.tcl,$(ECO_NAME)))
$(eval $(call eco_stamp,place,$(ECO_STAMPS)/start.sha $(ECO_PATCH) $(ECO_COMMON) $(BACKEND_SCRIPTS)/eco_place.tcl,$(ECO_NAME)))
$(eval $(call eco_stamp,route,$(ECO_RESULTS)/6_eco_grt.odb $(ECO_COMMON) $(BACKEND_SCRIPTS)/eco_route.tcl,$(ECO_NAME)))
$(eval $(call eco_stamp,gds,$(ECO_RESULTS)/6_final.def $(BACKEND_SCRIPTS)/gds.py))
$(eval $(call eco_stamp,views,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(BACKEND_COMMON) $(BACKEND_SCRIPTS)/views.tcl))

# Compute the patch from the release's netlist and the new synthesis
# The netlist is written from the database, so that it is exactly the layout's.
$(ECO_PATCH): $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	OWN_ODB=$(ECO_START) OWN_NETLIST=$(ECO_RESULTS)/6_eco_start.v \
	  openroad -no_init -exit -threads $(THREADS) -log $(ECO_LOGS)/6_eco_start.log scripts/write_netlist.tcl
	python3 scripts/eco_patch.py --start $(ECO_RESULTS)/6_eco_start.v --new $(ECO_SYNTH) \
	  --json $@ --report $(ECO_REPORTS)/6_eco_patch.txt --prefix $(ECO_NAME) \
	  2>&1 | tee $(ECO_LOGS)/6_eco_patch.log; exit $${PIPESTATUS[0]}

# Apply, place, repair and route
$(ECO_RESULTS)/6_eco_grt.odb: $(ECO_STAMPS)/place.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_RUN) -log $(ECO_LOGS)/6_eco_place.log $(BACKEND_SCRIPTS)/eco_place.tcl

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/route.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	$(ECO_RUN) -log $(ECO_LOGS)/6_eco_route.log $(BACKEND_SCRIPTS)/eco_route.tcl
	touch $@
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_STAMPS)/layout.done ;

# GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.sha
	@mkdir -p $(ECO_LOGS)
	klayout -zz -r $(BACKEND_SCRIPTS)/gds.py -rd platform=$(BACKEND_PLATFORM) \
	  -rd in_def=$(ECO_RESULTS)/6_final.def -rd out=$@ \
	  2>&1 | tee $(ECO_LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

# Hand-off views, as the release writes them
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,xbar.lef xbar.v xbar_nodrive.sdc \
  $(VIEW_CORNERS:%=xbar_%.spef) $(VIEW_CORNERS:%=xbar_%.lib) $(VIEW_MODES:%=xbar_%.sdc))

$(ECO_VIEWS)/xbar_nodrive.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(ECO_VIEWS)/xbar.lef: $(ECO_STAMPS)/views.sha
	@mkdir -p $(ECO_LOGS)
	VIEW_STEP=abstract $(ECO_RUN) -log $(ECO_LOGS)/7_views_abstract.log $(BACKEND_SCRIPTS)/views.tcl
$(ECO_VIEWS)/xbar.v $(VIEW_CORNERS:%=$(ECO_VIEWS)/xbar_%.spef): $(ECO_VIEWS)/xbar.lef ;

$(VIEW_MODES:%=$(ECO_VIEWS)/xbar_%.sdc): $(ECO_VIEWS)/xbar_%.sdc: $(ECO_VIEWS)/xbar_SS.spef
	VIEW_STEP=constraints VIEW_CORNER=SS VIEW_SDC=$(abspath constraints/$*.sdc) VIEW_OUT=$(abspath $@) \
	  $(ECO_RUN) -log $(ECO_LOGS)/7_views_$*.log $(BACKEND_SCRIPTS)/views.tcl

$(VIEW_CORNERS:%=$(ECO_VIEWS)/xbar_%.lib): $(ECO_VIEWS)/xbar_%.lib: $(ECO_VIEWS)/xbar_%.spef $(ECO_VIEWS)/xbar_nodrive.sdc
	VIEW_STEP=liberty VIEW_CORNER=$* VIEW_SDC=$(abspath $(ECO_VIEWS)/xbar_nodrive.sdc) \
	  $(ECO_RUN) -log $(ECO_LOGS)/7_views_$*.log $(BACKEND_SCRIPTS)/views.tcl

# The patch check must fail on a netlist pair whose output changed
.PHONY: eco1-patch-selftest
eco1-patch-selftest:
	@mkdir -p $(ECO_BUILD)/selftest
	@rm -f $(ECO_BUILD)/selftest/patch.json
	@echo "eco: self-test of the patch check on tests/cases/eco_patch_*.v"
	@if python3 scripts/eco_patch.py --start tests/cases/eco_patch_start.v --new tests/cases/eco_patch_new.v \
	  --json $(ECO_BUILD)/selftest/patch.json --report $(ECO_BUILD)/selftest/patch.txt \
	  > $(ECO_BUILD)/selftest/patch.log 2>&1; then \
	  echo "eco: self-test FAIL, the check passed a patch that leaves output y changed"; exit 1; fi
	@if ! grep -q 'FAIL, .* points of the patched netlist differ' $(ECO_BUILD)/selftest/patch.log \
	  || ! grep -q '^  output y differs$$' $(ECO_BUILD)/selftest/patch.log; then \
	  echo "eco: self-test FAIL, the check stopped for another reason:"; tail -5 $(ECO_BUILD)/selftest/patch.log; exit 1; fi
	@if [ -e $(ECO_BUILD)/selftest/patch.json ]; then echo "eco: self-test FAIL, a failed check wrote a patch"; exit 1; fi
	@echo "eco: self-test PASS, the check failed on output y as it must"

.PHONY: eco1-patch eco1-layout eco1-gds eco1-views eco1
eco1-patch: $(ECO_PATCH)
eco1-layout: $(ECO_STAMPS)/layout.done
eco1-gds: $(ECO_RESULTS)/6_final.gds
eco1-views: $(ECO_VIEW_FILES)
eco1: eco1-patch-selftest eco1-gds eco1-views
