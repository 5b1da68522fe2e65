SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-lane synth-top bench signoff-design signoff-early-lane signoff-early-top equiv-lane clean FORCE

include tools/tools.mk
-include flow/flow.mk

BUILD := build
CLEAN_DIRS += $(BUILD)/synth $(BUILD)/bench $(BUILD)/equiv $(BUILD)/stamps $(BUILD)/signoff_design

# sources
SRAM_RTL := rtl/common/rtmr_sram_32x46.sv
COMMON_RTL := rtl/common/rtmr_pkg.sv $(filter-out rtl/common/rtmr_pkg.sv $(SRAM_RTL),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(SRAM_RTL) $(sort $(wildcard rtl/top/*.sv))
MODELS := model/fakeregfile_32x46.sv $(sort $(wildcard model/cells/*.sv))
BENCH_TOP := rtmr_top_tb
BENCH_FILES := $(filter-out model/fakeregfile_32x46.sv,$(sort $(wildcard model/*.sv))) $(sort $(wildcard tb/*.sv))
TESTS := workload links sris skew resets idle training errors polarity ring eieos_pair partial_idle

LANE_NETLIST := $(BUILD)/synth/rtmr_lane/synth.v
TOP_NETLIST := $(BUILD)/synth/rtmr_top/synth.v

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
	signoff run signoff/rtmr_lane.toml --early $(LANE_EARLY)

signoff-early-top: $(TOP_EARLY)
	signoff run signoff/rtmr_top.toml --early $(TOP_EARLY)

# equivalence of the lane's netlist with its RTL
EQUIV_DIR := $(BUILD)/equiv/rtmr_lane

equiv-lane: $(BUILD)/stamps/equiv-lane.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(LANE_NETLIST) $(dir $(LANE_NETLIST))stages $(EQUIV_DIR)/inputs/
	$(SYNTH) tools/equiv.tcl $(EQUIV_DIR) $(EQUIV_OPTIONS) $(LANE_RTL) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cd "$$(realpath $(EQUIV_DIR))" && { $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status; }

clean:
	rm -rf $(CLEAN_DIRS)
