# Top after the panel's rounding ECO: the closed top with the ECO panel's views, its GDS and flat checks

ECO_TOP = $(ECO_BUILD)/expander
ECO_TOP_ENV = FROZEN_DIR=$(CURDIR)/$(BUILD)/expander NETLIST=$(CURDIR)/$(BUILD)/expander/synth/expander.v \
  SDC=$(CURDIR)/$(BUILD)/expander/constraints.sdc

.PHONY: eco-expander check-flat-timing-eco check-clock-eco check-scan-eco check-vt-eco check-ir-total-eco

$(ECO_TOP)/eco.stamp: $(BUILD)/expander/route.stamp $(ECO_VIEWS) FORCE
	$(call stamped,$@,$(BUILD)/expander/6_final.odb $(BUILD)/expander/6_final.spef $(BUILD)/expander/constraints.sdc \
	  $(ECO_PANEL)/panel.lef $(ECO_PANEL)/panel_ss.lib $(ECO_PANEL)/panel_tt.lib $(ECO_PANEL)/panel_ff.lib $(FLOW_DIR)/expander/eco.tcl \
	  $(FLOW_DIR)/expander/setup.tcl $(FLOW_DIR)/expander/corners.tcl $(wildcard $(FLOW_DIR)/common/*),$(PNR_VERSION), \
	  $(call pnr_run,eco/expander,$(FLOW_DIR)/expander/eco.tcl,$(ECO_TOP)/eco.log,$(ECO_TOP_ENV)) && \
	  cp $(BUILD)/expander/scan_chains.txt $(ECO_TOP)/scan_chains.txt)

# GDS with the ECO panel's own GDS in every instance
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/eco.stamp $(ECO_PANEL)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt --lef-files $(filter-out %/panel.lef,$(EXPANDER_LEFS)) $(ECO_PANEL)/panel.lef \
	  --reference-dir $(ECO_TOP) --map-files
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=expander -rd in_def=$(ECO_TOP)/6_final.def \
	  -rd in_files="$$(echo $(ASAP7_DIR)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds) $(ECO_PANEL)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TOP)/gds.log

eco-expander: $(ECO_TOP)/6_final.gds

# Flat checks of both levels after the ECO, by the frozen design's scripts
ECO_FLAT_INPUTS = TOP_NETLIST=$(ECO_TOP)/6_final.v TOP_SPEF=$(ECO_TOP)/6_final.spef \
  PANEL_NETLIST=$(ECO_PANEL)/6_final.v PANEL_SPEF=$(ECO_PANEL)/6_final.spef

$(ECO_TOP)/flat/timing_%.pass: FLAT_INPUTS = $(ECO_FLAT_INPUTS)
$(ECO_TOP)/flat/timing_%.pass: $(ECO_TOP)/eco.stamp $(ECO_PANEL)/eco.stamp FORCE
	$(call flat_check,scripts/flat_timing.tcl,$(@:.pass=.log),MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)))

$(ECO_TOP)/flat/clock_%.pass: FLAT_INPUTS = $(ECO_FLAT_INPUTS)
$(ECO_TOP)/flat/clock_%.pass: $(ECO_TOP)/eco.stamp $(ECO_PANEL)/eco.stamp FORCE
	$(call flat_check,scripts/clock_check.tcl,$(@:.pass=.log),MODE=func CORNER=$*)

check-flat-timing-eco: $(FLAT_TIMING_RUNS:%=$(ECO_TOP)/flat/timing_%.pass)
check-clock-eco: $(CORNERS:%=$(ECO_TOP)/flat/clock_%.pass)

check-scan-eco: $(ECO_PANEL)/eco.stamp $(ECO_TOP)/eco.stamp
	python3 scripts/scan_shift_sim.py --top panel --netlist $(ECO_PANEL)/6_final.v \
	  --chains $(ECO_PANEL)/scan_chains.txt --work $(CHECK_DIR)/scan_panel_eco
	python3 scripts/scan_shift_sim.py --top expander --netlist $(ECO_TOP)/6_final.v \
	  --netlist $(ECO_PANEL)/6_final.v --chains $(ECO_TOP)/scan_chains.txt --work $(CHECK_DIR)/scan_expander_eco

check-vt-eco: $(ECO_PANEL)/eco.stamp $(ECO_TOP)/eco.stamp
	python3 scripts/vt_share.py $(ECO_PANEL)/6_final.v --top panel --max-slvt $(SLVT_LIMIT)
	python3 scripts/vt_share.py $(ECO_TOP)/6_final.v --top expander --max-slvt $(SLVT_LIMIT)

check-ir-total-eco:
	python3 scripts/check_ir_total.py --top $(BUILD)/signoff/expander_eco/report.json \
	  --panel $(BUILD)/signoff/panel_eco/report.json

# Latency and four-state benches on the patched RTL
$(ECO_BUILD)/latency.f $(ECO_BUILD)/four_state.f: $(ECO_BUILD)/%.f: $(ECO_BUILD)/source.stamp
	sed -e 's|^-f rtl/files.f|-f $(ECO_BUILD)/files.f|' -e 's|^tests/|$(ECO_SOURCE)/tests/|' tests/$*/files.f > $@

.PHONY: check-latency-eco check-four-state-eco
check-latency-eco: $(ECO_BUILD)/latency.f
	$(MAKE) check-latency LATENCY_FILES=$< CHECK_DIR=$(CHECK_DIR)/eco

check-four-state-eco: $(ECO_BUILD)/four_state.f
	$(MAKE) check-four-state FOUR_STATE_FILES=$< CHECK_DIR=$(CHECK_DIR)/eco

# Outline, pins, pin order and panel placement of the top against the closed top
.PHONY: check-eco-top-frozen
check-eco-top-frozen: $(ECO_TOP)/eco.stamp
	python3 scripts/check_top_frozen.py --frozen $(BUILD)/expander/6_final.def --eco $(ECO_TOP)/6_final.def

# Pictures of the routed ECO layouts, as handed off
.PHONY: picture-routed-panel picture-routed-expander
picture-routed-panel: $(ECO_PANEL)/eco.stamp
picture-routed-expander: $(ECO_TOP)/eco.stamp
picture-routed-panel picture-routed-expander: picture-routed-%:
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(CURDIR)/$(ECO_BUILD)/$* WIDTH=$(if $(filter panel,$*),900,1200) \
	  openroad -exit -no_init scripts/routed_picture.tcl

# Floorplan of the routed ECO top, with units coloured by their placed fences
.PHONY: picture-floorplan-expander
picture-floorplan-expander: $(ECO_TOP)/eco.stamp
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(CURDIR)/$(ECO_TOP) PLACED_DEF=$(CURDIR)/$(BUILD)/expander/3_place.def \
	  openroad -exit -no_init scripts/floorplan_picture.tcl
