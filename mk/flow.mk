# Implementation flow

FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/xbar/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/xbar/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/xbar/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_SCRIPTS := flow/scripts
FLOW_HOME ?= /opt/orfs/flow
NUM_VC ?= 3

# Constraints
# Until the functional SDC exists, an interim one with the two clocks stands in.
FLOW_SDC := $(if $(wildcard constraints/func.sdc),constraints/func.sdc,$(FLOW_BUILD)/interim.sdc)

# The platform sets DONT_USE_CELLS itself, so it must come from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  NUM_VC=$(NUM_VC) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD_RUN = FLOW_RESULTS=$(CURDIR)/$(FLOW_RESULTS) \
  FLOW_REPORTS=$(CURDIR)/$(FLOW_REPORTS) \
  FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  THREADS=$(THREADS) \
  openroad -no_init -exit -threads $(THREADS)

# Record the hashes of a stage's inputs: $(call stamp,STAGE,FILES,SETTINGS)
# The stamp is rewritten only when a hash or a setting differs, so a stage
# runs again when the content of an input changes, not its date.
define stamp
$(FLOW_STAMPS)/$(1).sha: $(2) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

FLOW_VERILOG := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETUP := $(FLOW_SCRIPTS)/setup.tcl

$(eval $(call stamp,synth,flow/config.mk $(FLOW_SCRIPTS)/synth.tcl design.json $(FLOW_VERILOG),NUM_VC=$(NUM_VC) $(FLOW_DONT_USE)))
$(eval $(call stamp,floorplan,$(FLOW_RESULTS)/1_synth.v $(FLOW_SDC) $(FLOW_SETUP) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl))
$(eval $(call stamp,pdn,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SETUP) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/layout_boxes.tcl))
$(eval $(call stamp,scan,$(FLOW_RESULTS)/3_pdn.odb $(FLOW_SETUP) $(FLOW_SCRIPTS)/scan_swap.tcl))
$(eval $(call stamp,place_global,$(FLOW_RESULTS)/3_scan.odb $(FLOW_SDC) $(FLOW_SETUP) $(FLOW_SCRIPTS)/place_global.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl))
$(eval $(call stamp,place,$(FLOW_RESULTS)/4_place_global.odb $(FLOW_SDC) $(FLOW_SETUP) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/layout_boxes.tcl))
$(eval $(call stamp,cts_trial,$(FLOW_RESULTS)/4_place.odb $(FLOW_SDC) $(FLOW_SETUP) $(FLOW_SCRIPTS)/cts_trial.tcl))
$(eval $(call stamp,ir_early,$(FLOW_RESULTS)/3_pdn.odb $(FLOW_SETUP) $(FLOW_SCRIPTS)/ir_early.tcl $(FLOW_SCRIPTS)/bumps.tcl))
$(eval $(call stamp,ci_checks,$(FLOW_RESULTS)/4_place_global.odb $(FLOW_SDC) $(FLOW_SETUP) $(FLOW_SCRIPTS)/ci_checks.tcl))

# Interim constraints
$(FLOW_BUILD)/interim.sdc:
	@mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period 1066.66 [get_ports clk]' \
	  'create_clock -name hclk -period 3749.5 [get_ports hclk]' \
	  'set_clock_groups -asynchronous -group clk -group hclk' > $@

# Synthesis
$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	@grep -A3 'Chip area' $(FLOW_REPORTS)/synth_stat.txt | head -4
	@grep -m1 -i 'cells$$' $(FLOW_REPORTS)/synth_stat.txt || true

# Own stages: $(call stage,OUTPUT,STAMP,SCRIPT,LOG)
define stage
$(FLOW_RESULTS)/$(1): $(FLOW_STAMPS)/$(2).sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/$(4).log $(FLOW_SCRIPTS)/$(3)
endef

$(eval $(call stage,2_floorplan.odb,floorplan,floorplan.tcl,2_floorplan))
$(eval $(call stage,3_pdn.odb,pdn,pdn.tcl,3_pdn))
$(eval $(call stage,3_scan.odb,scan,scan_swap.tcl,3_scan))
$(eval $(call stage,4_place_global.odb,place_global,place_global.tcl,4_place_global))
$(eval $(call stage,4_place.odb,place,place.tcl,4_place))
$(eval $(call stage,5_cts_trial.odb,cts_trial,cts_trial.tcl,5_cts_trial))

# Early drop analysis and bump sources
$(FLOW_REPORTS)/ir_early.txt: $(FLOW_STAMPS)/ir_early.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/ir_early.log $(FLOW_SCRIPTS)/ir_early.tcl

# CI checks on the globally placed design
# OpenSTA only warns when a constraint finds nothing, so its log is searched.
# The pass mark is written only when every check passed.
$(FLOW_REPORTS)/ci_checks.pass: $(FLOW_STAMPS)/ci_checks.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $@
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/ci_checks.log $(FLOW_SCRIPTS)/ci_checks.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\].*not found' $(FLOW_LOGS)/ci_checks.log; then \
	  echo "ci: FAIL constraints name objects that do not exist"; exit 1; fi
	cp $(FLOW_REPORTS)/ci_checks.txt $@

# Bump feed points for sign-off, committed with their generator
flow/bumps_centred.toml flow/bumps_shifted.toml: $(FLOW_REPORTS)/ir_early.txt
	cp $(FLOW_REPORTS)/bumps/$(notdir $@) $@

# Layout pictures
$(FLOW_REPORTS)/%.png: $(FLOW_REPORTS)/%.boxes $(FLOW_SCRIPTS)/layout_image.py
	klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py -rd boxes=$< -rd out=$@ -rd width=640
runs/floorplan.png: $(FLOW_REPORTS)/floorplan.png
	cp $< $@
runs/placement.png: $(FLOW_REPORTS)/placement.png
	cp $< $@
$(FLOW_REPORTS)/floorplan.boxes: $(FLOW_RESULTS)/3_pdn.odb
$(FLOW_REPORTS)/placement.boxes: $(FLOW_RESULTS)/4_place.odb

.PHONY: bump-offsets
# Early drop with the bump array at other offsets than the two of sign-off
bump-offsets: $(FLOW_RESULTS)/3_pdn.odb
	FLOW_RESULTS=$(FLOW_RESULTS) THREADS=$(THREADS) scripts/bump_offsets.sh

.PHONY: synth floorplan pdn place-global place cts-trial ir-early ci-flow power-sources flow-pictures FLOW_FORCE
synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
place-global: $(FLOW_RESULTS)/4_place_global.odb
place: $(FLOW_RESULTS)/4_place.odb
cts-trial: $(FLOW_RESULTS)/5_cts_trial.odb
ir-early: $(FLOW_REPORTS)/ir_early.txt
ci-flow: $(FLOW_REPORTS)/ci_checks.pass
power-sources: flow/bumps_centred.toml flow/bumps_shifted.toml
flow-pictures: runs/floorplan.png runs/placement.png
FLOW_FORCE:
