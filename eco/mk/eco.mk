# Rounding ECO of the panel

ECO_PANEL = $(ECO_BUILD)/panel
ECO_VIEWS = $(CORNERS:%=$(ECO_PANEL)/abstract_%.stamp)
ECO_LAYOUT_ENV = NETLIST=$(CURDIR)/$(ECO_PANEL)/synth/panel.v

.PHONY: eco-panel check-eco-area

# Synthesis and equivalence of the patched copy, by the panel's own rules
$(ECO_PANEL)/synth.stamp: $(ECO_BUILD)/source.stamp FORCE
	$(MAKE) synth-panel BUILD=$(ECO_BUILD) RTL_FILES=$(ECO_BUILD)/files.f

$(ECO_PANEL)/equiv.stamp: $(ECO_PANEL)/synth.stamp FORCE
	$(MAKE) equiv-panel BUILD=$(ECO_BUILD) RTL_FILES=$(ECO_BUILD)/files.f

# The change on the closed panel
# The scan chains keep their order, because no flop is added or removed.
$(ECO_PANEL)/eco.stamp: $(BUILD)/panel/final.stamp $(ECO_PANEL)/synth.stamp FORCE
	$(call stamped,$@,$(BUILD)/panel/6_final.odb $(BUILD)/panel/6_final.spef $(BUILD)/panel/scan_chains.txt \
	  $(ECO_PANEL)/constraints.sdc $(FLOW_DIR)/panel/eco.tcl $(FLOW_DIR)/panel/setup.tcl $(wildcard $(FLOW_DIR)/common/*), \
	  $(PNR_VERSION), \
	  $(call pnr_run,eco/panel,$(FLOW_DIR)/panel/eco.tcl,$(ECO_PANEL)/eco.log,FROZEN_DIR=$(CURDIR)/$(BUILD)/panel $(ECO_LAYOUT_ENV)) && \
	  cp $(BUILD)/panel/scan_chains.txt $(ECO_PANEL)/scan_chains.txt)

# GDS, streamed as the frozen panel's
$(ECO_PANEL)/6_final.gds: $(ECO_PANEL)/eco.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_PANEL)/klayout.lyt --lef-files $(PANEL_LEFS) --reference-dir $(ECO_PANEL) --map-files
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=panel -rd in_def=$(ECO_PANEL)/6_final.def \
	  -rd in_files="$$(echo $(ASAP7_DIR)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_PANEL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_PANEL)/gds.log

# Views for the top, one corner a session
$(ECO_PANEL)/abstract_%.stamp: $(ECO_PANEL)/eco.stamp FORCE
	$(call stamped,$@,$(ECO_PANEL)/6_final.def $(ECO_PANEL)/6_final.spef $(FLOW_DIR)/panel/abstract.tcl \
	  $(FLOW_DIR)/panel/setup.tcl $(ECO_PANEL)/constraints.sdc $(wildcard $(FLOW_DIR)/common/*),$(PNR_VERSION), \
	  $(call pnr_run,eco/panel,$(FLOW_DIR)/panel/abstract.tcl,$(ECO_PANEL)/abstract_$*.log,CORNER=$* $(ECO_LAYOUT_ENV)))

eco-panel: $(ECO_PANEL)/equiv.stamp $(ECO_PANEL)/6_final.gds $(ECO_VIEWS)

# Changed cell area of the ECO, against 2% of the panel's cell area
ECO_AREA_LIMIT ?= 2.0

$(ECO_PANEL)/area.stamp: $(ECO_PANEL)/eco.stamp FORCE
	$(call stamped,$@,$(BUILD)/panel/6_final.v $(ECO_PANEL)/6_final.v scripts/eco_area.py,$(ECO_AREA_LIMIT), \
	  python3 scripts/eco_area.py --frozen $(BUILD)/panel/6_final.v --eco $(ECO_PANEL)/6_final.v \
	    --top panel --limit-percent $(ECO_AREA_LIMIT) | tee $(ECO_PANEL)/area.rpt)

check-eco-area: $(ECO_PANEL)/area.stamp
