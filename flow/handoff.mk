# hand-off views of both revisions, written from each routed database: GDS,
# LEF abstract, Liberty and SPEF of each corner, the scan-inserted netlist,
# the constraints of each mode and the pin orders
HANDOFF_DIR = $(FLOW_ROOT)/build/handoff
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES = func shift

# the notch's inner corner, where the L's outline turns, in um
NOTCH_X = 119.07

view_libs = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
  $(foreach vt,LVT SLVT,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

# the timing models are written from constraints without the outside
# driver, which would otherwise be counted into every arc of the model
$(HANDOFF_DIR)/views.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# $(1) is the revision's name and $(2) its results folder
define handoff_views
.PHONY: handoff-$(1)
handoff-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(subst :, ,$(corner))).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
	python3 $(FLOW_ROOT)/flow/lef_outline.py --lef $(HANDOFF_DIR)/$(1)/$(1).lef --def $(2)/6_final.def
	READBACK_TECH_LEF=$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef READBACK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	  READBACK_NOTCH_X=$(NOTCH_X) READBACK_NOTCH_Y=$(NOTCH_X) \
	  $(PNR_SCRIPT) $(FLOW_ROOT)/flow/lef_readback.tcl > $(HANDOFF_DIR)/$(1)/lef_readback.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/lef_readback.log; exit 1; }
	grep "^lef readback:" $(HANDOFF_DIR)/$(1)/lef_readback.log
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	python3 $(FLOW_ROOT)/flow/pin_order.py --def $(2)/6_final.def --notch-x $(NOTCH_X) --out $(HANDOFF_DIR)/$(1)
	@echo "handoff: $(1) written to $(HANDOFF_DIR)/$(1)"

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(subst :, ,$(corner))).lib: $(2)/6_final.odb $(HANDOFF_DIR)/views.sdc $(FLOW_ROOT)/flow/views.tcl
	mkdir -p $$(@D)
	VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(HANDOFF_DIR)/views.sdc VIEW_NAME=$(1) VIEW_OUT=$$(@D) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) VIEW_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  VIEW_LIBS="$(call view_libs,$(lastword $(subst :, ,$(corner))))" \
	  $(PNR_SCRIPT) $(FLOW_ROOT)/flow/views.tcl > $$(@D)/$(firstword $(subst :, ,$(corner))).log 2>&1 \
	  || { tail -20 $$(@D)/$(firstword $(subst :, ,$(corner))).log; exit 1; }
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: $(2)/6_final.odb $(FLOW_ROOT)/constraints/wqm_$(mode).sdc $(FLOW_ROOT)/flow/views.tcl
	mkdir -p $$(@D)
	VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(FLOW_ROOT)/constraints/wqm_$(mode).sdc VIEW_NAME=$(1) VIEW_OUT=$$(@D) \
	  VIEW_MODE=$(mode) VIEW_LIBS="$(call view_libs,SS)" \
	  $(PNR_SCRIPT) $(FLOW_ROOT)/flow/views.tcl > $$(@D)/$(mode).log 2>&1 || { tail -20 $$(@D)/$(mode).log; exit 1; }
)
endef

$(eval $(call handoff_views,wqm,$(FLOW_RESULTS)))
$(eval $(call handoff_views,wqm_eco,$(ECO_RESULTS)))

.PHONY: handoff
handoff: gds eco
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-wqm handoff-wqm_eco

HANDOFF_JOBS ?= 3

# the readback must refuse the abstract as written, before the notch is
# trimmed out of its obstructions
.PHONY: lef-readback-bad
lef-readback-bad:
	@mkdir -p $(FLOW_BUILD)
	@if READBACK_TECH_LEF=$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef READBACK_LEF=$(FLOW_ROOT)/tests/cases/lef_bad/wqm_untrimmed.lef \
	  READBACK_NOTCH_X=$(NOTCH_X) READBACK_NOTCH_Y=$(NOTCH_X) \
	  $(PNR_SCRIPT) $(FLOW_ROOT)/flow/lef_readback.tcl > $(FLOW_BUILD)/lef_readback_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/lef_readback_bad.log; echo "lef-readback-bad: the readback passed a blocked notch"; exit 1; fi
	@grep "^lef readback: FAIL" $(FLOW_BUILD)/lef_readback_bad.log
	@echo "lef-readback-bad: refused as expected"
