.PHONY: check-guards check-merge-views lane-floorplan lane-place lane-cts lane-route lane-final lane-views top-floorplan top-place top-cts top-route top-final place pictures check-floorplan check-floorplan-lane check-floorplan-top

ifndef PNR
$(error PNR is not set: the place-and-route tool comes from tools/tools.mk)
endif

OPENROAD ?= openroad
PYTHON ?= python3

FLOW_BUILD ?= build/flow
FLOW_LANE_NETLIST ?= build/synth/rtmr_lane/synth.v
FLOW_TOP_NETLIST ?= build/synth/rtmr_top/synth.v
LANE_BUILD := $(FLOW_BUILD)/rtmr_lane
TOP_BUILD := $(FLOW_BUILD)/rtmr_top
LANE_PLACED_DEF := $(LANE_BUILD)/3_place.def
TOP_PLACED_DEF := $(TOP_BUILD)/3_place.def
CLEAN_DIRS += $(FLOW_BUILD)/rtmr_lane $(FLOW_BUILD)/rtmr_top

export FLOW_LANE_NETLIST FLOW_TOP_NETLIST LANE_BUILD TOP_BUILD
export LANE_SDC := sdc/rtmr_lane.flow.sdc
export TOP_SDC := sdc/rtmr_top.flow.sdc

FLOW_COMMON := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# Each stage hangs on a stamp over its inputs, written with the Makefile's stamp, so it reruns when
# their content changes and not their dates. A new stamp takes the date of its newest input, so
# that a folder built before the stamps is judged by dates once and not rebuilt.
FLOW_STAMPS := $(FLOW_BUILD)/stamps

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D) && rm -f $@.first && { test -e $@ || touch $@.first; }
	$(call stamp,$(filter-out FORCE,$^),$*)
	@if [ -e $@.first ]; then touch -r "$$(ls -t $(filter-out FORCE,$^) | head -1)" $@ && rm $@.first; fi

# lane
lane-floorplan: $(LANE_BUILD)/2_pdn.odb
lane-place: $(LANE_PLACED_DEF)
LANE_VIEWS := $(LANE_BUILD)/rtmr_lane_slow.lib $(LANE_BUILD)/rtmr_lane_typical.lib $(LANE_BUILD)/rtmr_lane_fast.lib
lane-views: $(LANE_VIEWS)

$(FLOW_STAMPS)/lane-floorplan.sha: $(FLOW_LANE_NETLIST) flow/lane/floorplan.tcl $(FLOW_COMMON)
$(LANE_BUILD)/1_floorplan.odb: $(FLOW_STAMPS)/lane-floorplan.sha
	@mkdir -p $(@D)
	$(PNR) flow/lane/floorplan.tcl > $(@D)/1_floorplan.log 2>&1 || { tail -20 $(@D)/1_floorplan.log; exit 1; }
	@grep -h '^lane ' $(@D)/1_floorplan.log

$(FLOW_STAMPS)/lane-pdn.sha: $(LANE_BUILD)/1_floorplan.odb flow/lane/pdn.tcl flow/common.tcl
$(LANE_BUILD)/2_pdn.odb: $(FLOW_STAMPS)/lane-pdn.sha
	$(PNR) flow/lane/pdn.tcl > $(@D)/2_pdn.log 2>&1 || { tail -20 $(@D)/2_pdn.log; exit 1; }

$(FLOW_STAMPS)/lane-place.sha: $(LANE_BUILD)/2_pdn.odb flow/lane/place.tcl $(FLOW_COMMON) sdc/rtmr_lane.flow.sdc sdc/rtmr_lane.func.sdc
$(LANE_PLACED_DEF) $(LANE_BUILD)/3_place.odb &: $(FLOW_STAMPS)/lane-place.sha
	$(PNR) flow/lane/place.tcl > $(@D)/3_place.log 2>&1 || { tail -20 $(@D)/3_place.log; exit 1; }
	@cat $(@D)/3_place.slack

# clock tree and repair at both corners
LANE_SDC_FILES := sdc/rtmr_lane.flow.sdc sdc/rtmr_lane.func.sdc

$(FLOW_STAMPS)/lane-cts.sha: $(LANE_BUILD)/3_place.odb flow/lane/cts.tcl flow/common.tcl $(LANE_SDC_FILES)
$(LANE_BUILD)/4_cts.odb: $(FLOW_STAMPS)/lane-cts.sha
	$(PNR) flow/lane/cts.tcl > $(@D)/4_cts.log 2>&1 || { tail -20 $(@D)/4_cts.log; exit 1; }
	@cat $(@D)/4_cts.slack $(@D)/4_cts.clocks

# global routing must end without overflow
$(FLOW_STAMPS)/lane-global-route.sha: $(LANE_BUILD)/4_cts.odb flow/lane/global_route.tcl flow/common.tcl $(LANE_SDC_FILES)
$(LANE_BUILD)/5_1_grt.odb: $(FLOW_STAMPS)/lane-global-route.sha
	$(PNR) flow/lane/global_route.tcl > $(@D)/5_1_grt.log 2>&1 || { tail -20 $(@D)/5_1_grt.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(@D)/5_1_grt.log | tail -1
	@cat $(@D)/5_1_grt.slack

$(FLOW_STAMPS)/lane-detail-route.sha: $(LANE_BUILD)/5_1_grt.odb flow/lane/detail_route.tcl flow/common.tcl $(LANE_SDC_FILES)
$(LANE_BUILD)/5_2_route.odb: $(FLOW_STAMPS)/lane-detail-route.sha
	$(PNR) flow/lane/detail_route.tcl > $(@D)/5_2_route.log 2>&1 || { tail -20 $(@D)/5_2_route.log; exit 1; }
	@grep 'Number of violations' $(@D)/5_2_route.log | tail -1
	@cat $(@D)/5_2_route.slack

# fill, final checks, netlist, parasitics and abstract
$(FLOW_STAMPS)/lane-finish.sha: $(LANE_BUILD)/5_2_route.odb flow/lane/finish.tcl flow/common.tcl $(LANE_SDC_FILES)
$(LANE_BUILD)/6_final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/rtmr_lane.lef &: $(FLOW_STAMPS)/lane-finish.sha
	$(PNR) flow/lane/finish.tcl > $(@D)/6_final.log 2>&1 || { tail -20 $(@D)/6_final.log; exit 1; }
	@grep '^lane cells' $(@D)/6_final.log
	@cat $(@D)/6_final.slack $(@D)/6_final.clocks

# GDS merge with the platform's layer map and cell layouts
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FLOW_CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_STAMPS)/lane-gds.sha: $(LANE_BUILD)/final.def flow/gds.py
$(LANE_BUILD)/final.gds: $(FLOW_STAMPS)/lane-gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(LANE_BUILD)/final.def -rd output=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(FLOW_LEFS)" -rd cells="$(FLOW_CELL_GDS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_2_route.odb
lane-final: $(LANE_BUILD)/final.gds

# timing views of the routed lane, one corner and one mode a session: the functional view, and the
# shift view whose arcs on scan_clk join it, so that the top times the lanes' chains in scan too
LANE_VIEW_STAMPS := $(foreach view,slow typical fast,$(foreach mode,func scan,$(FLOW_STAMPS)/lane-view-$(view)-$(mode).sha))
$(LANE_VIEW_STAMPS): $(FLOW_STAMPS)/lane-view-%.sha: $(LANE_BUILD)/6_final.odb flow/views.tcl flow/common.tcl sdc/rtmr_lane.func.sdc sdc/rtmr_lane.scan.sdc
$(LANE_BUILD)/rtmr_lane_%.func.lib: $(FLOW_STAMPS)/lane-view-%-func.sha
	VIEW_LEVEL=rtmr_lane VIEW_NAME=$* VIEW_MODE=func FLOW_CORNER=$(VIEW_CORNER_$*) $(PNR) flow/views.tcl > $(@D)/views_$*_func.log 2>&1 || { tail -20 $(@D)/views_$*_func.log; exit 1; }
$(LANE_BUILD)/rtmr_lane_%.scan.lib: $(FLOW_STAMPS)/lane-view-%-scan.sha
	VIEW_LEVEL=rtmr_lane VIEW_NAME=$* VIEW_MODE=scan FLOW_CORNER=$(VIEW_CORNER_$*) $(PNR) flow/views.tcl > $(@D)/views_$*_scan.log 2>&1 || { tail -20 $(@D)/views_$*_scan.log; exit 1; }
.SECONDARY: $(foreach view,slow typical fast,$(foreach mode,func scan,$(LANE_BUILD)/rtmr_lane_$(view).$(mode).lib))
$(LANE_BUILD)/rtmr_lane_%.lib: $(LANE_BUILD)/rtmr_lane_%.func.lib $(LANE_BUILD)/rtmr_lane_%.scan.lib flow/merge_views.py
	$(PYTHON) flow/merge_views.py $(word 1,$^) $(word 2,$^) scan_clk $@

# The merge on two small views: the arcs on scan_clk and the clock pin's own must join, and a shift
# view with an arc on another clock must stop it.
MERGE_CASES := tests/cases/merge_views
check-merge-views: flow/merge_views.py $(MERGE_CASES)/func.lib $(MERGE_CASES)/scan.lib $(MERGE_CASES)/scan_bad.lib
	@mkdir -p $(FLOW_BUILD)/merge_views
	$(PYTHON) flow/merge_views.py $(MERGE_CASES)/func.lib $(MERGE_CASES)/scan.lib scan_clk $(FLOW_BUILD)/merge_views/good.lib
	@test "$$(grep -c 'related_pin : "scan_clk"' $(FLOW_BUILD)/merge_views/good.lib)" -eq 2 \
	    && test "$$(grep -c 'clock : true' $(FLOW_BUILD)/merge_views/good.lib)" -eq 2 \
	    && grep -q 'max_clock_tree_path' $(FLOW_BUILD)/merge_views/good.lib \
	    || { echo "FAIL the merged view lacks the shift view's arcs"; exit 1; }
	@if $(PYTHON) flow/merge_views.py $(MERGE_CASES)/func.lib $(MERGE_CASES)/scan_bad.lib scan_clk \
	    $(FLOW_BUILD)/merge_views/bad.lib > $(FLOW_BUILD)/merge_views/bad.log 2>&1; then \
	    echo "FAIL the merge took $(MERGE_CASES)/scan_bad.lib, whose output arc hangs on clk"; exit 1; \
	else echo "$(MERGE_CASES)/scan_bad.lib rejected: $$(tail -1 $(FLOW_BUILD)/merge_views/bad.log)"; fi

VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF

# top, on the lane's abstract and timing view
top-floorplan: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_PLACED_DEF)

$(FLOW_STAMPS)/top-floorplan.sha: $(FLOW_TOP_NETLIST) $(LANE_BUILD)/rtmr_lane.lef $(LANE_BUILD)/rtmr_lane_slow.lib flow/top/floorplan.tcl flow/top/procedures.tcl $(FLOW_COMMON)
$(TOP_BUILD)/1_floorplan.odb: $(FLOW_STAMPS)/top-floorplan.sha
	@mkdir -p $(@D)
	$(PNR) flow/top/floorplan.tcl > $(@D)/1_floorplan.log 2>&1 || { tail -20 $(@D)/1_floorplan.log; exit 1; }
	@grep -h '^top ' $(@D)/1_floorplan.log

$(FLOW_STAMPS)/top-pdn.sha: $(TOP_BUILD)/1_floorplan.odb flow/top/pdn.tcl flow/common.tcl scripts/grid_drop.tcl
$(TOP_BUILD)/2_pdn.odb: $(FLOW_STAMPS)/top-pdn.sha
	$(PNR) flow/top/pdn.tcl > $(@D)/2_pdn.log 2>&1 || { tail -20 $(@D)/2_pdn.log; exit 1; }

$(FLOW_STAMPS)/top-place.sha: $(TOP_BUILD)/2_pdn.odb flow/top/place.tcl tools/top_layout.tcl $(FLOW_COMMON) sdc/rtmr_top.flow.sdc sdc/rtmr_top.func.sdc
$(TOP_PLACED_DEF) $(TOP_BUILD)/3_place.odb &: $(FLOW_STAMPS)/top-place.sha
	$(PNR) flow/top/place.tcl > $(@D)/3_place.log 2>&1 || { tail -20 $(@D)/3_place.log; exit 1; }
	@cat $(@D)/3_place.slack

place: lane-place top-place

# top clock trunks, trees and repair at both corners, on the lanes' views
TOP_SDC_FILES := sdc/rtmr_top.flow.sdc sdc/rtmr_top.func.sdc
TOP_FLOW := flow/common.tcl flow/top/procedures.tcl $(TOP_SDC_FILES) $(LANE_BUILD)/rtmr_lane.lef $(LANE_VIEWS)

$(FLOW_STAMPS)/top-cts.sha: $(TOP_BUILD)/3_place.odb flow/top/cts.tcl $(TOP_FLOW)
$(TOP_BUILD)/4_cts.odb: $(FLOW_STAMPS)/top-cts.sha
	$(PNR) flow/top/cts.tcl > $(@D)/4_cts.log 2>&1 || { tail -20 $(@D)/4_cts.log; exit 1; }
	@cat $(@D)/4_cts.slack $(@D)/4_cts.trunks

# global routing must end without overflow; the crossbar's wires and edges are reported
$(FLOW_STAMPS)/top-global-route.sha: $(TOP_BUILD)/4_cts.odb flow/top/global_route.tcl $(TOP_FLOW)
$(TOP_BUILD)/5_1_grt.odb: $(FLOW_STAMPS)/top-global-route.sha
	$(PNR) flow/top/global_route.tcl > $(@D)/5_1_grt.log 2>&1 || { tail -20 $(@D)/5_1_grt.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(@D)/5_1_grt.log | tail -1
	@cat $(@D)/5_1_grt.slack $(@D)/5_1_grt.crossbar

$(FLOW_STAMPS)/top-detail-route.sha: $(TOP_BUILD)/5_1_grt.odb flow/top/detail_route.tcl $(TOP_FLOW)
$(TOP_BUILD)/5_2_route.odb: $(FLOW_STAMPS)/top-detail-route.sha
	$(PNR) flow/top/detail_route.tcl > $(@D)/5_2_route.log 2>&1 || { tail -20 $(@D)/5_2_route.log; exit 1; }
	@grep 'Number of violations' $(@D)/5_2_route.log | tail -1
	@cat $(@D)/5_2_route.slack $(@D)/5_2_route.trunks

# fill, final checks, netlist and parasitics
$(FLOW_STAMPS)/top-finish.sha: $(TOP_BUILD)/5_2_route.odb flow/top/finish.tcl $(TOP_FLOW)
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/final.def &: $(FLOW_STAMPS)/top-finish.sha
	$(PNR) flow/top/finish.tcl > $(@D)/6_final.log 2>&1 || { tail -20 $(@D)/6_final.log; exit 1; }
	@grep '^top cells' $(@D)/6_final.log
	@cat $(@D)/6_final.slack

# The lanes come with their own GDS. The kit has no layout of the SRAM, so its cell is
# allowed to stay empty.
TOP_GDS_LEFS = $(FLOW_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(abspath $(LANE_BUILD)/rtmr_lane.lef)

$(FLOW_STAMPS)/top-gds.sha: $(TOP_BUILD)/final.def $(LANE_BUILD)/final.gds flow/gds.py
$(TOP_BUILD)/final.gds: $(FLOW_STAMPS)/top-gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP_BUILD)/final.def -rd output=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(FLOW_CELL_GDS) $(abspath $(LANE_BUILD)/final.gds)" \
	    -rd allow_empty=fakeregfile_32x46 > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/final.gds

# pictures of the placed levels, drawn by OpenROAD from the DEF
runs/rtmr_lane_routed.png: $(LANE_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS= PICTURE_WIDTH=200 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LANE_BUILD)/picture_routed.log 2>&1

runs/rtmr_lane.png: $(LANE_PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS= PICTURE_WIDTH=200 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

runs/rtmr_top.png: $(TOP_PLACED_DEF) $(LANE_BUILD)/rtmr_lane.lef flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS=$(LANE_BUILD)/rtmr_lane.lef PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

runs/rtmr_top_routed.png: $(TOP_BUILD)/final.def $(LANE_BUILD)/rtmr_lane.lef flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS=$(LANE_BUILD)/rtmr_lane.lef PICTURE_WIDTH=560 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1

pictures: runs/rtmr_lane.png runs/rtmr_lane_routed.png runs/rtmr_top.png runs/rtmr_top_routed.png

# floorplan and scan targets on the placed levels; the kept bad case must fail
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py lane $(LANE_PLACED_DEF)
	@if $(PYTHON) scripts/check_floorplan.py lane tests/cases/floorplan_bad_lane.def > $(LANE_BUILD)/check_bad_case.log 2>&1; then \
	    echo "the check passed tests/cases/floorplan_bad_lane.def, which breaks the floorplan"; exit 1; \
	else echo "tests/cases/floorplan_bad_lane.def rejected with $$(grep -c '^FAIL' $(LANE_BUILD)/check_bad_case.log) findings"; fi

check-floorplan-top: $(TOP_PLACED_DEF) $(LANE_BUILD)/rtmr_lane.lef
	$(PYTHON) scripts/check_floorplan.py top $(TOP_PLACED_DEF) --lane-lef $(LANE_BUILD)/rtmr_lane.lef

# Each kept bad case must stop the placement stage, on a copy of the floorplan, with its own
# message: $(call guard_case,LEVEL,FOLDER,CASE,VARIABLE,MESSAGE)
GUARD_DIR := $(FLOW_BUILD)/guard_cases

define guard_case
	@rm -rf $(GUARD_DIR)/$(3) && mkdir -p $(GUARD_DIR)/$(3) && cp $(2)/2_pdn.odb $(GUARD_DIR)/$(3)/
	@log=$(GUARD_DIR)/$(3)/3_place.log; \
	if $(4)=tests/cases/$(3) $(if $(filter lane,$(1)),LANE_BUILD,TOP_BUILD)=$(GUARD_DIR)/$(3) $(PNR) flow/$(1)/place.tcl > $$log 2>&1; then \
	    echo "FAIL tests/cases/$(3) passed the placement checks"; exit 1; \
	elif grep -q '$(5)' $$log; then \
	    echo "tests/cases/$(3) stopped the run: $$(grep -m1 '$(5)' $$log)"; \
	else echo "FAIL tests/cases/$(3) stopped for another reason"; tail -5 $$log; exit 1; fi
endef

check-guards: $(LANE_BUILD)/2_pdn.odb $(TOP_BUILD)/2_pdn.odb
	$(call guard_case,lane,$(LANE_BUILD),place_unconstrained.sdc,LANE_SDC,constraint gaps)
	$(call guard_case,lane,$(LANE_BUILD),place_unmatched.sdc,LANE_SDC,match nothing)
	$(call guard_case,lane,$(LANE_BUILD),place_supply_open.tcl,FLOW_PLACE_CASE,not on their supply nets)
	$(call guard_case,top,$(TOP_BUILD),place_macro_overlap.tcl,FLOW_PLACE_CASE,macro placement faults)
