FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= $(TOOL_THREADS)
SYNTH_NETLIST ?= build/synth/wqm.v
FLOW_NETLIST ?= $(abspath $(SYNTH_NETLIST))
FLOW_SDC ?= $(FLOW_ROOT)/constraints/wqm_func.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/wqm/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
PLACE_DEF = $(FLOW_RESULTS)/3_place.def
PLACE_NETLIST = $(FLOW_RESULTS)/3_place.v
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the platform overwrites DONT_USE_CELLS, so it goes on the command line:
# repair must not bring in a flop that has no scan twin, a scan flop or a
# clock gate
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_BUILD=$(FLOW_BUILD) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
  $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
  $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef

# a stage runs again only when the hash of its inputs differs from the
# one stored when it last finished; a stage's hash covers the stage before
flow_hash = hash=$$({ cat $(1); echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -d' ' -f1)
flow_fresh = test -f $(1) && test "$$hash" = "$$(cat $(2) 2>/dev/null)"
flow_stamp = mkdir -p $(FLOW_STAMPS) && echo $$hash > $(1)

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(FLOW_ROOT)/tools/tools.mk) \
  $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/flow.mk $(FLOW_ROOT)/flow/floorplan.py \
  $(wildcard $(FLOW_ROOT)/flow/pins/*.order) $(FLOW_ROOT)/flow/scan_swap.tcl \
  $(FLOW_ROOT)/flow/pdn.tcl $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/place_report.tcl \
  $(FLOW_ROOT)/flow/place_guide.tcl $(FLOW_ROOT)/flow/place_repair.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_ROOT)/flow/cts_prepare.tcl $(FLOW_ROOT)/flow/cts.tcl \
  $(FLOW_ROOT)/flow/scan_restitch.tcl
GROUTE_INPUTS = $(FLOW_STAMPS)/cts $(FLOW_ROOT)/flow/groute_report.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/cts
GDS_INPUTS = $(FLOW_STAMPS)/route $(FLOW_ROOT)/flow/final_report.tcl $(FLOW_ROOT)/flow/final_timing.tcl

.PHONY: floorplan place cts global-route route gds picture

floorplan: $(if $(filter $(abspath $(SYNTH_NETLIST)),$(FLOW_NETLIST)),$(SYNTH_NETLIST),$(FLOW_NETLIST))
	@$(call flow_hash,$(FLOORPLAN_INPUTS)); \
	if $(call flow_fresh,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_STAMPS)/floorplan); then \
	  echo "floorplan: inputs unchanged"; \
	else \
	  set -e; \
	  python3 $(FLOW_ROOT)/flow/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	    --pins $(FLOW_ROOT)/flow/pins --out $(FLOW_BUILD)/floorplan; \
	  mkdir -p $(FLOW_RESULTS); \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  $(FLOW_MAKE) do-1_synth do-floorplan; \
	  $(call flow_stamp,$(FLOW_STAMPS)/floorplan); \
	fi

place: floorplan
	@$(call flow_hash,$(PLACE_INPUTS)); \
	if $(call flow_fresh,$(PLACE_DEF),$(FLOW_STAMPS)/place); then \
	  echo "place: inputs unchanged"; \
	else \
	  set -e; \
	  rm -f $(PLACE_DEF) $(PLACE_NETLIST); \
	  $(FLOW_MAKE) do-place; \
	  $(FLOW_MAKE) 3_place.odb.def 3_place.odb.v; \
	  mv $(FLOW_RESULTS)/3_place.odb.def $(PLACE_DEF); \
	  mv $(FLOW_RESULTS)/3_place.odb.v $(PLACE_NETLIST); \
	  $(call flow_stamp,$(FLOW_STAMPS)/place); \
	fi

cts: place
	@$(call flow_hash,$(CTS_INPUTS)); \
	if $(call flow_fresh,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_STAMPS)/cts); then \
	  echo "cts: inputs unchanged"; \
	else \
	  set -e; \
	  $(FLOW_MAKE) do-cts; \
	  $(call flow_stamp,$(FLOW_STAMPS)/cts); \
	fi

# global route alone, with its repair and a report of setup and hold at
# both corners, for judging a layout before the detailed route
global-route: cts
	@$(call flow_hash,$(GROUTE_INPUTS)); \
	if $(call flow_fresh,$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_STAMPS)/global-route); then \
	  echo "global-route: inputs unchanged"; \
	else \
	  set -e; \
	  rm -f $(FLOW_RESULTS)/5_1_grt.odb; \
	  $(FLOW_MAKE) do-5_1_grt; \
	  $(call flow_stamp,$(FLOW_STAMPS)/global-route); \
	fi
	@cat $(FLOW_BUILD)/reports/asap7/wqm/base/5_1_grt_summary.rpt

route: cts
	@$(call flow_hash,$(ROUTE_INPUTS)); \
	if $(call flow_fresh,$(FLOW_RESULTS)/5_route.odb,$(FLOW_STAMPS)/route); then \
	  echo "route: inputs unchanged"; \
	else \
	  set -e; \
	  $(FLOW_MAKE) do-route; \
	  $(call flow_stamp,$(FLOW_STAMPS)/route); \
	fi

gds: route
	@$(call flow_hash,$(GDS_INPUTS)); \
	if $(call flow_fresh,$(FINAL_GDS),$(FLOW_STAMPS)/gds); then \
	  echo "gds: inputs unchanged"; \
	else \
	  set -e; \
	  $(FLOW_MAKE) do-finish do-gds; \
	  $(call flow_stamp,$(FLOW_STAMPS)/gds); \
	fi

# worst slack of each path family of the placed design, and its worst path
FAMILY_REPORT = $(FLOW_BUILD)/reports/asap7/wqm/base/3_place_families.rpt

.PHONY: place-families
place-families: place
	rm -f $(FAMILY_REPORT)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_families.tcl RUN_LOG_NAME_STEM=3_place_families > /dev/null
	@test "$$(wc -l < $(FAMILY_REPORT) 2>/dev/null)" = 9 || { echo "place-families: the report does not cover the nine families"; exit 1; }
	@cat $(FAMILY_REPORT)
	@! grep -q "no path" $(FAMILY_REPORT) || { echo "place-families: a family has no path"; exit 1; }

# floorplan and scan targets on the placed design
FLOORPLAN_CHECK = python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(addprefix --lef ,$(FLOW_LEFS)) --pdn $(FLOW_ROOT)/flow/pdn.tcl
FLOORPLAN_BAD = $(FLOW_ROOT)/tests/cases/floorplan_bad

.PHONY: floorplan-check floorplan-check-bad

floorplan-check:
	$(FLOORPLAN_CHECK) --def $(PLACE_DEF) --netlist $(FLOW_NETLIST) --pins $(FLOW_ROOT)/flow/pins \
	  --settings $(FLOW_ROOT)/flow/config.mk --settings $(FLOW_BUILD)/floorplan/floorplan.mk

# the check must refuse a hand-made placement with a turned macro, a
# packet-input pin on the west edge, a chain ending on a synchronizer,
# signals up to M9, and an outline and netlist that start over the ceiling
floorplan-check-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/wqm_placed.def --netlist $(FLOORPLAN_BAD)/wqm.v \
	  --pins $(FLOORPLAN_BAD)/pins --settings $(FLOORPLAN_BAD)/settings.mk > $(FLOW_BUILD)/floorplan_bad.log; then \
	  cat $(FLOW_BUILD)/floorplan_bad.log; echo "floorplan-check-bad: the check passed a bad placement"; exit 1; fi
	@grep -vE "^[0-9]+ passed, [0-9]+ failed$$" $(FLOW_BUILD)/floorplan_bad.log
	@grep -q "is S, only N (R0) and FN (MY)" $(FLOW_BUILD)/floorplan_bad.log
	@grep -q "pi_valid .* is off the notch edge" $(FLOW_BUILD)/floorplan_bad.log
	@grep -q "ends on the synchronizer first stage" $(FLOW_BUILD)/floorplan_bad.log
	@grep -q "MAX_ROUTING_LAYER is M9" $(FLOW_BUILD)/floorplan_bad.log
	@grep -q "starting utilization .* is over the ceiling" $(FLOW_BUILD)/floorplan_bad.log
	@echo "floorplan-check-bad: refused as expected"

# picture of the placed design, drawn by OpenROAD from the DEF
picture: $(FLOW_BUILD)/wqm_place.png

$(FLOW_BUILD)/wqm_place.png: $(PLACE_DEF) $(FLOW_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SRAM_MACROS='fakeram_256x128 fakeram_256x64 fakeram7_256x32' \
	  PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# picture of the routed design, with the signal layers of the router
route-picture: $(FLOW_BUILD)/wqm_route.png

$(FLOW_BUILD)/wqm_route.png: $(FINAL_DEF) $(FLOW_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SRAM_MACROS='fakeram_256x128 fakeram_256x64 fakeram7_256x32' \
	  PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=400 PICTURE_LAYERS='M4 M5 M6 M7' \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/route_picture.log 2>&1

# floorplan picture of the README, drawn from the final DEF with the routing
# left out; it is committed, so it is written into doc/images
PYTHON_EXE ?= python3
FLOORPLAN_PICTURE = $(FLOW_ROOT)/doc/images/wqm_floorplan.png

.PHONY: floorplan-picture
floorplan-picture: $(FINAL_DEF) $(FLOW_ROOT)/flow/floorplan_picture.py
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/floorplan_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --pins $(FLOW_ROOT)/flow/pins --png $(FLOORPLAN_PICTURE)

-include $(FLOW_ROOT)/tools/checks.mk

# checks of the final netlist and layout that sign-off does not make: a
# flush through every scan chain, control outputs known after reset in four
# states, and skew and insertion delay of each clock at both corners
CHECK_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*))
CHECK_MODELS = $(FLOW_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v $(FLOW_ROOT)/tb/models/fakeram_256x128.v \
  $(FLOW_ROOT)/tb/models/fakeram_256x64.v $(FLOW_ROOT)/tb/models/fakeram7_256x32.v
SCAN_SHIFT = python3 $(FLOW_ROOT)/scripts/scan_shift.py $(addprefix --lib ,$(CHECK_LIBS)) $(addprefix --model ,$(CHECK_MODELS)) \
  --clock clk --clock reg_clk --threads $(FLOW_THREADS)
RESET_CHECK = python3 $(FLOW_ROOT)/scripts/reset_check.py $(addprefix --lib ,$(CHECK_LIBS)) $(addprefix --model ,$(CHECK_MODELS)) \
  --simulator '$(RESET_SIM)'
SRAM_VIEWS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
CLOCK_REPORT = python3 $(FLOW_ROOT)/scripts/clock_report.py $(addprefix --lef ,$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)) \
  $(addprefix --lib slow=,$(CHECK_LIBS) $(SRAM_VIEWS)) $(addprefix --lib fast=,$(subst _SS_,_FF_,$(CHECK_LIBS)) $(SRAM_VIEWS)) \
  --rcx $(FLOW_PLATFORM)/rcx_patterns.rules --sdc $(FLOW_ROOT)/constraints/wqm_func.sdc

.PHONY: scan-shift reset-check clock-report scan-shift-bad reset-check-bad clock-report-bad route-picture signoff

scan-shift:
	$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --out $(FLOW_BUILD)/scan_shift

reset-check:
	$(RESET_CHECK) --netlist $(FINAL_NETLIST) --clock clk --clock reg_clk --reset rst_n --reset reg_rst_n \
	  --out $(FLOW_BUILD)/reset_check

# sign-off's own extraction where it is newer than the layout; the tree is
# balanced to 30 ps, and routing and extraction add some
SIGNOFF_SPEF = $(FLOW_ROOT)/build/signoff/wqm/parasitics
CLOCK_SPEF = $(shell for corner in slow:SS fast:FF; do spef=$(SIGNOFF_SPEF)/$${corner#*:}.spef; \
  test $$spef -nt $(FINAL_DEF) 2>/dev/null && echo --spef $${corner%:*}=$$spef; done)

clock-report:
	$(CLOCK_REPORT) --def $(FINAL_DEF) $(CLOCK_SPEF) --max-skew 50 --out $(FLOW_BUILD)/clock_report

# worst paths of the last sign-off run for its record, read from the timing
# reports and parasitics that the command keeps
PATH_TABLE = python3 $(FLOW_ROOT)/scripts/path_table.py
SIGNOFF_OUT ?= $(FLOW_ROOT)/build/signoff/wqm

.PHONY: paths paths-bad
paths:
	@mkdir -p $(FLOW_BUILD)
	$(PATH_TABLE) --signoff $(SIGNOFF_OUT) --out $(FLOW_BUILD)/paths.rst

# each check must refuse a bad input: a chain whose middle flop has its
# scan enable tied low, an output valid from a flop that no reset reaches,
# and the placed design, whose clocks have no tree
CHECK_BAD = $(FLOW_ROOT)/tests/cases/checks_bad

scan-shift-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(SCAN_SHIFT) --netlist $(CHECK_BAD)/scan_chains.v --out $(FLOW_BUILD)/scan_shift_bad > $(FLOW_BUILD)/scan_shift_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/scan_shift_bad.log; echo "scan-shift-bad: the check passed a broken chain"; exit 1; fi
	@grep "^scan shift:" $(FLOW_BUILD)/scan_shift_bad.log
	@grep -q "chain 1 FAILS" $(FLOW_BUILD)/scan_shift_bad.log
	@grep -q "chain 0 shifts" $(FLOW_BUILD)/scan_shift_bad.log
	@echo "scan-shift-bad: refused as expected"

reset-check-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(RESET_CHECK) --netlist $(CHECK_BAD)/reset_outputs.v --clock clk --reset rst_n --out $(FLOW_BUILD)/reset_check_bad \
	  > $(FLOW_BUILD)/reset_check_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/reset_check_bad.log; echo "reset-check-bad: the check passed an unknown output"; exit 1; fi
	@grep "^reset check:" $(FLOW_BUILD)/reset_check_bad.log
	@grep -q "out_valid UNKNOWN" $(FLOW_BUILD)/reset_check_bad.log
	@grep -q "out_ready known" $(FLOW_BUILD)/reset_check_bad.log
	@echo "reset-check-bad: refused as expected"

# the table must refuse a sign-off folder whose setup report lost the end of
# its only path and whose hold report is missing
paths-bad:
	@mkdir -p $(FLOW_BUILD)
	@rm -f $(FLOW_BUILD)/paths_bad.rst
	@if $(PATH_TABLE) --signoff $(CHECK_BAD)/signoff_paths --out $(FLOW_BUILD)/paths_bad.rst > $(FLOW_BUILD)/paths_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/paths_bad.log; echo "paths-bad: the table was written from a broken report"; exit 1; fi
	@cat $(FLOW_BUILD)/paths_bad.log
	@grep -q "has no arrival or slack line" $(FLOW_BUILD)/paths_bad.log
	@test ! -e $(FLOW_BUILD)/paths_bad.rst
	@echo "paths-bad: refused as expected"

clock-report-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(CLOCK_REPORT) --def $(PLACE_DEF) --max-skew 50 --out $(FLOW_BUILD)/clock_report_bad > $(FLOW_BUILD)/clock_report_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/clock_report_bad.log; echo "clock-report-bad: the check passed a design without a tree"; exit 1; fi
	@grep "FAIL" $(FLOW_BUILD)/clock_report_bad.log
	@echo "clock-report-bad: refused as expected"

# the whole chain from the RTL: layout, the sign-off run, and the checks
# above; every step runs, and any failure fails the target
SIGNOFF_FLAGS ?=

.PHONY: signoff-base
signoff-base: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-shift reset-check clock-report route-picture; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# both levels: the base, and the quick-return revision on the base's routed
# database (flow/eco.mk); the two sign-off runs go side by side once the
# base's layout is built
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-base signoff-eco || status=1; \
	exit $$status
