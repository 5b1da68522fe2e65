.PHONY: measure measure-lane-gray measure-flat measure-skew measure-gray measure-cells measure-growth measure-growth-lane measure-growth-top measure-growth-bad measure-bad measure-flat-bad measure-skew-bad measure-gray-bad measure-cells-bad measure-flat-reference-bad measure-flat-exception-bad

ifndef PNR
$(error PNR is not set: the place-and-route tool comes from tools/tools.mk)
endif

PYTHON ?= python3
MEASURE_DIR := $(BUILD)/measure
CLEAN_DIRS += $(MEASURE_DIR)
MEASURE_CORNERS := SS FF
MEASURE_MODES := func scan
MEASURE_SCRIPTS := scripts/measure_timing.tcl flow/common.tcl
MEASURE_SDC_DIR ?= sdc

# the routed lane: the newest final.spef among these folders
MEASURE_LANE_DIRS ?= $(FLOW_BUILD)/rtmr_lane
MEASURE_LANE_DIR := $(patsubst %/final.spef,%,$(firstword $(shell ls -t $(addsuffix /final.spef,$(MEASURE_LANE_DIRS)) 2>/dev/null)))
MEASURE_LANE_NETLIST := $(MEASURE_LANE_DIR)/final.v
MEASURE_LANE_SPEF := $(MEASURE_LANE_DIR)/final.spef

# The routed top once it has its netlist and parasitics, else its newest database with wires
# estimated from the global routes or the placement. The top is read as it was placed, on the
# lane's abstract from LANE_BUILD.
ifneq ($(wildcard $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef),)
MEASURE_TOP_NETLIST := $(TOP_BUILD)/final.v
MEASURE_TOP_SPEF := $(TOP_BUILD)/final.spef
MEASURE_TOP_PARASITICS := extracted
else
MEASURE_TOP_DB := $(firstword $(shell ls -t $(wildcard $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/3_place.odb) 2>/dev/null))
MEASURE_TOP_NETLIST := $(MEASURE_DIR)/top/top_estimated.v
MEASURE_TOP_SPEF := $(MEASURE_DIR)/top/top_estimated.spef
MEASURE_TOP_PARASITICS := estimated_from_$(basename $(notdir $(MEASURE_TOP_DB)))
endif
MEASURE_TOP_DEF := $(firstword $(shell ls -t $(wildcard $(TOP_BUILD)/final.def $(TOP_BUILD)/5_2_route.def $(TOP_BUILD)/5_1_grt.def $(TOP_BUILD)/4_cts.def $(TOP_BUILD)/3_place.def) 2>/dev/null))

# The flow's outputs are read as they stand and never rebuilt from here: each session reruns
# when the hash of what it reads changes, and fails when a file is missing.
define measure_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(MEASURE_DIR)/stamps/lane.sha: FORCE
	$(call measure_stamp,$(MEASURE_LANE_NETLIST) $(MEASURE_LANE_SPEF))

$(MEASURE_DIR)/stamps/top_database.sha: FORCE
	$(call measure_stamp,$(or $(MEASURE_TOP_DB),$(TOP_BUILD)/3_place.odb) $(LANE_BUILD)/rtmr_lane_slow.lib)

$(MEASURE_DIR)/stamps/top.sha: FORCE $(if $(MEASURE_TOP_DB),$(MEASURE_TOP_NETLIST))
	$(call measure_stamp,$(MEASURE_TOP_NETLIST) $(MEASURE_TOP_SPEF))

$(MEASURE_DIR)/top/top_estimated.v $(MEASURE_DIR)/top/top_estimated.spef &: $(MEASURE_DIR)/stamps/top_database.sha scripts/top_parasitics.tcl
	@mkdir -p $(@D)
	MEASURE_TOP_DB=$(MEASURE_TOP_DB) MEASURE_OUT=$(@D) MEASURE_LANE_LIB=$(LANE_BUILD)/rtmr_lane_slow.lib \
	    $(PNR) scripts/top_parasitics.tcl > $(@D)/top_parasitics.log 2>&1 || { tail -20 $(@D)/top_parasitics.log; exit 1; }

# one session for each level, mode and corner
MEASURE_ENV = MEASURE_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) MEASURE_REPORT=$@ \
    MEASURE_LANE_NETLIST=$(MEASURE_LANE_NETLIST) MEASURE_LANE_SPEF=$(MEASURE_LANE_SPEF) MEASURE_SDC_DIR=$(MEASURE_SDC_DIR)

$(MEASURE_DIR)/lane_%.rpt: $(MEASURE_DIR)/stamps/lane.sha $(MEASURE_SCRIPTS) $(wildcard $(MEASURE_SDC_DIR)/rtmr_lane.*.sdc)
	@mkdir -p $(@D)
	@echo "lane from $(MEASURE_LANE_DIR)"
	MEASURE_LEVEL=lane $(MEASURE_ENV) $(PNR) scripts/measure_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

$(MEASURE_DIR)/flat_%.rpt: $(MEASURE_DIR)/stamps/lane.sha $(MEASURE_DIR)/stamps/top.sha $(MEASURE_SCRIPTS) $(wildcard $(MEASURE_SDC_DIR)/rtmr_*.func.sdc $(MEASURE_SDC_DIR)/rtmr_*.scan.sdc)
	@mkdir -p $(@D)
	@echo "lane from $(MEASURE_LANE_DIR), top parasitics $(MEASURE_TOP_PARASITICS)"
	MEASURE_LEVEL=flat $(MEASURE_ENV) MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	    MEASURE_TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) $(PNR) scripts/measure_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

# launch clock paths of every synchronizer bus, for the Gray-bus spread
$(MEASURE_DIR)/lane_%.clocks: $(MEASURE_DIR)/stamps/lane.sha scripts/gray_clock_paths.tcl flow/common.tcl $(wildcard $(MEASURE_SDC_DIR)/rtmr_lane.*.sdc)
	@mkdir -p $(@D)
	MEASURE_LEVEL=lane $(MEASURE_ENV) $(PNR) scripts/gray_clock_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(MEASURE_DIR)/flat_%.clocks: $(MEASURE_DIR)/stamps/lane.sha $(MEASURE_DIR)/stamps/top.sha scripts/gray_clock_paths.tcl flow/common.tcl $(wildcard $(MEASURE_SDC_DIR)/rtmr_top.*.sdc)
	@mkdir -p $(@D)
	MEASURE_LEVEL=flat $(MEASURE_ENV) MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	    $(PNR) scripts/gray_clock_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

LANE_FUNC_REPORTS := $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/lane_func_$(corner).rpt)
LANE_FUNC_CLOCKS := $(LANE_FUNC_REPORTS:.rpt=.clocks)
FLAT_FUNC_REPORTS := $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/flat_func_$(corner).rpt)
FLAT_FUNC_CLOCKS := $(FLAT_FUNC_REPORTS:.rpt=.clocks)
FLAT_REPORTS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/flat_$(mode)_$(corner).rpt))

# the figures
measure-lane-gray: $(LANE_FUNC_REPORTS) $(LANE_FUNC_CLOCKS)
	set -o pipefail; $(PYTHON) scripts/gray_buses.py $(LANE_FUNC_REPORTS) --clock-paths $(LANE_FUNC_CLOCKS) | tee $(MEASURE_DIR)/gray_buses_lane.txt

measure-flat: $(FLAT_REPORTS)
	$(PYTHON) scripts/flat_timing.py $^

measure-skew: $(FLAT_FUNC_REPORTS)
	set -o pipefail; $(PYTHON) scripts/clock_skew.py $^ | tee $(MEASURE_DIR)/clock_skew.txt

measure-gray: $(LANE_FUNC_REPORTS) $(FLAT_FUNC_REPORTS) $(LANE_FUNC_CLOCKS) $(FLAT_FUNC_CLOCKS)
	set -o pipefail; $(PYTHON) scripts/gray_buses.py $(LANE_FUNC_REPORTS) $(FLAT_FUNC_REPORTS) \
	    --clock-paths $(LANE_FUNC_CLOCKS) $(FLAT_FUNC_CLOCKS) | tee $(MEASURE_DIR)/gray_buses.txt

measure-cells: $(MEASURE_DIR)/stamps/top.sha
	$(PYTHON) scripts/cell_mix.py --lane-netlist $(MEASURE_LANE_NETLIST) --top-netlist $(MEASURE_TOP_NETLIST) \
	    --lane-def $(MEASURE_LANE_DIR)/final.def --lane-lef $(MEASURE_LANE_DIR)/rtmr_lane.lef --top-def $(MEASURE_TOP_DEF)

# growth from the synthesized netlist to each layout of the flow, by class of added cell
GROWTH_LEFS = $(foreach flavour,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef))
GROWTH_STAGES := placed=3_place cts=4_cts grt=5_1_grt routed=5_2_route final=final

measure-growth-lane measure-growth-top: measure-growth-%: FORCE
	@mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(PYTHON) scripts/cell_growth.py --module rtmr_$* --synthesized $(BUILD)/synth/rtmr_$*/synth.v \
	    --routed-netlist $(FLOW_BUILD)/rtmr_$*/final.v $(addprefix --lef ,$(GROWTH_LEFS)) \
	    $(foreach stage,$(GROWTH_STAGES),$(word 1,$(subst =, ,$(stage)))=$(FLOW_BUILD)/rtmr_$*/$(word 2,$(subst =, ,$(stage))).def) \
	    | tee $(MEASURE_DIR)/cell_growth_$*.txt

measure-growth: measure-growth-lane measure-growth-top

measure: measure-flat measure-skew measure-gray measure-cells measure-growth

# Each kept bad case must make its script fail, for the reason given:
# $(call measure_bad_case,NAME,COMMAND,EXPECTED LINE)
define measure_bad_case
	@mkdir -p $(MEASURE_DIR)
	@log=$(MEASURE_DIR)/$(1).log; \
	if $(2) > $$log 2>&1; then \
	    echo "FAIL $(1): the script passed a bad case"; exit 1; \
	elif grep -q '$(3)' $$log; then \
	    echo "$(1) rejected: $$(grep -m1 '$(3)' $$log)"; \
	else echo "FAIL $(1): the script failed for another reason"; tail -5 $$log; exit 1; fi
endef

measure-flat-bad:
	$(call measure_bad_case,measure_flat_bad,$(PYTHON) scripts/flat_timing.py tests/cases/measure_flat_bad.rpt,^FAIL core_clk hold WNS)

# a port budget on a clock that reaches no register of the top
REFERENCE_BAD_DIR := $(MEASURE_DIR)/reference_bad
measure-flat-reference-bad: $(MEASURE_DIR)/stamps/lane.sha $(MEASURE_DIR)/stamps/top.sha
	@mkdir -p $(REFERENCE_BAD_DIR)
	$(call measure_bad_case,measure_flat_reference_bad,MEASURE_LEVEL=flat MEASURE_MODE=func FLOW_CORNER=FF \
	    MEASURE_REPORT=$(REFERENCE_BAD_DIR)/flat_func_FF.rpt MEASURE_SDC_DIR=tests/cases/measure_flat_reference_bad \
	    MEASURE_LANE_NETLIST=$(MEASURE_LANE_NETLIST) MEASURE_LANE_SPEF=$(MEASURE_LANE_SPEF) \
	    MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	    MEASURE_TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) $(PNR) scripts/measure_timing.tcl,no register of the top on lane_clock)

# a lane exception on a register the lane does not hold, which no instance can take
EXCEPTION_BAD_DIR := $(MEASURE_DIR)/exception_bad
measure-flat-exception-bad: $(MEASURE_DIR)/stamps/lane.sha $(MEASURE_DIR)/stamps/top.sha
	@mkdir -p $(EXCEPTION_BAD_DIR)
	$(call measure_bad_case,measure_flat_exception_bad,MEASURE_LEVEL=flat MEASURE_MODE=func FLOW_CORNER=FF \
	    MEASURE_REPORT=$(EXCEPTION_BAD_DIR)/flat_func_FF.rpt MEASURE_SDC_DIR=tests/cases/measure_flat_exception_bad \
	    MEASURE_LANE_NETLIST=$(MEASURE_LANE_NETLIST) MEASURE_LANE_SPEF=$(MEASURE_LANE_SPEF) \
	    MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	    MEASURE_TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) $(PNR) scripts/measure_timing.tcl,^unplaced lane exception u_lane0 set_false_path -hold -to .get_cells u_lane0/u_rx_elastic.read_pointer_copy)

measure-skew-bad:
	$(call measure_bad_case,measure_skew_bad,$(PYTHON) scripts/clock_skew.py tests/cases/measure_skew_bad.rpt,^FAIL skew core_clk across partitions)

measure-gray-bad:
	$(call measure_bad_case,measure_gray_bad,$(PYTHON) scripts/gray_buses.py tests/cases/measure_gray_bad.rpt --clock-paths tests/cases/measure_gray_bad.clocks,^FAIL spread u_rx_elastic.u_write_gray_sync)

measure-cells-bad:
	$(call measure_bad_case,measure_cells_bad,$(PYTHON) scripts/cell_mix.py --lane-netlist tests/cases/measure_cells_bad/lane.v \
	    --top-netlist tests/cases/measure_cells_bad/top.v --lane-def tests/cases/measure_cells_bad/lane.def \
	    --lane-lef tests/cases/measure_cells_bad/lane.lef --top-def tests/cases/measure_cells_bad/top.def,^FAIL channel u_lane3 to u_lane4)

measure-growth-bad:
	$(call measure_bad_case,measure_growth_bad,$(PYTHON) scripts/cell_growth.py --module rtmr_lane \
	    --synthesized tests/cases/measure_growth_bad/synth.v --routed-netlist tests/cases/measure_growth_bad/final.v \
	    $(addprefix --lef ,$(GROWTH_LEFS)) final=tests/cases/measure_growth_bad/final.def,^FAIL.*1 added cells of no known class)

measure-bad: measure-flat-bad measure-flat-reference-bad measure-flat-exception-bad measure-skew-bad measure-gray-bad measure-cells-bad measure-growth-bad

# Latency from the elastic read to the transmit elastic write, and the SKP loop, on the RTL and
# on the routed netlists of both levels. The netlist run takes its cells from the kit's Liberty,
# as the scan shift simulation does.
.PHONY: latency latency-rtl latency-netlist latency-bad
LATENCY_DIR := $(BUILD)/latency
CLEAN_DIRS += $(LATENCY_DIR)
LATENCY_BENCH := model/rtmr_model_pkg.sv tests/latency/rtmr_latency_tb.sv
LATENCY_TOP_NETLIST ?= $(FLOW_BUILD)/rtmr_top/final.v
LATENCY_LANE_NETLIST ?= $(FLOW_BUILD)/rtmr_lane/final.v
# the cell models of the scan shift simulation, whose rule comes later
LATENCY_CELLS := $(or $(SIMTESTS),$(BUILD)/simtests)/cells/asap7_cells.v model/cells/ICGx2_ASAP7_75t_L.sv model/fakeregfile_32x46.sv
LATENCY_NETLIST_FILES := $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST) $(LATENCY_CELLS)

$(LATENCY_DIR)/rtl/rtmr_latency_tb: $(TOP_RTL) $(MODELS) $(LATENCY_BENCH)
	@mkdir -p $(@D)
	rm -rf $(@D)/objects
	$(call VERILATE,rtmr_latency_tb,$(@D)/objects,$(abspath $@),$(TOP_RTL) $(MODELS) $(LATENCY_BENCH)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LATENCY_DIR)/netlist/rtmr_latency_tb: $(LATENCY_NETLIST_FILES) $(LATENCY_BENCH)
	@mkdir -p $(@D)
	@for file in $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST); do echo "netlist $$file $$(date -u -r $$file +%Y-%m-%dT%H:%M:%S) sha256 $$(sha256sum $$file | cut -c1-16)"; done | tee $(@D)/inputs.txt
	rm -rf $(@D)/objects
	$(call VERILATE,rtmr_latency_tb,$(@D)/objects,$(abspath $@),$(LATENCY_NETLIST_FILES) rtl/common/rtmr_pkg.sv $(LATENCY_BENCH)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Each program runs with the lanes in phase, then with each lane 110 ps behind the one before,
# so that the member lanes read a word in different cycles.
# $(call latency_run,FOLDER)
define latency_run
	@cd $(1) && failed=0; for step in 0 0.11; do \
	    ./rtmr_latency_tb +phase_step_ns=$$step > run_$$step.log 2>&1; status=$$?; \
	    grep -E '^receive lanes|^  [0-9]+ words at|^LATENCY|^SKP loop|different cycles' run_$$step.log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'LATENCY PASS' run_$$step.log; then failed=1; fi; \
	done; test $$failed -eq 0
endef

latency-rtl: $(LATENCY_DIR)/rtl/rtmr_latency_tb
	$(call latency_run,$(LATENCY_DIR)/rtl)

latency-netlist: $(LATENCY_DIR)/netlist/rtmr_latency_tb
	@cat $(LATENCY_DIR)/netlist/inputs.txt
	$(call latency_run,$(LATENCY_DIR)/netlist)

latency: latency-rtl latency-netlist

# A limit below the measured latency must make the bench fail.
latency-bad: $(LATENCY_DIR)/rtl/rtmr_latency_tb
	@cd $(LATENCY_DIR)/rtl && if ./rtmr_latency_tb +limit=9 > bad.log 2>&1; then \
	    echo "FAIL the latency bench passed with a limit of 9 cycles"; exit 1; \
	elif grep -q '^LATENCY core_cycles [0-9]* limit 9 ' bad.log && grep -qx 'LATENCY FAIL' bad.log; then \
	    echo "latency bench rejected a limit of 9: $$(grep '^LATENCY core_cycles' bad.log)"; \
	else echo "FAIL the latency bench stopped for another reason"; tail -5 bad.log; exit 1; fi
