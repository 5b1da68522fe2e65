.PHONY: eco-sources eco-synth eco-final

# The functional ECO of the top. The frozen RTL and bench stay as they are, so that make still
# builds the frozen top. The patch is applied to a copy of the sources in the build folder, the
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
