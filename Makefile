SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-lane synth-top bench signoff-design signoff-early-lane signoff-early-top signoff-early-top-views equiv-lane equiv-lane-placed ci ci-signoff-lane ci-signoff-top clean FORCE

BUILD ?= build
LANE_NETLIST := $(BUILD)/synth/rtmr_lane/synth.v
TOP_NETLIST := $(BUILD)/synth/rtmr_top/synth.v

# the flow builds in the same folder, from these netlists
FLOW_BUILD ?= $(BUILD)/flow
FLOW_LANE_NETLIST ?= $(LANE_NETLIST)
FLOW_TOP_NETLIST ?= $(TOP_NETLIST)

include tools/tools.mk
-include flow/flow.mk
-include scripts/measure.mk
-include flow/handoff.mk

CLEAN_DIRS += $(BUILD)/synth $(BUILD)/bench $(BUILD)/equiv $(BUILD)/stamps $(BUILD)/signoff_design $(BUILD)/signoff $(BUILD)/ci

# sources
SRAM_RTL := rtl/common/rtmr_sram_32x46.sv
COMMON_RTL := rtl/common/rtmr_pkg.sv $(filter-out rtl/common/rtmr_pkg.sv $(SRAM_RTL),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(SRAM_RTL) $(sort $(wildcard rtl/top/*.sv))
MODELS := model/fakeregfile_32x46.sv $(sort $(wildcard model/cells/*.sv))
BENCH_TOP := rtmr_top_tb
BENCH_FILES := $(filter-out model/fakeregfile_32x46.sv,$(sort $(wildcard model/*.sv))) $(sort $(wildcard tb/*.sv))
# the bench runs are those of design.json, where one run may go on through further scenarios
# (+then=); BENCH_ONLY names scenarios to run alone instead
BENCH_ONLY ?=
BENCH_RUNS = $(if $(BENCH_ONLY),printf '+test=%s\n' $(BENCH_ONLY),python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# the project's own simulation checks need the source lists above
-include tests/tests.mk

all: synth

# A stage reruns when the hash of its inputs changes, whatever their dates. Each stamp is
# rewritten only when its content differs, so make sees it as new only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth-lane.sha: FORCE
	$(call stamp,$(LANE_RTL) sdc/rtmr_lane.func.sdc $(SYNTH_SCRIPT) tools/libraries.tcl tools/tools.mk,$(SYNTH_OPTIONS))

$(BUILD)/stamps/synth-top.sha: FORCE
	$(call stamp,$(TOP_RTL) sdc/rtmr_top.func.sdc $(SYNTH_SCRIPT) tools/libraries.tcl tools/tools.mk,$(SYNTH_OPTIONS))

$(BUILD)/stamps/bench.sha: FORCE
	$(call stamp,$(TOP_RTL) $(MODELS) $(BENCH_FILES) tools/tools.mk,$(BENCH_TOP))

$(BUILD)/stamps/equiv-lane.sha: $(LANE_NETLIST) FORCE
	$(call stamp,$(LANE_NETLIST) $(LANE_RTL) tools/equiv.tcl tools/libraries.tcl tools/tools.mk,$(EQUIV_OPTIONS))

$(BUILD)/stamps/equiv-lane-placed.sha: $(LANE_PLACED_DEF) FORCE
	$(call stamp,$(LANE_PLACED_NETLIST) $(LANE_RTL) tools/equiv.tcl tools/libraries.tcl tools/tools.mk,$(EQUIV_PLACED_OPTIONS))

# synthesis
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_NETLIST): $(BUILD)/stamps/synth-lane.sha
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) lane $(@D) $(SYNTH_OPTIONS) $(LANE_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@sed -n '2,4p' $(@D)/results.txt | paste -sd ' '

$(TOP_NETLIST): $(BUILD)/stamps/synth-top.sha
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top $(@D) $(SYNTH_OPTIONS) $(TOP_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@sed -n '2,4p' $(@D)/results.txt | paste -sd ' '

# testbench, every run
BENCH_PROGRAM := $(BUILD)/bench/$(BENCH_TOP)

$(BENCH_PROGRAM): $(BUILD)/stamps/bench.sha
	rm -rf $(@D)/objects && mkdir -p $(@D)
	$(call VERILATE,$(BENCH_TOP),$(@D)/objects,$(abspath $@),$(TOP_RTL) $(MODELS) $(BENCH_FILES)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	@$(BENCH_RUNS) | { failed=0; runs=0; \
	while read -r arguments; do \
	    test=$${arguments%% *}; test=$${test#+test=}; log=$(BUILD)/bench/$$test.log; runs=$$((runs + 1)); \
	    $(BENCH_PROGRAM) $$arguments +period_ns=0.941 > $$log 2>&1 || echo "BENCH FAIL exit $$?" >> $$log; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$arguments"; else echo "FAIL $$arguments"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$((runs - failed)) passed, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0; }

# the lane's assertions on core_tx_lane must stop a run whose seed load takes a number that the word
# never held (not a default run)
BENCH_CASE_PROGRAM := $(BUILD)/bench_case/$(BENCH_TOP)

$(BENCH_CASE_PROGRAM): $(BUILD)/stamps/bench.sha tests/cases/tx_lane_change.sv
	rm -rf $(@D)/objects && mkdir -p $(@D)
	$(call VERILATE,$(BENCH_TOP),$(@D)/objects,$(abspath $@),$(TOP_RTL) $(MODELS) $(BENCH_FILES) tests/cases/tx_lane_change.sv) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: bench-case
bench-case: $(BENCH_CASE_PROGRAM)
	@log=$(BUILD)/bench_case/tx_lane_change.log; \
	$(BENCH_CASE_PROGRAM) +test=workload +period_ns=0.941 > $$log 2>&1; \
	failure=$$(grep -m1 -o 'Assertion failed in [^:]*u_lane3\.a_tx_lane_seed_at_[a-z]*' $$log); \
	if [ -n "$$failure" ] && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "tests/cases/tx_lane_change.sv rejected: $$failure"; \
	else echo "FAIL tests/cases/tx_lane_change.sv was not rejected"; tail -5 $$log; exit 1; fi

# sign-off, sources only
signoff-design:
	signoff run signoff/rtmr_lane.toml --only lock,design --out $(BUILD)/signoff_design/rtmr_lane
	signoff run signoff/rtmr_top.toml --only lock,design --out $(BUILD)/signoff_design/rtmr_top

# constraints and taps before routing, on the placed layout once the flow gives one, else on the netlist
LANE_EARLY ?= $(firstword $(LANE_PLACED_DEF) $(LANE_NETLIST))
TOP_EARLY ?= $(firstword $(TOP_PLACED_DEF) $(TOP_NETLIST))

signoff-early-lane: $(LANE_EARLY)
	signoff run signoff/rtmr_lane.toml -j $(THREADS) --early $(LANE_EARLY) --out $(BUILD)/signoff/rtmr_lane.early

signoff-early-top: $(TOP_EARLY)
	signoff run signoff/rtmr_top.toml -j $(THREADS) --early $(TOP_EARLY) --out $(BUILD)/signoff/rtmr_top.early

# the same on the synthesized netlist with the lanes' timing views present, before the top has chains
signoff-early-top-views: $(TOP_NETLIST) $(LANE_VIEWS)
	signoff run signoff/rtmr_top.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(BUILD)/signoff/rtmr_top.early_views

# equivalence of the lane's netlist with its RTL
EQUIV_DIR := $(BUILD)/equiv/rtmr_lane

equiv-lane: $(BUILD)/stamps/equiv-lane.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(LANE_NETLIST) $(dir $(LANE_NETLIST))stages $(EQUIV_DIR)/inputs/
	$(SYNTH) tools/equiv.tcl $(EQUIV_DIR) $(EQUIV_OPTIONS) $(LANE_RTL) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cd "$$(realpath $(EQUIV_DIR))" && { $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status; }

# equivalence of the placed lane, with its scan flops, chains and buffers
LANE_PLACED_NETLIST := $(LANE_BUILD)/3_place.v
EQUIV_PLACED_DIR := $(BUILD)/equiv/rtmr_lane_placed

equiv-lane-placed: $(EQUIV_PLACED_DIR)/passed

$(EQUIV_PLACED_DIR)/passed: $(BUILD)/stamps/equiv-lane-placed.sha
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	cp -r $(LANE_PLACED_NETLIST) $(dir $(LANE_NETLIST))stages $(@D)/inputs/
	$(SYNTH) tools/equiv.tcl $(@D) $(EQUIV_PLACED_OPTIONS) netlist=$(notdir $(LANE_PLACED_NETLIST)) $(LANE_RTL) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	cd "$$(realpath $(@D))" && { $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status; }
	touch $@

# continuous integration
CI_DIR := $(BUILD)/ci
comma := ,

# mutants since the first landing whose testbench passed, coverage since RTL freeze
CI_MUTANTS := mutants
CI_COVERAGE := coverage
empty :=
space := $(empty) $(empty)
CI_SIGNOFF_CHECKS := $(subst $(space),$(comma),$(strip lock design bench $(CI_MUTANTS) $(CI_COVERAGE)))

# CI runs on a machine of its own, where .ci/run gives each chain below its share of the cores
CI_LANE_THREADS ?= $(THREADS)
CI_TOP_THREADS ?= $(THREADS)

ci-signoff-lane:
	signoff run signoff/rtmr_lane.toml -j $(CI_LANE_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff_rtmr_lane

ci-signoff-top:
	signoff run signoff/rtmr_top.toml -j $(CI_TOP_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff_rtmr_top

# Four chains run side by side, each step in its own make call with its own log, and each step
# of a chain after the one before it. CI doesn't place the top, so its early run takes the
# synthesized netlist, once before the lane's timing views exist and once after. The guard cases
# route the lane for the top's floorplan, and its three timing views let the second run judge the
# lane paths too: sign-off stops on a view that one corner lacks.
CI_LANE_CHAIN := synth-lane lane-place equiv-lane-placed signoff-early-lane check-floorplan-lane check-merge-views lane-views check-guards signoff-early-top-views
CI_TOP_CHAIN := synth-top signoff-early-top
CI_STEPS := ci-signoff-lane ci-signoff-top $(CI_LANE_CHAIN) $(CI_TOP_CHAIN)
CI_STEP_FILES := $(foreach step,$(CI_STEPS),$(CI_DIR)/steps/$(step).step)
CI_JOBS := 4

# Two make calls that stamp the same stage at once would race on its stamp. The guard cases stamp
# the top's synthesis, so they wait for it, and the top's early run takes the netlist as it stands.
CI_MAKE_OPTIONS_signoff-early-top := -o $(TOP_NETLIST)
CI_MAKE_OPTIONS_signoff-early-top-views := -o $(TOP_NETLIST)
$(CI_DIR)/steps/check-guards.step: $(CI_DIR)/steps/synth-top.step

ci_order = $(if $(word 2,$(1)),$(eval $(CI_DIR)/steps/$(word 2,$(1)).step: $(CI_DIR)/steps/$(word 1,$(1)).step)$(call ci_order,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_order,$(CI_LANE_CHAIN))
$(call ci_order,$(CI_TOP_CHAIN))

# a failed step is recorded and its chain goes on, so that one failure hides no other
$(CI_STEP_FILES): $(CI_DIR)/steps/%.step: FORCE
	@echo "start $*"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory TOP_EARLY=$(TOP_NETLIST) $(CI_MAKE_OPTIONS_$*) $* > $(CI_DIR)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	printf '%-22s %-5s %5d s  ended %s\n' $* $$result $$(( $$(date +%s) - start )) $$(date -u +%H:%M:%S) > $@; \
	cat $@

ci:
	@rm -rf $(CI_DIR)/steps && mkdir -p $(CI_DIR)/steps
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_STEP_FILES); \
	for step in $(CI_STEPS); do \
	    cat $(CI_DIR)/steps/$$step.step 2> /dev/null || printf '%-22s %-5s no record\n' $$step FAIL; \
	done > $(CI_DIR)/steps.txt; \
	for step in $$(awk '$$2 != "pass" {print $$1}' $(CI_DIR)/steps.txt); do \
	    echo; echo "tail of $(CI_DIR)/$$step.log"; tail -15 $(CI_DIR)/$$step.log 2> /dev/null; \
	done; \
	echo; cat $(CI_DIR)/steps.txt; \
	failed=$$(awk '$$2 != "pass"' $(CI_DIR)/steps.txt | wc -l); \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed, $$(( $$(date +%s) - start )) s in all"; \
	test $$failed -eq 0

clean:
	rm -rf $(CLEAN_DIRS)

# Every level from its RTL to GDS, then sign-off one configuration at a time beside the
# project's own measurements of the top. The measurements take a few threads of their own, so that the two chains share the cores,
# and every step runs: the target fails if any of them failed.
.PHONY: signoff signoff-runs project-checks release
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := signoff/rtmr_lane.toml signoff/rtmr_top.toml
CHECK_THREADS ?= 3
SIGNOFF_THREADS ?= $(shell echo $$(( $(THREADS) > $(CHECK_THREADS) + 1 ? $(THREADS) - $(CHECK_THREADS) : 1 )))

signoff: lane-final lane-views top-final
	@$(MAKE) --no-print-directory -j 2 signoff-runs project-checks

signoff-runs:
	@mkdir -p $(BUILD)/signoff; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 || failed=$$((failed + 1)); \
	    tail -1 $(BUILD)/signoff/$$name.log; \
	done; \
	echo "sign-off: $$failed configuration(s) not passed"; \
	test $$failed -eq 0

project-checks:
	@failed=0; \
	for target in measure measure-bad simtests latency latency-bad; do \
	    $(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) SYNTH_OPTIONS='$(SYNTH_OPTIONS)' $$target > $(BUILD)/checks_$$target.log 2>&1 || failed=$$((failed + 1)); \
	    echo "$$target: $$(test $$failed -eq 0 && echo passed || echo 'failed so far') ($(BUILD)/checks_$$target.log)"; \
	done; \
	echo "project checks: $$failed step(s) failed"; \
	test $$failed -eq 0

# the release: the same runs under the release bars, then the hand-off views of the lane and the
# top. The release compares its figures with runs/signoff.csv, so the record is written first
# by a run of its own (make signoff SIGNOFF_FLAGS=--record) and committed.
release:
	@failed=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || failed=1; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	test $$failed -eq 0

# the lane's own bench, which is also its sign-off bench; the runs are those of designs/rtmr_lane.json
LANE_BENCH_PROGRAM := $(BUILD)/lane_bench/rtmr_lane_tb
LANE_BENCH_FILES := model/rtmr_model_pkg.sv tests/lane/rtmr_lane_model_pkg.sv tests/lane/rtmr_lane_tb.sv
LANE_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("designs/rtmr_lane.json"))["bench"]["plusargs"]))')

$(LANE_BENCH_PROGRAM): $(LANE_RTL) $(MODELS) $(LANE_BENCH_FILES)
	rm -rf $(@D)/objects
	$(call VERILATE,rtmr_lane_tb,$(@D)/objects,$(abspath $@),$(LANE_RTL) $(sort $(wildcard model/cells/*.sv)) $(LANE_BENCH_FILES)) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

.PHONY: lane-bench
lane-bench: $(LANE_BENCH_PROGRAM)
	@failed=0; \
	for run in $(LANE_BENCH_RUNS); do \
	    log=$(BUILD)/lane_bench/$$(echo $$run | tr -d '+=' | tr ',' '_').log; \
	    $(LANE_BENCH_PROGRAM) $$(echo $$run | tr ',' ' ') +period_ns=0.941 > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$run"; else echo "FAIL $$run: $$(grep -c 'BENCH FAIL' $$log) failures, $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
