.PHONY: handoff handoff-lane handoff-top handoff-check-bad

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF_DIR)/rtmr_lane
HANDOFF_TOP := $(HANDOFF_DIR)/rtmr_top
HANDOFF_SCRIPT := flow/handoff.tcl flow/common.tcl
HANDOFF_MODES := func scan
HANDOFF_CORNERS := slow typical fast
CLEAN_DIRS += $(HANDOFF_DIR) $(BUILD)/handoff_bad

# $(call handoff_view,LEVEL,VIEW,FOLDER,CORNER)
define handoff_view
	@mkdir -p $(3)
	HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_DIR=$(3) FLOW_CORNER=$(4) HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) $(PNR) flow/handoff.tcl \
	    > $(3)/$(1)_$(2)_$(4).log 2>&1 || { tail -20 $(3)/$(1)_$(2)_$(4).log; exit 1; }
endef

# lane: the flow's own views, and the constraints of both modes from the routed lane
LANE_HANDOFF_FILES := rtmr_lane.gds rtmr_lane.lef rtmr_lane.v rtmr_lane.spef \
    $(foreach corner,$(HANDOFF_CORNERS),rtmr_lane_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),rtmr_lane.$(mode).sdc)

$(HANDOFF_LANE)/rtmr_lane.gds: $(LANE_BUILD)/final.gds
$(HANDOFF_LANE)/rtmr_lane.lef: $(LANE_BUILD)/rtmr_lane.lef
$(HANDOFF_LANE)/rtmr_lane.v: $(LANE_BUILD)/6_final.odb
$(HANDOFF_LANE)/rtmr_lane.spef: $(LANE_BUILD)/6_final.odb
$(HANDOFF_LANE)/rtmr_lane.gds $(HANDOFF_LANE)/rtmr_lane.lef:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/rtmr_lane_%.lib: $(LANE_BUILD)/rtmr_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/rtmr_lane.v $(HANDOFF_LANE)/rtmr_lane.spef:
	@mkdir -p $(@D)
	cp $(LANE_BUILD)/final$(suffix $@) $@

$(foreach mode,$(HANDOFF_MODES),$(FLOW_STAMPS)/handoff-lane-$(mode).sha): $(FLOW_STAMPS)/handoff-lane-%.sha: \
    $(LANE_BUILD)/6_final.odb sdc/rtmr_lane.%.sdc $(HANDOFF_SCRIPT)
$(HANDOFF_LANE)/rtmr_lane.%.sdc: $(FLOW_STAMPS)/handoff-lane-%.sha
	$(call handoff_view,rtmr_lane,$*,$(@D),SS)

# top: abstract and timing views from the routed top, one corner a session, on the lanes' views
# of the same corner
HANDOFF_TOP_BUILD := $(TOP_BUILD)
TOP_HANDOFF_FILES := rtmr_top.gds rtmr_top.lef rtmr_top.v rtmr_top.spef \
    $(foreach corner,$(HANDOFF_CORNERS),rtmr_top_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),rtmr_top.$(mode).sdc)

$(HANDOFF_TOP)/rtmr_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the top's netlist carries the lane's module, so that it reads alone
$(HANDOFF_TOP)/rtmr_top.v: $(HANDOFF_TOP_BUILD)/final.odb $(LANE_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cat $(LANE_BUILD)/final.v $(HANDOFF_TOP_BUILD)/final.v > $@

$(HANDOFF_TOP)/rtmr_top.spef: $(HANDOFF_TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_BUILD)/final.spef $@

TOP_HANDOFF_INPUTS := $(HANDOFF_TOP_BUILD)/final.odb $(LANE_BUILD)/rtmr_lane.lef $(HANDOFF_SCRIPT)

$(FLOW_STAMPS)/handoff-top-abstract.sha: $(TOP_HANDOFF_INPUTS)
$(HANDOFF_TOP)/rtmr_top.lef: $(FLOW_STAMPS)/handoff-top-abstract.sha
	$(call handoff_view,rtmr_top,abstract,$(@D),SS)

# each corner's view in two sessions, one a mode, whose arcs on scan_clk then join the functional view
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(FLOW_STAMPS)/handoff-top-$(corner)-$(mode).sha)): \
    $(FLOW_STAMPS)/handoff-top-%.sha: $(TOP_HANDOFF_INPUTS) $(LANE_VIEWS) sdc/rtmr_top.func.sdc sdc/rtmr_top.scan.sdc
HANDOFF_TOP_MODES := $(BUILD)/handoff_modes/rtmr_top
CLEAN_DIRS += $(BUILD)/handoff_modes
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_MODES)/rtmr_top_$(corner).$(mode).lib))
$(HANDOFF_TOP_MODES)/rtmr_top_%.func.lib: $(FLOW_STAMPS)/handoff-top-%-func.sha
	$(call handoff_view,rtmr_top,$*.func,$(@D),$(VIEW_CORNER_$*))
$(HANDOFF_TOP_MODES)/rtmr_top_%.scan.lib: $(FLOW_STAMPS)/handoff-top-%-scan.sha
	$(call handoff_view,rtmr_top,$*.scan,$(@D),$(VIEW_CORNER_$*))
$(HANDOFF_TOP)/rtmr_top_%.lib: $(HANDOFF_TOP_MODES)/rtmr_top_%.func.lib $(HANDOFF_TOP_MODES)/rtmr_top_%.scan.lib flow/merge_views.py
	@mkdir -p $(@D)
	$(PYTHON) flow/merge_views.py $(word 1,$^) $(word 2,$^) scan_clk $@

$(foreach mode,$(HANDOFF_MODES),$(FLOW_STAMPS)/handoff-top-$(mode).sha): $(FLOW_STAMPS)/handoff-top-%.sha: \
    $(TOP_HANDOFF_INPUTS) $(LANE_BUILD)/rtmr_lane_slow.lib sdc/rtmr_top.%.sdc
$(HANDOFF_TOP)/rtmr_top.%.sdc: $(FLOW_STAMPS)/handoff-top-%.sha
	$(call handoff_view,rtmr_top,$*,$(@D),SS)

# clock insertion and the reference of the port budgets, at both corners, for the notes
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_CLOCK_REPORTS := $(foreach level,rtmr_lane rtmr_top,$(foreach corner,ss ff,$(HANDOFF_REPORTS)/$(level)_clocks_$(corner).txt))
CORNER_NAME_ss := SS
CORNER_NAME_ff := FF

$(foreach corner,ss ff,$(FLOW_STAMPS)/handoff-lane-clocks-$(corner).sha): $(FLOW_STAMPS)/handoff-lane-clocks-%.sha: \
    $(LANE_BUILD)/6_final.odb sdc/rtmr_lane.func.sdc $(HANDOFF_SCRIPT)
$(HANDOFF_REPORTS)/rtmr_lane_clocks_%.txt: $(FLOW_STAMPS)/handoff-lane-clocks-%.sha
	$(call handoff_view,rtmr_lane,clocks,$(@D),$(CORNER_NAME_$*))

$(FLOW_STAMPS)/handoff-top-clocks-ss.sha: $(LANE_BUILD)/rtmr_lane_slow.lib
$(FLOW_STAMPS)/handoff-top-clocks-ff.sha: $(LANE_BUILD)/rtmr_lane_fast.lib
$(foreach corner,ss ff,$(FLOW_STAMPS)/handoff-top-clocks-$(corner).sha): $(TOP_HANDOFF_INPUTS) sdc/rtmr_top.func.sdc
$(HANDOFF_REPORTS)/rtmr_top_clocks_%.txt: $(FLOW_STAMPS)/handoff-top-clocks-%.sha
	$(call handoff_view,rtmr_top,clocks,$(@D),$(CORNER_NAME_$*))

handoff-lane: $(addprefix $(HANDOFF_LANE)/,$(LANE_HANDOFF_FILES))
handoff-top: $(addprefix $(HANDOFF_TOP)/,$(TOP_HANDOFF_FILES))

# the manifest fails on a missing or empty view; the damaged copy below must fail it too
handoff: handoff-lane handoff-top $(HANDOFF_CLOCK_REPORTS)
	$(PYTHON) scripts/manifest.py $(HANDOFF_DIR) --stamps $(FLOW_STAMPS)
	@$(MAKE) --no-print-directory handoff-check-bad

HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/rtmr_lane $(HANDOFF_BAD)/rtmr_top
	@for file in $(LANE_HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_LANE))/$$file $(HANDOFF_BAD)/rtmr_lane/$$file; done
	@for file in $(TOP_HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_TOP))/$$file $(HANDOFF_BAD)/rtmr_top/$$file; done
	@rm $(HANDOFF_BAD)/rtmr_lane/rtmr_lane.scan.sdc $(HANDOFF_BAD)/rtmr_top/rtmr_top.gds
	@touch $(HANDOFF_BAD)/rtmr_top/rtmr_top.gds
	@if $(PYTHON) scripts/manifest.py $(HANDOFF_BAD) --stamps $(FLOW_STAMPS) > $(HANDOFF_BAD)/manifest.log 2>&1; then \
	    echo "FAIL the manifest passed $(HANDOFF_BAD), which lacks a view and holds an empty one"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(HANDOFF_BAD)/manifest.log)" -ne 2 ]; then \
	    echo "FAIL the manifest stopped $(HANDOFF_BAD) without naming both faults"; cat $(HANDOFF_BAD)/manifest.log; exit 1; \
	else echo "damaged copy rejected:"; grep '^FAIL' $(HANDOFF_BAD)/manifest.log; fi
