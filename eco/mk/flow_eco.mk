# Functional ECO 1 on release 1.1
# This file is read after flow.mk and takes its variables.
#
# make eco1-src | eco1-synth
#
# The patches in eco/ are applied to a copy of the sources under build/eco1/src,
# so that rtl/, tb/ and model/ stay release 1.1's and make still rebuilds it.

ECO_NAME := eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(FLOW_VERILOG) tb/xbar_tb.sv tb/fakeregfile_128x64.sv $(wildcard model/*.py)
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SYNTH := $(ECO_FLOW)/results/asap7/xbar/base/1_synth.v

# Record the hashes of an ECO step's inputs: $(call eco_stamp,STEP,FILES,SETTINGS)
define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: inputs of $(1) changed"; fi
endef

# Copy the sources and apply the patches
# design.json is rewritten to name the patched copies. The bench data keeps
# its path, because the bench reads it relative to the project's root.
$(eval $(call eco_stamp,src,$(ECO_SOURCES) $(ECO_PATCHES)))
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)

ECO_VERILOG = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Synthesize the patched copy with the release's script and settings
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_FLOW) \
  SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
  NUM_VC=$(NUM_VC) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Only the RTL and its patch count, so that a bench change does not synthesize again.
$(eval $(call eco_stamp,synth,$(FLOW_VERILOG) eco/rtl.patch flow/config.mk $(FLOW_SCRIPTS)/synth.tcl $(FUNC_SDC),NUM_VC=$(NUM_VC) $(FLOW_DONT_USE)))
$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha | $(ECO_SRC)/design.json
	$(ECO_ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_VERILOG))" clean_synth
	$(ECO_ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_VERILOG))" $(CURDIR)/$(ECO_FLOW)/results/asap7/xbar/base/1_2_yosys.v
	cp $(ECO_FLOW)/results/asap7/xbar/base/1_2_yosys.v $@

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO_SRC)/design.json
eco1-synth: $(ECO_SYNTH)

# Sign-off run and own checks of the ECO
# The own checks read the ECO's netlist, database and sign-off report, and
# the release's placed database and scan chains, which the ECO keeps.
ECO_RESULTS := $(ECO_FLOW)/results/asap7/xbar/base
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff
ECO_OWN := OWN_BUILD=$(ECO_BUILD)/own OWN_CONFIG=signoff/xbar_$(ECO_NAME).toml OWN_DESIGN=$(ECO_SRC)/design.json \
  OWN_SYNTH=$(ECO_SYNTH) OWN_FINAL_ODB=$(ECO_RESULTS)/6_final.odb OWN_FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
  OWN_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json

signoff-$(ECO_NAME): $(ECO_NAME)
	@mkdir -p $(ECO_SIGNOFF_OUT)
	signoff run signoff/xbar_$(ECO_NAME).toml --record --out $(ECO_SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(ECO_SIGNOFF_OUT).log; \
	  status=$${PIPESTATUS[0]}; \
	  echo "signoff: $(ECO_NAME) verdict $$(grep -o 'SIGNOFF [A-Z]*' $(ECO_SIGNOFF_OUT).log | tail -1), exit $$status"; \
	  $(MAKE) --no-print-directory own-power-runs THREADS=$(THREADS) $(ECO_OWN) || status=1; \
	  $(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(ECO_OWN) || status=1; \
	  exit $$status

# Own checks of the ECO alone, on its present build and sign-off report
$(ECO_NAME)-own-checks:
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(ECO_OWN)

.PHONY: signoff-$(ECO_NAME) $(ECO_NAME)-own-checks

# Print the [frozen] except list from the patch
# The dead cells that the patch removes are start cells, so sign-off's
# frozen check must be told of each. The list in signoff/xbar_eco1.toml is
# this target's output.
$(ECO_NAME)-frozen-except:
	@python3 -c 'import json, sys; \
	  names = ["FILLER_*"] + sorted(cell["name"] for cell in json.load(open(sys.argv[1]))["removed"]); \
	  quoted = [chr(34) + name + chr(34) for name in names]; \
	  rows = [", ".join(quoted[i:i + 8]) for i in range(0, len(quoted), 8)]; \
	  print("except = [\n  " + ",\n  ".join(rows) + ",\n]")' \
	  $(ECO_FLOW)/results/asap7/xbar/base/6_eco_patch.json

.PHONY: $(ECO_NAME)-frozen-except
