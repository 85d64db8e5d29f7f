# synthesis, place and route, simulation, equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck

TOOL_THREADS ?= 8

# the flow runs OpenROAD's scripts on the place-and-route tool
PNR_EXE := $(shell command -v $(PNR))

# versions go into the content stamps, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)
EQ_VERSION := $(shell $(EQ) --version 2>&1 | head -1)

# libraries at the slow corner, macros last
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ASAP7_LIBS += $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# synthesis: $(1) is the output folder
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(SYNTH_RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(ASAP7_LIBS) $(MACRO_LIBS)" SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04|PROOF-001|OUT-012)' $(1)/synth.log || true
endef

# equivalence of netlist $(1) with the RTL, in folder $(2)
EQ_SCRIPT := tools/eqcheck_run.py
EQ_WALL_S ?= 1800
define prove_equal
	python3 $(EQ_SCRIPT) --netlist $(1) --out $(2) --hints $(SYNTH_DIR)/hints --top $(TOP) \
	  $(addprefix --parameter ,$(PARAMETERS)) $(addprefix --lib ,$(ASAP7_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --clock ,$(CLOCKS)) $(foreach reset,$(RESETS),--reset $(reset)=0) \
	  --hold $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUTPUTS) \
	  --ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' \
	  --threads $(TOOL_THREADS) --wall $(EQ_WALL_S) $(SYNTH_RTL)
endef

# simulation: compile and run in one call, for tb/bench.mk
SIM_RUN := $(SIM) sim
