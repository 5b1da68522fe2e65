SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-lane synth-top bench signoff-design signoff-early-lane signoff-early-top equiv-lane equiv-lane-placed ci ci-signoff-lane ci-signoff-top clean FORCE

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

CLEAN_DIRS += $(BUILD)/synth $(BUILD)/bench $(BUILD)/equiv $(BUILD)/stamps $(BUILD)/signoff_design $(BUILD)/signoff $(BUILD)/ci

# sources
SRAM_RTL := rtl/common/rtmr_sram_32x46.sv
COMMON_RTL := rtl/common/rtmr_pkg.sv $(filter-out rtl/common/rtmr_pkg.sv $(SRAM_RTL),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(SRAM_RTL) $(sort $(wildcard rtl/top/*.sv))
MODELS := model/fakeregfile_32x46.sv $(sort $(wildcard model/cells/*.sv))
BENCH_TOP := rtmr_top_tb
BENCH_FILES := $(filter-out model/fakeregfile_32x46.sv,$(sort $(wildcard model/*.sv))) $(sort $(wildcard tb/*.sv))
TESTS := workload links sris skew resets idle training errors polarity ring eieos_pair partial_idle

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
	rm -rf $(@D)/objects
	$(call VERILATE,$(BENCH_TOP),$(@D)/objects,$(abspath $@),$(TOP_RTL) $(MODELS) $(BENCH_FILES)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	@failed=0; \
	for test in $(TESTS); do \
	    $(BENCH_PROGRAM) +test=$$test +period_ns=0.941 > $(BUILD)/bench/$$test.log 2>&1 || echo "BENCH FAIL exit $$?" >> $(BUILD)/bench/$$test.log; \
	    log=$(BUILD)/bench/$$test.log; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$test"; else echo "FAIL $$test"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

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

ci-signoff-lane ci-signoff-top: ci-signoff-%:
	signoff run signoff/rtmr_$*.toml -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff_rtmr_$*

# CI doesn't place the top, so its early run takes the synthesized netlist. The guard cases route
# the lane for the top's floorplan, and its three timing views let that run judge the lane paths
# too: sign-off stops on a view that one corner lacks.
CI_STEPS := ci-signoff-lane ci-signoff-top synth-lane lane-place equiv-lane-placed signoff-early-lane check-floorplan-lane check-guards lane-views synth-top signoff-early-top

# every step runs, so that one failure hides no other; the table gives each step's time
ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/steps.txt
	@failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory TOP_EARLY=$(TOP_NETLIST) $$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_DIR)/steps.txt; \
	done; \
	cat $(CI_DIR)/steps.txt; \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(CLEAN_DIRS)

# every level from its RTL to GDS, then sign-off one level at a time and the project's own
# measurements; every step runs, and the target fails if any of them failed
.PHONY: signoff
signoff: lane-final lane-views top-final
	@failed=0; \
	for config in signoff/rtmr_lane.toml signoff/rtmr_top.toml; do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(THREADS) --out $(BUILD)/signoff/$$name || failed=$$((failed + 1)); \
	done; \
	for target in measure measure-bad simtests; do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "$$failed step(s) failed"; \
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
