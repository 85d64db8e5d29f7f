MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300
PYTHON ?= python3

# protocol runs: ordering at four entries, classes and masks at three entries
MODEL_EDITS_protocol_order :=
MODEL_EDITS_protocol_classes := -e 's/^  ENTRIES: 4;/  ENTRIES: 3;/' -e 's/^  CLASSES: 1;/  CLASSES: 2;/' \
	-e 's/^  REGISTER_WRITES: false;/  REGISTER_WRITES: true;/'

# runs that must find their counterexample
MODEL_EDITS_protocol_no_spare := -e 's/^  SPARE_RULE: true;/  SPARE_RULE: false;/'
MODEL_EDITS_protocol_strict_order := -e 's/^  ADD_PASSES: true;/  ADD_PASSES: false;/'

# pipeline runs: tagged work in one group at three entries, without the drain check, whose
# pass takes longer than the search, and with every queued completion taking precedence;
# every switch at two entries; untagged work in two groups
MODEL_EDITS_pipeline_flows := -e '/^liveness "the pipeline drains"/,$$d' -e 's/^  HIGH_MARK: 2;/  HIGH_MARK: 1;/'
MODEL_EDITS_pipeline_switches := -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/' -e 's/^  LINK_BANKS: 2;/  LINK_BANKS: 1;/' \
	-e 's/^  ORDERED_SWITCHES: false;/  ORDERED_SWITCHES: true;/'
MODEL_EDITS_pipeline_groups := -e 's/^  GROUPS: 1;/  GROUPS: 2;/' -e 's/^  TAGGED_WORK: true;/  TAGGED_WORK: false;/'
MODEL_EDITS_pipeline_merge := $(MODEL_EDITS_pipeline_groups) -e 's/^  YOUNGER_WINS: true;/  YOUNGER_WINS: false;/'

# lane runs: as pipeline_flows with two flow banks, so that both lanes use flows in one cycle
# and rule 6 can decide; tagged work in two groups with one context
MODEL_EDITS_pipeline_lane_banks := $(MODEL_EDITS_pipeline_flows) -e 's/^  FLOW_BANKS: 1;/  FLOW_BANKS: 2;/'
MODEL_EDITS_pipeline_lane_groups := -e 's/^  GROUPS: 1;/  GROUPS: 2;/' -e 's/^  CONTEXTS: 2;/  CONTEXTS: 1;/'
MODEL_EDITS_pipeline_lane_link := $(MODEL_EDITS_pipeline_lane_groups) -e 's/^  LANE_READY_LINK: true;/  LANE_READY_LINK: false;/'
MODEL_EDITS_pipeline_lane_bank_rule := $(MODEL_EDITS_pipeline_flows) -e 's/^  LANE_BANKS: true;/  LANE_BANKS: false;/'
MODEL_EDITS_pipeline_late_join := $(MODEL_EDITS_pipeline_flows) -e 's/^  LATE_JOIN: true;/  LATE_JOIN: false;/'

# quick-return revision: head inserts of untagged work in two groups, and of
# tagged work in one group without switches, where they meet join
# completions; the last run drops the pop's direct path into a head insert
# and must fail
MODEL_QUICK := -e 's/^  QUICK_RETURN: false;/  QUICK_RETURN: true;/'
MODEL_EDITS_pipeline_quick_groups := $(MODEL_EDITS_pipeline_groups) $(MODEL_QUICK)
MODEL_EDITS_pipeline_quick_flows := $(MODEL_QUICK) \
	-e 's/^  TAGGED_DESCHEDULES: false;/  TAGGED_DESCHEDULES: true;/' -e 's/^  SWITCHES: true;/  SWITCHES: false;/'
MODEL_EDITS_pipeline_quick_stale := $(MODEL_EDITS_pipeline_quick_groups) \
	-e 's/^  QUICK_POP_BYPASS: true;/  QUICK_POP_BYPASS: false;/'

# lane cases that each run must reach, as bits of COVERS (the list at the end of Cycle)
MODEL_COVERS_pipeline_flows := 7925
MODEL_COVERS_pipeline_switches := 7783
MODEL_COVERS_pipeline_lane_banks := 7421
MODEL_COVERS_pipeline_lane_groups := 7175
MODEL_COVERS_pipeline_quick_groups := 393216
MODEL_COVERS_pipeline_quick_flows := 523271

# progress is the protocol model's job, and the pipeline model checks only that it drains
MODEL_RUMUR_FLAGS_pipeline_flows := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_switches := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_groups := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_merge := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_lane_banks := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_lane_groups := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_lane_link := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_lane_bank_rule := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_late_join := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_quick_groups := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_quick_flows := --deadlock-detection off
MODEL_RUMUR_FLAGS_pipeline_quick_stale := --deadlock-detection off

MODEL_PASS_RUNS := protocol_order protocol_classes pipeline_flows pipeline_switches pipeline_groups \
	pipeline_lane_banks pipeline_lane_groups pipeline_quick_groups pipeline_quick_flows
MODEL_FAIL_RUNS := protocol_no_spare protocol_strict_order pipeline_merge \
	pipeline_lane_link pipeline_lane_bank_rule pipeline_late_join pipeline_quick_stale

MODEL_RUNS := $(MODEL_PASS_RUNS) $(MODEL_FAIL_RUNS)

.PHONY: model model-test model-tools
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).verifier)

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  printf '%-24s %s\n' $$run "$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$run.log | tr -s ' \t' ' ')"; \
	done

model-test:
	@$(PYTHON) -c 'import pytest' 2>/dev/null || $(PYTHON) -m pip install -q pytest
	cd $(MODEL_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider test_wqm_model.py

model-tools:
	@command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

$(MODEL_BUILD)/protocol_%.m: $(MODEL_DIR)/wqm_protocol.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(MODEL_EDITS_protocol_$*) $< > $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/pipeline_%.m: $(MODEL_DIR)/wqm_pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(MODEL_EDITS_pipeline_$*) \
	  $(if $(MODEL_COVERS_pipeline_$*),-e 's/^  COVERS: 0;/  COVERS: $(MODEL_COVERS_pipeline_$*);/') $< > $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

# a run passes when the checker explores the model within the time limit and finds no error
$(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_PASS_RUNS))): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -Eq '^[[:space:]]*[1-9][0-9]* states, ' $(MODEL_BUILD)/$*.log
	touch $@

# these runs drop a rule of the design, and pass only when the checker reports the expected error
$(MODEL_BUILD)/protocol_no_spare.pass: MODEL_EXPECTED = some context is free, or a completion will free one
$(MODEL_BUILD)/protocol_strict_order.pass: MODEL_EXPECTED = a waiting add-work gets a free entry
$(MODEL_BUILD)/pipeline_merge.pass: MODEL_EXPECTED = the sequential tables
$(MODEL_BUILD)/pipeline_lane_link.pass: MODEL_EXPECTED = group read differs from the sequential tables
$(MODEL_BUILD)/pipeline_lane_bank_rule.pass: MODEL_EXPECTED = two reads of one .* bank in one cycle
$(MODEL_BUILD)/pipeline_late_join.pass: MODEL_EXPECTED = issue differs from the sequential tables
$(MODEL_BUILD)/pipeline_quick_stale.pass: MODEL_EXPECTED = group read differs from the sequential tables
$(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_FAIL_RUNS))): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; test $$? -ne 124
	grep -q '$(MODEL_EXPECTED)' $(MODEL_BUILD)/$*.log
	touch $@
