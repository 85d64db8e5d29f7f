# quick-return revision: the frozen RTL with the patch applied to a copy
ECO_PATCH := eco/quick_return.patch
ECO_BUILD := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_STAMP := $(ECO_RTL_DIR)/.patched

# design files in the order that design.json gives, patched RTL for rtl/
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_DESIGN_FILES))
ECO_SYNTH_RTL := $(filter-out tb/%,$(ECO_RTL))

.PHONY: eco-rtl eco-tb eco-synth eco-bench

eco-rtl: $(ECO_STAMP)

# A hunk that does not apply exactly fails the build, because patch would
# otherwise place it by fuzz or leave it in a reject file.
$(ECO_STAMP): $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR) $(ECO_RTL_DIR).new
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL_DIR).new
	cd $(ECO_RTL_DIR).new && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	! find $(ECO_RTL_DIR).new -name '*.rej' | grep -q .
	mv $(ECO_RTL_DIR).new $(ECO_RTL_DIR)
	touch $@

# the testbench of the revision: tb/ with its patch, in a copy whose root
# holds tb/ so that the patch applies as it was cut
ECO_TB_PATCH := eco/tb_quick_return.patch
ECO_TB_ROOT := $(ECO_BUILD)/bench_source
ECO_TB_DIR := $(ECO_TB_ROOT)/tb
ECO_TB_STAMP := $(ECO_TB_DIR)/.patched

eco-tb: $(ECO_TB_STAMP)

$(ECO_TB_STAMP): $(shell find tb -type f) $(ECO_TB_PATCH)
	rm -rf $(ECO_TB_ROOT) $(ECO_TB_ROOT).new
	mkdir -p $(ECO_TB_ROOT).new
	cp -r tb $(ECO_TB_ROOT).new/tb
	cd $(ECO_TB_ROOT).new && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_TB_PATCH)
	! find $(ECO_TB_ROOT).new -name '*.rej' | grep -q .
	mv $(ECO_TB_ROOT).new $(ECO_TB_ROOT)
	touch $@

# synthesis of the patched copy, by the same recipe as the base
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_STAMP) FORCE
	$(call stamp,$(ECO_SYNTH_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(ECO_SYNTH_NETLIST): SYNTH_RTL = $(ECO_SYNTH_RTL)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(ECO_SYNTH_DIR))
	cat $(ECO_SYNTH_DIR)/results.rpt

# the revision's testbench on the patched copy, with CONTROL bit 0 as each
# run leaves it; the workload run compares its port trace with the committed one
ECO_BENCH_DIR := $(ECO_BUILD)/tb
ECO_BENCH_PROGRAM := $(ECO_BENCH_DIR)/verilator/bench
ECO_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
ECO_BENCH_FILES := $(patsubst tb/%,$(ECO_TB_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
ECO_BENCH_LIST := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
ECO_BENCH_THREADS ?= 3

$(ECO_BENCH_PROGRAM): $(ECO_STAMP) $(ECO_TB_STAMP) design.json
	mkdir -p $(ECO_BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(ECO_BENCH_TOP) -I$(ECO_TB_DIR) -O1 -j $(ECO_BENCH_THREADS) \
	  --build-jobs $(ECO_BENCH_THREADS) --Mdir $(ECO_BENCH_DIR)/verilator -o bench $(ECO_RTL) $(ECO_BENCH_FILES) \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench: $(ECO_BENCH_PROGRAM)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/run.$$(echo "$$name" | tr / _).log; \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=1.25 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_verdict); \
	done < <($(ECO_BENCH_LIST)); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed on the patched RTL"; exit 1; }
