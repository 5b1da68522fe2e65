.PHONY: eco-sources eco-synth eco-final

# Release 1.3's functional ECO of release 1.2's top, which runs at commit 8cc0b2e. Its change is
# part of the sources since, so the Makefile no longer includes this file. The patch is applied to a copy of the sources in the build folder, the
# copy is synthesized as the top is, and the stage edits the frozen top's final database.
ECO_NAME ?= eco1
ECO_PATCHES ?= eco/rtmr_top_$(ECO_NAME).rtl.patch eco/rtmr_top_$(ECO_NAME).bench.patch
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/synth.v
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SOURCE_FILES := $(sort $(shell git ls-files rtl tb model 2> /dev/null)) design.json

# the top's sources in the Makefile's order, taken from the patched copy when the recipe runs
eco_files = $(sort $(wildcard $(ECO_SRC)/$(1)/*.sv))
ECO_TOP_RTL = $(ECO_SRC)/rtl/common/rtmr_pkg.sv \
    $(filter-out $(ECO_SRC)/rtl/common/rtmr_pkg.sv $(ECO_SRC)/$(SRAM_RTL),$(call eco_files,rtl/common)) \
    $(call eco_files,rtl/lane) $(ECO_SRC)/$(SRAM_RTL) $(call eco_files,rtl/top)

# patched copy of the sources
$(ECO_STAMPS)/sources.sha: FORCE
	$(call stamp,$(ECO_SOURCE_FILES) $(ECO_PATCHES) flow/eco.mk,$(ECO_NAME))

$(ECO_DIR)/src.applied: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCE_FILES) $(ECO_SRC)/
	rm -f $(ECO_DIR)/patch.log
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --forward --batch --no-backup-if-mismatch < $$patch >> $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@if grep -qiE 'fuzz|offset|reject|hunk .* failed' $(ECO_DIR)/patch.log; then \
	    cat $(ECO_DIR)/patch.log; echo "$(ECO_PATCHES) do not apply cleanly"; rm -rf $(ECO_SRC); exit 1; fi
	@grep '^patching file' $(ECO_DIR)/patch.log
	touch $@

eco-sources: $(ECO_DIR)/src.applied

# synthesis of the patched top, with the frozen top's script and options
$(ECO_STAMPS)/synth.sha: $(ECO_DIR)/src.applied FORCE
	$(call stamp,$(ECO_TOP_RTL) sdc/rtmr_top.func.sdc $(SYNTH_SCRIPT) tools/libraries.tcl tools/tools.mk,$(SYNTH_OPTIONS))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top $(@D) $(SYNTH_OPTIONS) $(ECO_TOP_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@sed -n '2,4p' $(@D)/results.txt | paste -sd ' '

eco-synth: $(ECO_NETLIST)

# the cones that differ, as edits of the frozen top's layout
ECO_LEFS = $(FLOW_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(LANE_BUILD)/rtmr_lane.lef
ECO_LIBERTY = $(sort $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib*))))
ECO_EDITS := $(ECO_FLOW)/eco.edits
ECO_PREFIX := $(ECO_NAME)_
export ECO_FLOW ECO_EDITS ECO_PREFIX

# the stages' scripts take their thread count from here
$(ECO_FLOW)/%: export FLOW_THREADS := $(THREADS)

$(ECO_STAMPS)/%.sha: FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(ECO_STAMPS)/cones.sha: $(TOP_NETLIST) $(ECO_NETLIST) $(TOP_BUILD)/final.v scripts/eco_cones.py
$(ECO_EDITS): $(ECO_STAMPS)/cones.sha
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --frozen $(TOP_NETLIST) --new $(ECO_NETLIST) --layout $(TOP_BUILD)/final.v \
	    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --folder $(@D) \
	    --edits $@ --report $(@D)/eco.cones > $(@D)/eco_cones.log 2>&1 || { tail -20 $(@D)/eco_cones.log; exit 1; }
	@sed -n '3,6p' $(@D)/eco.cones

# cones into the database, placement of the new cells, their clocks and the repair
ECO_TOP_FLOW := flow/top/eco_procedures.tcl $(TOP_FLOW) $(TOP_BUILD)/6_final.odb

$(ECO_STAMPS)/eco-edit.sha: $(ECO_EDITS) flow/top/eco.tcl $(ECO_TOP_FLOW)
$(ECO_FLOW)/eco_4_repair.odb: $(ECO_STAMPS)/eco-edit.sha
	$(PNR) flow/top/eco.tcl > $(@D)/eco_edit.log 2>&1 || { tail -20 $(@D)/eco_edit.log; exit 1; }
	@grep '^eco:' $(@D)/eco_edit.log
	@cat $(@D)/eco_4_repair.slack

# the nets that lost their wires, routed on the frozen wiring
$(ECO_STAMPS)/eco-route.sha: $(ECO_FLOW)/eco_4_repair.odb flow/top/eco_route.tcl flow/top/eco_procedures.tcl tools/eco_routed_repair.tcl $(TOP_FLOW)
$(ECO_FLOW)/eco_5_route.odb: $(ECO_STAMPS)/eco-route.sha
	$(PNR) flow/top/eco_route.tcl > $(@D)/eco_route.log 2>&1 || { tail -20 $(@D)/eco_route.log; exit 1; }
	@grep '^eco:' $(@D)/eco_route.log
	@grep "Number of violations" $(@D)/eco_route.log | tail -1
	@cat $(@D)/eco_5_route.slack

# fill, checks, netlist, parasitics and the report against the frozen top
$(ECO_STAMPS)/eco-finish.sha: $(ECO_FLOW)/eco_5_route.odb flow/top/eco_finish.tcl flow/top/eco_procedures.tcl $(TOP_FLOW)
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_STAMPS)/eco-finish.sha
	$(PNR) flow/top/eco_finish.tcl > $(@D)/eco_finish.log 2>&1 || { tail -20 $(@D)/eco_finish.log; exit 1; }
	@cat $(@D)/eco_6_final.cells $(@D)/eco_6_final.slack

# the GDS, merged with the lanes' as the frozen top's is
$(ECO_STAMPS)/eco-gds.sha: $(ECO_FLOW)/final.def $(LANE_BUILD)/final.gds flow/gds.py
$(ECO_FLOW)/final.gds: $(ECO_STAMPS)/eco-gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(ECO_FLOW)/final.def -rd output=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(FLOW_CELL_GDS) $(abspath $(LANE_BUILD)/final.gds)" \
	    -rd allow_empty=fakeregfile_32x46 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# cells and nets against the frozen top's DEF, wiring included
$(ECO_STAMPS)/eco-changes.sha: $(TOP_BUILD)/final.def $(ECO_FLOW)/final.def scripts/eco_changes.py
$(ECO_FLOW)/eco_6_final.changes: $(ECO_STAMPS)/eco-changes.sha
	$(PYTHON) scripts/eco_changes.py $(TOP_BUILD)/final.def $(ECO_FLOW)/final.def --output $@

# the ECO's report: changes against the frozen top, then slack on the extracted wires
$(ECO_FLOW)/eco.report: $(ECO_FLOW)/eco_6_final.changes $(ECO_FLOW)/final.spef
	{ cat $(ECO_FLOW)/eco_6_final.changes; grep -E '^(nets_routed_anew|router_drc) ' $(ECO_FLOW)/eco_6_final.cells; \
	    echo; cat $(ECO_FLOW)/eco_6_final.slack; } > $@

eco-final: $(ECO_FLOW)/final.gds $(ECO_FLOW)/eco.report
	@cat $(ECO_FLOW)/eco.report

# equivalence of the ECO's final netlist with the patched RTL, with the new synthesis as hints
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW)/final.v $(ECO_NETLIST)
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	cp -r $(ECO_FLOW)/final.v $(ECO_SYNTH)/stages $(ECO_EQUIV_DIR)/inputs/
	$(SYNTH) tools/eco_equiv.tcl $(ECO_EQUIV_DIR) $(EQUIV_OPTIONS) $(ECO_TOP_RTL) > $(ECO_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	cd "$$(realpath $(ECO_EQUIV_DIR))" && { $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status; }

# picture of the routed ECO top, drawn as the frozen top's is
runs/rtmr_top_eco1_routed.png: $(ECO_FLOW)/final.def $(LANE_BUILD)/rtmr_lane.lef flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS=$(LANE_BUILD)/rtmr_lane.lef PICTURE_WIDTH=560 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/picture_routed.log 2>&1

# the removed gates in the except list of the ECO's sign-off configuration
.PHONY: eco-except
eco-except: $(ECO_FLOW)/final.def
	$(PYTHON) scripts/eco_except.py $(TOP_BUILD)/final.def $(ECO_FLOW)/final.def signoff/rtmr_top_$(ECO_NAME).toml

# the list check on a copy of the configuration with one removed gate left out, which must fail
.PHONY: eco-except-case
eco-except-case: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_DIR)/except_case
	@$(PYTHON) scripts/eco_except.py $(TOP_BUILD)/final.def $(ECO_FLOW)/final.def signoff/rtmr_top_$(ECO_NAME).toml --check
	@sed '/left without loads (written by/{n;s/"[^"]*", //;}' signoff/rtmr_top_$(ECO_NAME).toml > $(ECO_DIR)/except_case/short.toml
	@if $(PYTHON) scripts/eco_except.py $(TOP_BUILD)/final.def $(ECO_FLOW)/final.def $(ECO_DIR)/except_case/short.toml --check \
	    > $(ECO_DIR)/except_case/short.log 2>&1; then echo "FAIL a list short of one gate passed the check"; exit 1; \
	else echo "list short of one gate rejected: $$(tail -1 $(ECO_DIR)/except_case/short.log)"; fi

# The deskew ECO's cases, each a scenario of the patched bench that names its own check. On release
# 1.2's RTL, with the full-buffer rule bound to its deskew, each case's run must fail in that check
# and in nothing ahead of the run's first case. On the patched RTL every run of the ECO's bench passes.
ECO_CASES := 1:deskew_full:full_buffer 1/E-5:deskew_stall:full_buffer 2:reform_header:point_given_up \
    3:header_twice:two_invalid_headers 4/E-1:eieos_header:second_EIEOS_with_an_invalid_header \
    5/E-2:drain_end:drain_end 6/E-4:drain_header:start_inside_the_drain E-3:reform_header:close_points \
    2/x1:reform_x1:noted_x1_lane
ECO_CASE_SCENARIOS := $(foreach item,$(ECO_CASES),$(word 2,$(subst :, ,$(item))))
ECO_CASES_DIR := $(BUILD)/eco_cases
ECO_CASE_BENCH = $(ECO_SRC)/model/rtmr_model_pkg.sv $(ECO_SRC)/tb/rtmr_top_tb.sv
ECO_CASE_RUNS := python3 -c 'import json; print("\n".join(json.load(open("eco/rtmr_top_eco1.json"))["bench"]["plusargs"]))'
ECO_FROZEN_PROGRAM := $(ECO_CASES_DIR)/frozen/$(BENCH_TOP)
ECO_PATCHED_PROGRAM := $(ECO_CASES_DIR)/patched/$(BENCH_TOP)

$(ECO_FROZEN_PROGRAM): $(ECO_DIR)/src.applied $(TOP_RTL) $(MODELS) tests/cases/frozen_deskew_full.sv tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(call VERILATE,$(BENCH_TOP),$(@D)/objects,$(abspath $@),$(TOP_RTL) $(MODELS) $(ECO_CASE_BENCH) tests/cases/frozen_deskew_full.sv) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(ECO_PATCHED_PROGRAM): $(ECO_DIR)/src.applied $(MODELS) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(call VERILATE,$(BENCH_TOP),$(@D)/objects,$(abspath $@),$(ECO_TOP_RTL) $(MODELS) $(ECO_CASE_BENCH)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: eco-cases
eco-cases: $(ECO_FROZEN_PROGRAM) $(ECO_PATCHED_PROGRAM)
	@rm -f $(ECO_CASES_DIR)/*/*.log; \
	$(ECO_CASE_RUNS) | { failed=0; \
	while read -r arguments; do \
	    test=$${arguments%% *}; test=$${test#+test=}; log=$(ECO_CASES_DIR)/patched/$$test.log; \
	    $(ECO_PATCHED_PROGRAM) $$arguments +period_ns=0.941 > $$log 2>&1 || echo "BENCH FAIL exit $$?" >> $$log; \
	    if ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then echo "FAIL patched RTL: $$arguments ($$log)"; failed=1; fi; \
	done; exit $$failed; }; patched=$$?; \
	passed=0; failed=0; \
	for item in $(ECO_CASES); do \
	    case=$${item%%:*}; rest=$${item#*:}; scenario=$${rest%%:*}; check=$$(echo $${rest#*:} | tr _ ' '); \
	    arguments=$$($(ECO_CASE_RUNS) | grep -E "[=,]$$scenario(,|$$)"); \
	    test=$${arguments%% *}; test=$${test#+test=}; frozen=$(ECO_CASES_DIR)/frozen/$$test.log; \
	    if [ -z "$$arguments" ]; then echo "FAIL case $$case: no run of the ECO's bench has $$scenario"; failed=$$((failed + 1)); continue; fi; \
	    if [ ! -f $$frozen ]; then $(ECO_FROZEN_PROGRAM) $$arguments +period_ns=0.941 > $$frozen 2>&1; fi; \
	    before=$$(sed -n -E "/^run ($(subst $(space),|,$(ECO_CASE_SCENARIOS))) seed/q;p" $$frozen | grep -m1 -E '^BENCH FAIL|Assertion failed'); \
	    line=$$(sed -n "/^run $$scenario seed/,/^CASE $$scenario /p" $$frozen | grep -m1 "^BENCH FAIL .* $$check: "); \
	    result=$$(grep -m1 "^CASE $$scenario " $(ECO_CASES_DIR)/patched/$$test.log); \
	    if [ -z "$$line" ] || [ -n "$$before" ] || grep -qx 'BENCH PASS' $$frozen; then \
	        echo "FAIL case $$case, $$scenario: release 1.2 gives no '$$check' failure of its own ($$frozen)"; failed=$$((failed + 1)); \
	    elif [ "$${result#CASE $$scenario }" != "PASS, 0 failures" ]; then \
	        echo "FAIL case $$case, $$scenario: $${result:-no verdict} on the patched RTL ($$arguments)"; failed=$$((failed + 1)); \
	    else \
	        echo "case $$case $$scenario ($$arguments): release 1.2 fails at$${line#BENCH FAIL}, the patched RTL passes"; passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$patched -eq 0

# The same measurements on the ECO top: its netlist and parasitics, the patched RTL and bench,
# and folders of its own. The lanes are the frozen ones. The synthesis options are passed on,
# since the stamps of both syntheses hold them. The ECO's netlists are marked old, so that the
# sub-make never remakes them, or the frozen top, through the flow's rules for those names.
ECO_CHECK_VARS = TOP_BUILD=$(ECO_FLOW) TOP_NETLIST=$(ECO_NETLIST) MEASURE_DIR=$(ECO_DIR)/measure \
    SIMTESTS=$(ECO_DIR)/simtests LATENCY_DIR=$(ECO_DIR)/latency SCAN_TOP_NETLIST=$(ECO_FLOW)/final.v \
    LATENCY_TOP_NETLIST=$(ECO_FLOW)/final.v TOP_RTL="$(ECO_TOP_RTL)" \
    BENCH_FILES="$(ECO_SRC)/model/rtmr_model_pkg.sv $(ECO_SRC)/tb/rtmr_top_tb.sv"
ECO_CHECK_OLD = $(addprefix -o ,$(ECO_NETLIST) $(addprefix $(ECO_FLOW)/final.,v def spef odb gds))

eco-checks: eco-final
	$(MAKE) -k --no-print-directory $(ECO_CHECK_OLD) $(ECO_CHECK_VARS) measure-flat measure-skew measure-gray \
	    measure-cells reset-sim scan-shift-top idle-power latency

