SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := wqm
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
CLOCKS := clk reg_clk
RESETS := rst_n reg_rst_n
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out

# top parameters for a trial synthesis, such as NUM_CLASSES=16 (the build
# itself takes the RTL's defaults)
PARAMETERS ?=

# design files as design.json lists them, with the macros taken from their
# Liberty in synthesis rather than from the simulation models
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(DESIGN_FILES)
SYNTH_RTL := $(filter-out tb/%,$(RTL_FILES))
UNLISTED_RTL := $(filter-out $(DESIGN_FILES),$(wildcard rtl/*.sv))

FUNC_SDC := constraints/wqm_func.sdc
SIGNOFF_CONFIG := signoff/wqm.toml

BUILD := build
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# flow.mk runs the layout, and names the placed design that the early
# sign-off run and the equivalence check take (PLACE_DEF, PLACE_NETLIST)
include tools/tools.mk
include flow/flow.mk

# the quick-return revision: eco/eco.mk patches a copy of the RTL and of the
# testbench and synthesizes the RTL, and flow/eco.mk takes it onto the routed database
ECO_DIR ?= eco
-include $(ECO_DIR)/eco.mk
include flow/eco.mk
include flow/handoff.mk

# content stamps, so that a stage is redone when the hash of its inputs
# changes and not when a file is touched ($(1) lists the files, $(2) the
# settings)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

# synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(if $(UNLISTED_RTL),$(error design.json does not list $(UNLISTED_RTL)))
	$(call stamp,$(SYNTH_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/results.rpt

# equivalence of a netlist (the synthesised one unless named) with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := $(BUILD)/eqcheck/$(basename $(notdir $(EQ_NETLIST)))

.PHONY: eqcheck
eqcheck: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQ_NETLIST) $(SYNTH_RTL) $(EQ_SCRIPT) tools/eqcheck_job.yaml tools/tools.mk,$(PARAMETERS) $(SYNTH_VERSION) $(EQ_VERSION))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equal,$(EQ_NETLIST),$(EQ_DIR)/run)
	touch $@

# constraints and taps of the placed design
.PHONY: early
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) --early $(PLACE_DEF)

# SLVT share of the placed design
.PHONY: vt-share
vt-share: $(PLACE_DEF)
	python3 scripts/vt_share.py $(PLACE_DEF)

# design, lock, testbench, coverage and mutants on the RTL
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP).function

# testbench and models, whose recipes stand in tb/bench.mk and model/model.mk
-include tb/bench.mk
-include model/model.mk

ifeq ($(wildcard tb/bench.mk),)
.PHONY: bench
bench:
	@echo "bench: tb/bench.mk is missing"; exit 1
endif

ifeq ($(wildcard model/model.mk),)
.PHONY: model
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# continuous integration, in which every step runs and each failure is
# counted, and the steps that need the placed design wait for it
CI_DIR := $(BUILD)/ci
CI_STEPS := function classes40 model-test place eqcheck early floorplan-check vt-share

.PHONY: ci
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 3 $(addprefix ci-,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed, see $(CI_DIR)/$$step.log"; tail -15 $(CI_DIR)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

ci-eqcheck ci-early ci-floorplan-check ci-vt-share: ci-place

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci-eqcheck:
	@$(call ci_step,eqcheck,$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PLACE_NETLIST))

ci-function ci-model-test ci-place ci-early ci-floorplan-check ci-vt-share:
	@$(call ci_step,$(@:ci-%=%),$(MAKE) --no-print-directory $(@:ci-%=%))

ci-classes40:
	@$(call ci_step,classes40,$(MAKE) --no-print-directory bench-classes40)

# $(1) names the step and $(2) runs it, and the result file says pass or fail
define ci_step
	echo "ci: $(1) started"; start=$$(date +%s); \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo $$result > $(CI_DIR)/$(1).result; \
	echo "ci: $(1) $$result in $$(( $$(date +%s) - start )) s"
endef

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/eqcheck $(CI_DIR)
