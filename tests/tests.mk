.PHONY: simtests reset-sim reset-sim-case scan-cells scan-shift scan-shift-lane scan-shift-top scan-shift-case \
	power-activity idle-power idle-power-case

SIMTESTS := $(BUILD)/simtests
YOSYS ?= yosys
STA ?= sta
PYTHON ?= python3

simtests: reset-sim reset-sim-case scan-shift scan-shift-case idle-power idle-power-case

# four-state reset simulation of the top RTL from an unknown state, receive clocks stopped
RESET_SEEDS := 1 2 3 4
RESET_FILES = $(TOP_RTL) $(MODELS) tests/reset/rtmr_reset_tb.sv

reset-sim:
	@mkdir -p $(SIMTESTS)/reset
	@for seed in $(RESET_SEEDS); do \
	    log=$(SIMTESTS)/reset/seed_$$seed.log; \
	    $(SIM) $(RESET_FILES) --top rtmr_reset_tb +seed=$$seed > $$log 2>&1; status=$$?; \
	    echo "seed $$seed: $$(grep -h '^unknown control outputs' $$log), exit $$status"; \
	    if [ $$status -ne 0 ] || ! grep -qx 'RESET PASS' $$log; then tail -20 $$log; exit 1; fi; \
	done

# the bench must report unknown outputs when a reset pin is left undriven
reset-sim-case:
	@mkdir -p $(SIMTESTS)/reset
	@log=$(SIMTESTS)/reset/case.log; \
	$(SIM) $(RESET_FILES) --top rtmr_reset_tb -f tests/cases/reset_core_floating.f > $$log 2>&1; status=$$?; \
	count=$$(sed -n 's/^unknown control outputs: //p' $$log); \
	if [ $$status -ne 0 ] && [ -n "$$count" ] && [ "$$count" -gt 0 ]; then \
	    echo "tests/cases/reset_core_floating.f rejected: $$count unknown control outputs"; \
	else echo "FAIL tests/cases/reset_core_floating.f was not rejected (exit $$status, count '$$count')"; exit 1; fi

# scan shift through every chain of the final netlists, with cell models read from the kit's Liberty
KIT_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELLS := $(SIMTESTS)/cells/asap7_cells.v
SCAN_MODELS := model/cells/ICGx2_ASAP7_75t_L.sv model/fakeregfile_32x46.sv
SCAN_LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/flow48/rtmr_lane/final.v) $(BUILD)/flow/rtmr_lane/final.v)
SCAN_LANE_PLACED ?= $(wildcard $(dir $(SCAN_LANE_NETLIST))3_place.v)
SCAN_TOP_NETLIST ?= $(BUILD)/flow/rtmr_top/final.v
SCAN_SHIFT = SIM="$(SIM)" $(PYTHON) scripts/scan_shift.py

# the clock gate has a state table, which the reader skips, so it comes from model/cells
KIT_LIBERTY_READS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,read_liberty -ignore_miss_func \
    $(firstword $(sort $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)));) \
    read_liberty -ignore_miss_func $(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib;)

$(SCAN_CELLS):
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(strip $(KIT_LIBERTY_READS)) write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -5 $(@D)/cells.log; exit 1; }

scan-cells: $(SCAN_CELLS)

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SCAN_CELLS)
	@test -f $(SCAN_LANE_NETLIST) || { echo "FAIL no routed lane netlist $(SCAN_LANE_NETLIST)"; exit 1; }
	$(SCAN_SHIFT) $(SCAN_LANE_NETLIST) --top rtmr_lane --chains 0:3 --cells $(SCAN_CELLS) --models $(SCAN_MODELS) \
	    --work $(SIMTESTS)/scan_lane_final
	$(if $(SCAN_LANE_PLACED),$(SCAN_SHIFT) $(SCAN_LANE_PLACED) --top rtmr_lane --chains 0:3 --cells $(SCAN_CELLS) \
	    --models $(SCAN_MODELS) --work $(SIMTESTS)/scan_lane_placed)

# the lanes are empty models here, so only the top's own chains shift
scan-shift-top: $(SCAN_CELLS)
	@test -f $(SCAN_TOP_NETLIST) || { echo "FAIL no top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	$(SCAN_SHIFT) $(SCAN_TOP_NETLIST) --top rtmr_top --chains 32:35 --cells $(SCAN_CELLS) --models $(SCAN_MODELS) \
	    --stub $(SCAN_LANE_NETLIST) rtmr_lane --work $(SIMTESTS)/scan_top

scan-shift-case: $(SCAN_CELLS)
	@if $(SCAN_SHIFT) $(SCAN_LANE_NETLIST) --top rtmr_lane --chains 0:3 --cells $(SCAN_CELLS) --models $(SCAN_MODELS) \
	    --work $(SIMTESTS)/scan_case --break-case tests/cases/scan_chain_broken.json > $(SIMTESTS)/scan_case.log 2>&1; then \
	    echo "FAIL tests/cases/scan_chain_broken.json passed the scan shift check"; exit 1; \
	elif grep -q 'shifts through -1 stages' $(SIMTESTS)/scan_case.log; then \
	    echo "tests/cases/scan_chain_broken.json rejected: $$(grep -c '^FAIL' $(SIMTESTS)/scan_case.log) findings"; \
	else echo "FAIL tests/cases/scan_chain_broken.json stopped for another reason"; tail -5 $(SIMTESTS)/scan_case.log; exit 1; fi

# switching activity from the top testbench, one window at full load and one with every link idle
POWER_DIR := $(SIMTESTS)/power
POWER_PROGRAM := $(POWER_DIR)/rtmr_power_tb
POWER_FILES = $(TOP_RTL) $(MODELS) $(BENCH_FILES) tests/power/rtmr_power_tb.sv

$(POWER_PROGRAM): $(POWER_FILES) tests/tests.mk
	@mkdir -p $(@D)
	rm -rf $(@D)/objects
	$(call VERILATE,rtmr_power_tb,$(@D)/objects,$(abspath $@),--trace --trace-max-array 64 $(POWER_FILES)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(POWER_DIR)/full.vcd: $(POWER_PROGRAM)
	cd $(@D) && ./rtmr_power_tb +test=workload +power_state=full +power_vcd=full.vcd +settle_ns=500 +window_ns=600 > full.log 2>&1 \
	    || { tail -20 full.log; exit 1; }
	@grep '^POWER WINDOW' $(@D)/full.log

$(POWER_DIR)/idle.vcd: $(POWER_PROGRAM)
	cd $(@D) && ./rtmr_power_tb +test=idle +power_state=idle +power_vcd=idle.vcd +settle_ns=50 +window_ns=200 > idle.log 2>&1 \
	    || { tail -20 idle.log; exit 1; }
	@grep '^POWER WINDOW' $(@D)/idle.log

power-activity: $(POWER_DIR)/full.vcd $(POWER_DIR)/idle.vcd

# standard-cell power at the typical corner, routed lane with its parasitics, in both states
POWER_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)
POWER_LANE_SPEF ?= $(dir $(POWER_LANE_NETLIST))final.spef
POWER_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
POWER_TOP_SPEF ?= $(wildcard $(dir $(POWER_TOP_NETLIST))final.spef)
POWER_TOP_LIBERTY := $(abspath $(dir $(POWER_LANE_NETLIST))rtmr_lane_typical.lib) $(KIT_LIBERTY_DIR)/fakeregfile_32x46.lib
POWER_LANES := 0 1 2 3 4 5 6 7
POWER_SCRIPTS := scripts/power_activity.py scripts/idle_power.tcl

# $(call power_level,NAME,STATE,SCOPE,NETLIST,TOP,SPEF,LIBERTY)
define power_level
$(POWER_DIR)/$(1)_$(2).rpt: $(POWER_DIR)/$(2).vcd $(4) $(POWER_SCRIPTS)
	$(PYTHON) scripts/power_activity.py $(POWER_DIR)/$(2).vcd --log $(POWER_DIR)/$(2).log --scope $(3) \
	    --netlist $(4) --top $(5) --tcl $(POWER_DIR)/$(1)_$(2).tcl
	POWER_NETLIST=$(4) POWER_TOP=$(5) POWER_SPEF="$(6)" POWER_LIBERTY="$(7)" POWER_ACTIVITY=$(POWER_DIR)/$(1)_$(2).tcl \
	    POWER_REPORT=$$@ $(STA) -no_splash -exit scripts/idle_power.tcl > $(POWER_DIR)/$(1)_$(2).sta.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(1)_$(2).sta.log; exit 1; }
endef

$(foreach lane,$(POWER_LANES),$(foreach state,full idle,$(eval $(call power_level,lane$(lane),$(state),rtmr_power_tb.bench.dut.u_lane$(lane),$(POWER_LANE_NETLIST),rtmr_lane,$(POWER_LANE_SPEF),))))
$(foreach state,full idle,$(eval $(call power_level,top,$(state),rtmr_power_tb.bench.dut,$(POWER_TOP_NETLIST),rtmr_top,$(POWER_TOP_SPEF),$(POWER_TOP_LIBERTY))))

POWER_CHECK = $(PYTHON) scripts/idle_power_check.py --lane-full $(POWER_LANES:%=$(POWER_DIR)/lane%_full.rpt) \
    --lane-idle $(POWER_LANES:%=$(POWER_DIR)/lane%_idle.rpt) --top-full $(POWER_DIR)/top_full.rpt

idle-power: $(POWER_LANES:%=$(POWER_DIR)/lane%_full.rpt) $(POWER_LANES:%=$(POWER_DIR)/lane%_idle.rpt) $(POWER_DIR)/top_full.rpt $(POWER_DIR)/top_idle.rpt
	@test -f $(POWER_TOP_NETLIST) || { echo "FAIL no top netlist $(POWER_TOP_NETLIST)"; exit 1; }
	$(POWER_CHECK) --top-idle $(POWER_DIR)/top_idle.rpt | tee $(POWER_DIR)/idle_power.txt

# a made-up idle report of the top, far over the limit, must be rejected, and so must a netlist
# with a register outside the bench's array and one the bench does not have
UNMATCHED_CASE := tests/cases/power_unmatched
idle-power-case: $(POWER_LANES:%=$(POWER_DIR)/lane%_full.rpt) $(POWER_LANES:%=$(POWER_DIR)/lane%_idle.rpt) $(POWER_DIR)/top_full.rpt
	@if $(POWER_CHECK) --top-idle tests/cases/power_idle_made_up.rpt > $(POWER_DIR)/case.log 2>&1; then \
	    echo "FAIL tests/cases/power_idle_made_up.rpt passed the idle power check"; exit 1; \
	elif grep -q '^FAIL rtmr_top: idle' $(POWER_DIR)/case.log; then \
	    echo "tests/cases/power_idle_made_up.rpt rejected: $$(grep -m1 '^FAIL' $(POWER_DIR)/case.log)"; \
	else echo "FAIL tests/cases/power_idle_made_up.rpt stopped for another reason"; cat $(POWER_DIR)/case.log; exit 1; fi
	@if $(PYTHON) scripts/power_activity.py $(UNMATCHED_CASE)/bench.vcd --log $(UNMATCHED_CASE)/window.txt --scope bench.dut \
	    --netlist $(UNMATCHED_CASE)/netlist.v --top store --tcl $(POWER_DIR)/case_unmatched.tcl > $(POWER_DIR)/case_unmatched.log 2>&1; then \
	    echo "FAIL $(UNMATCHED_CASE) passed the activity map"; exit 1; \
	elif grep -q '^FAIL bench.dut: 2 registers match no RTL bit' $(POWER_DIR)/case_unmatched.log; then \
	    echo "$(UNMATCHED_CASE) rejected: $$(grep -m1 '^FAIL' $(POWER_DIR)/case_unmatched.log)"; \
	else echo "FAIL $(UNMATCHED_CASE) stopped for another reason"; cat $(POWER_DIR)/case_unmatched.log; exit 1; fi
