# functional change on the routed database of the base revision: the patched
# RTL is synthesized, its changed cones are copied into a copy of the base
# database, and the new cells are placed, clocked, stitched and routed
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/wqm/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/wqm/eco
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_DESIGN = $(FLOW_ROOT)/build/eco/design.json

ECO_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT RVT,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach vt,LVT SLVT RVT,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_LEFS = $(FLOW_LEFS) $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# --tries 0 makes the compare copy every changed cone whole rather than give
# routed pins new signals (run eco-2); --patterns FILE starts it from the
# end points that an earlier run forced, saved in prove/patterns.json
ECO_PATCH_OPTIONS ?=

# Cut points of the patch: with ECO_CUT set, the compare gives the patched
# wires to the loads of the routed nets that carry the base wires at the cut,
# in place of the rectification. The base and the patched RTL are synthesized
# again with the cut's wires kept, to find those nets and to build the new
# logic. An empty ECO_CUT selects the rectification.
ECO_CUT ?= $(ECO_DIR)/quick_return.cut
ECO_CUT_DIR = $(BUILD)/eco/cut
ECO_CUT_BASE = $(ECO_CUT_DIR)/base/$(TOP).v
ECO_CUT_PATCHED = $(ECO_CUT_DIR)/patched/$(TOP).v
ECO_CUT_SOURCE_RTL := $(SYNTH_RTL)
ECO_CUT_BASE_RTL = $(patsubst rtl/%,$(ECO_CUT_DIR)/base/rtl/%,$(ECO_CUT_SOURCE_RTL))
ECO_CUT_PATCHED_RTL = $(patsubst $(ECO_RTL_DIR)/%,$(ECO_CUT_DIR)/patched/rtl/%,$(ECO_SYNTH_RTL))
ECO_CUT_NETLISTS = $(if $(ECO_CUT),$(ECO_CUT_BASE) $(ECO_CUT_PATCHED))
# An undecided query costs its whole time and only leaves a gate copied, so
# the cut gives each one 4 s.
ECO_CUT_OPTIONS = $(if $(ECO_CUT),--cut $(ECO_CUT) --cut-base $(ECO_CUT_BASE) --cut-patched $(ECO_CUT_PATCHED) --solver-ms 4000)

.PHONY: eco-cut
eco-cut: $(ECO_CUT_NETLISTS)

$(ECO_CUT_DIR)/base/inputs.sha256: FORCE
	$(call stamp,$(ECO_CUT_SOURCE_RTL) $(ECO_CUT) $(FLOW_ROOT)/flow/eco_keep.py $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_EFFORT) $(SYNTH_VERSION))

$(ECO_CUT_BASE): SYNTH_RTL := $(ECO_CUT_BASE_RTL)
$(ECO_CUT_BASE): $(ECO_CUT_DIR)/base/inputs.sha256
	python3 $(FLOW_ROOT)/flow/eco_keep.py --cut $(ECO_CUT) --revision base --rtl rtl --out $(ECO_CUT_DIR)/base/rtl
	$(call synthesize,$(ECO_CUT_DIR)/base)

$(ECO_CUT_DIR)/patched/inputs.sha256: $(ECO_STAMP) FORCE
	$(call stamp,$(ECO_SYNTH_RTL) $(ECO_CUT) $(FLOW_ROOT)/flow/eco_keep.py $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_EFFORT) $(SYNTH_VERSION))

$(ECO_CUT_PATCHED): SYNTH_RTL := $(ECO_CUT_PATCHED_RTL)
$(ECO_CUT_PATCHED): $(ECO_CUT_DIR)/patched/inputs.sha256
	python3 $(FLOW_ROOT)/flow/eco_keep.py --cut $(ECO_CUT) --revision patched --rtl $(ECO_RTL_DIR) --out $(ECO_CUT_DIR)/patched/rtl
	$(call synthesize,$(ECO_CUT_DIR)/patched)

# setup margin of the ECO's repair, in ps
export ECO_SETUP_MARGIN = 20

.PHONY: eco eco-design

# the patched design description: the base's, with the patched RTL
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(FLOW_ROOT)/flow/eco_design.py $(ECO_STAMP) $(ECO_TB_STAMP)
	python3 $(FLOW_ROOT)/flow/eco_design.py --design design.json --rtl $(ECO_RTL_DIR) --bench $(ECO_TB_DIR) --out $@

ECO_INPUTS = $(FLOW_STAMPS)/gds $(ECO_SYNTH_NETLIST) $(FLOW_ROOT)/flow/eco.mk $(FLOW_ROOT)/flow/eco_patch.py $(FLOW_ROOT)/flow/eco.tcl \
  $(FLOW_ROOT)/flow/eco_repair.tcl $(ECO_PROVE_INPUTS) $(ECO_CUT) $(ECO_CUT_NETLISTS)

eco: gds $(ECO_SYNTH_NETLIST) $(ECO_CUT_NETLISTS)
	@test -n "$(ECO_SYNTH_NETLIST)" || { echo "eco: $(ECO_DIR)/eco.mk, which patches and synthesizes the RTL, is missing"; exit 1; }
	@test -n "$(ECO_PROVE)" || { echo "eco: no proof of the edits is set up (ECO_PROVE)"; exit 1; }
	@$(call flow_hash,$(ECO_INPUTS)); \
	if $(call flow_fresh,$(ECO_GDS),$(FLOW_STAMPS)/eco); then \
	  echo "eco: inputs unchanged"; \
	else \
	  set -e; \
	  rm -rf $(ECO_RESULTS) $(ECO_REPORTS); \
	  mkdir -p $(ECO_RESULTS); \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb; \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc; \
	  python3 $(FLOW_ROOT)/flow/eco_patch.py --routed $(FINAL_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --inserted $(SCAN_OUTPUTS) $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) $(ECO_PATCH_OPTIONS) $(ECO_CUT_OPTIONS) \
	    --prove "$(ECO_PROVE)" --prove-dir $(ECO_RESULTS)/prove \
	    --tcl $(ECO_RESULTS)/eco_edits.tcl --report $(ECO_RESULTS)/eco_patch.rpt --names $(ECO_RESULTS)/eco_names.tsv; \
	  ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains_cts.tsv \
	    $(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	  $(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds; \
	  cat $(ECO_REPORTS)/eco_summary.rpt; \
	  $(call flow_stamp,$(FLOW_STAMPS)/eco); \
	fi

# equivalence of the ECO's netlist with the patched RTL; the target has no
# prerequisites, because its own settings of SYNTH_RTL and SYNTH_DIR would
# pass down to theirs and rebuild the base synthesis
ECO_EQ_DIR = $(FLOW_ROOT)/build/eqcheck/eco

.PHONY: eco-eqcheck
eco-eqcheck: SYNTH_RTL := $(ECO_SYNTH_RTL)
eco-eqcheck: SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-eqcheck: EQ_SCRIPT := $(ECO_EQ_SCRIPT)
eco-eqcheck:
	test -f $(ECO_NETLIST)
	rm -f $(ECO_EQ_DIR)/passed
	$(call prove_equal,$(ECO_NETLIST),$(ECO_EQ_DIR)/run)
	touch $(ECO_EQ_DIR)/passed

# the project's own checks on the ECO's database, as on the base's
ECO_SIGNOFF_CONFIG = signoff/wqm_eco.toml
ECO_SIGNOFF_SPEF = $(FLOW_ROOT)/build/signoff/wqm_eco/parasitics
ECO_CLOCK_SPEF = $(shell for corner in slow:SS fast:FF; do spef=$(ECO_SIGNOFF_SPEF)/$${corner#*:}.spef; \
  test $$spef -nt $(ECO_DEF) 2>/dev/null && echo --spef $${corner%:*}=$$spef; done)

.PHONY: eco-scan-shift eco-reset-check eco-clock-report eco-checks

eco-scan-shift:
	$(SCAN_SHIFT) --netlist $(ECO_NETLIST) --out $(FLOW_BUILD)/eco_scan_shift

eco-reset-check:
	$(RESET_CHECK) --netlist $(ECO_NETLIST) --clock clk --clock reg_clk --reset rst_n --reset reg_rst_n \
	  --out $(FLOW_BUILD)/eco_reset_check

eco-clock-report:
	$(CLOCK_REPORT) --def $(ECO_DEF) $(ECO_CLOCK_SPEF) --max-skew 50 --out $(FLOW_BUILD)/eco_clock_report

# the swept gates in the [frozen] table of the ECO's configuration, written
# from the stage's report (eco-frozen) and checked against it before sign-off;
# with the cut, the renamed registers' old names and their new names that the
# base did not hold join them
ECO_FROZEN = python3 $(FLOW_ROOT)/scripts/eco_frozen.py --removed $(ECO_REPORTS)/eco_removed.txt \
  $(if $(ECO_CUT),--renamed $(ECO_REPORTS)/eco_renamed.txt --edits $(ECO_RESULTS)/eco_edits.tcl) --config $(ECO_SIGNOFF_CONFIG)

.PHONY: eco-frozen eco-frozen-check
eco-frozen:
	$(ECO_FROZEN)

eco-frozen-check:
	$(ECO_FROZEN) --check

# the ECO's level of make signoff: the stage, its design description, the
# equivalence with the patched RTL, the sign-off run and the checks above;
# its flags may differ from the base's (a release run of one level beside a
# recording run of the other). The steps run one by one, since under make
# signoff's two jobs one make given all three would start them together
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: signoff-eco
signoff-eco:
	@status=0; \
	for step in eco eco-design eco-frozen-check; do \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	done; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) || status=1; \
	for check in eco-eqcheck eco-scan-shift eco-reset-check eco-clock-report; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff-eco: $$check failed"; status=1; }; \
	done; \
	exit $$status

# setup and hold at the end points that the patch changed, on the base and
# on the ECO's layout, each with the flow's own extraction at SS
ECO_PATH_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach vt,LVT SLVT,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: eco-paths
eco-paths:
	for revision in base eco; do \
	  PATHS_LIBS="$(ECO_PATH_LIBS)" PATHS_DB=$(FLOW_BUILD)/results/asap7/wqm/$$revision/6_final.odb PATHS_SDC=$(FUNC_SDC) \
	    PATHS_SPEF=$(FLOW_BUILD)/results/asap7/wqm/$$revision/6_final.spef PATHS_PATCH_REPORT=$(ECO_RESULTS)/eco_patch.rpt \
	    $(PNR_SCRIPT) $(FLOW_ROOT)/flow/eco_paths.tcl > $(ECO_REPORTS)/eco_paths_$$revision.rpt 2>&1 || exit 1; \
	  grep -A8 "^eco paths" $(ECO_REPORTS)/eco_paths_$$revision.rpt; \
	done
