# testbench runs as design.json lists them, in Verilator (bench) and in the four-state simulator (bench-sim)

BENCH_DIR := $(BUILD)/tb
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join("+define+" + d for d in json.load(open("design.json"))["bench"].get("defines", [])))')
# the macro read checks are bound in here only, since sign-off's bench may not bind into the design
BENCH_BINDS := tb/wqm_tb_macros.sv
BENCH_SOURCES := $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_BINDS) tb/wqm_tb_tests.svh tb/wqm_tb_directed.svh tb/wqm_tb_lane.svh tb/wqm_tb_early.svh \
  tb/wqm_tb_classes.svh
BENCH_PERIOD := +period_ns=1.25
BENCH_PROGRAM := $(BENCH_DIR)/verilator/bench
BENCH_THREADS := 4

# one line for each run, its plusargs separated by spaces; the workload's port trace can be taken
# from another file, such as one that bench-trace wrote into the build folder
WORKLOAD_TRACE ?= tests/cases/workload_trace.hex
BENCH_LIST := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
  | sed 's|+trace=[^ ]*|+trace=$(WORKLOAD_TRACE)|'

$(BENCH_PROGRAM): design.json $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Itb -O1 -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  --Mdir $(BENCH_DIR)/verilator -o bench $(BENCH_DEFINES) $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_BINDS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# each run passes when the last line it prints before the simulator's own report is BENCH PASS
define bench_verdict
	verdict=$$(grep -v -E '^(- |FIGURE |TRACE )|^$$' $$log | sed -n '/^BENCH /p' | tail -1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf 'pass  %-60s %6.1f s\n' "$$name" "$$seconds"; \
	else \
	  printf 'FAIL  %-60s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'BENCH FAIL' $$log || echo 'no verdict')"; \
	  failed=$$((failed + 1)); \
	fi
endef

.PHONY: bench bench-sim bench-trace
bench: $(BENCH_PROGRAM)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/run.$$(echo "$$name" | tr / _).log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_verdict); \
	done < <($(BENCH_LIST)); \
	grep -h '^FIGURE' $(BENCH_DIR)/run.test=workload*.log 2>/dev/null; \
	grep -h '^FIGURE atomic_' $(BENCH_DIR)/run.test=review*.log 2>/dev/null; \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed; known misses stand in signoff/pending"; exit 1; }

# the four-state simulator compiles and runs in one call
bench-sim: design.json $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/sim; \
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_BINDS) > $(BENCH_DIR)/sim/files.f; \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/sim/run.$$(echo "$$name" | tr / _).log; \
	  start=$$(date +%s.%N); \
	  $(SIM_RUN) -f $(BENCH_DIR)/sim/files.f --top $(BENCH_TOP) --timescale 1ns/1ps -Itb $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_verdict); \
	done < <($(BENCH_LIST)); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed; known misses stand in signoff/pending"; exit 1; }

# a new port trace of the sustained workload, written to TRACE_OUT; the committed trace is only taken
# from the first RTL that passes the workload
TRACE_OUT ?= tests/cases/workload_trace.hex
bench-trace: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +verilator+seed+1 +test=workload +trace_print $(BENCH_PERIOD) > $(BENCH_DIR)/run.trace.log 2>&1
	python3 tests/cases/make_workload_trace.py $(BENCH_DIR)/run.trace.log $(TRACE_OUT)

# The testbench is built again at 40 classes, the top of the range that the design accepts. Random
# seed 2 spreads work over 48 groups, so classes 32 to 39 hold work.
CLASSES40_DIR := $(BENCH_DIR)/classes40
CLASSES40_PROGRAM := $(CLASSES40_DIR)/verilator/bench
CLASSES40_LIST := printf '%s\n' '+test=classes40' '+test=registers' '+test=random +seed=2'

$(CLASSES40_PROGRAM): design.json $(BENCH_SOURCES)
	mkdir -p $(CLASSES40_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Itb -O1 -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  --Mdir $(CLASSES40_DIR)/verilator -o bench $(BENCH_DEFINES) +define+WQM_TB_CLASSES=40 \
	  $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_BINDS) > $(CLASSES40_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(CLASSES40_DIR)/build.log; exit 1; }

.PHONY: bench-classes40
bench-classes40: $(CLASSES40_PROGRAM)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(CLASSES40_DIR)/run.$$(echo "$$name" | tr / _).log; \
	  start=$$(date +%s.%N); \
	  $(CLASSES40_PROGRAM) +verilator+seed+1 $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_verdict); \
	done < <($(CLASSES40_LIST)); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed at 40 classes"; exit 1; }
