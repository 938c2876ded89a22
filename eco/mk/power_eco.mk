# Release 1.1: SRAM clock gating, a power ECO on the released panel, and the top re-closed
#
# The gating patch lies in eco/power/, out of the rounding ECO's set (eco/*.patch), so
# that release 1.0 rebuilds unchanged. It is applied to a copy of the rounding ECO's
# patched source, and the power ECO's file list names that copy.

POWER_BUILD   = $(BUILD)/power
POWER_SOURCE  = $(POWER_BUILD)/source
POWER_PATCHES = $(sort $(wildcard eco/power/*.patch))
POWER_PANEL   = $(POWER_BUILD)/panel
POWER_TOP     = $(POWER_BUILD)/expander
POWER_VIEWS   = $(CORNERS:%=$(POWER_PANEL)/abstract_%.stamp)
POWER_LAYOUT_ENV = NETLIST=$(CURDIR)/$(POWER_PANEL)/synth/panel.v

.PHONY: power-source power-panel power-expander

$(POWER_BUILD)/source.stamp: $(ECO_BUILD)/source.stamp FORCE
	$(call stamped,$@,$(ECO_BUILD)/source.stamp $(POWER_PATCHES),$(ECO_COPIED), \
	  rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE) && \
	  cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(POWER_SOURCE)/ && \
	  for patch in $(POWER_PATCHES); do patch -d $(POWER_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done && \
	  sed 's|^|$(POWER_SOURCE)/|' $(RTL_FILES) > $(POWER_BUILD)/files.f)

power-source: $(POWER_BUILD)/source.stamp

# Synthesis and equivalence of the gated copy, by the panel's own rules
$(POWER_PANEL)/synth.stamp: $(POWER_BUILD)/source.stamp FORCE
	$(MAKE) synth-panel BUILD=$(POWER_BUILD) RTL_FILES=$(POWER_BUILD)/files.f

$(POWER_PANEL)/equiv.stamp: $(POWER_PANEL)/synth.stamp FORCE
	$(MAKE) equiv-panel BUILD=$(POWER_BUILD) RTL_FILES=$(POWER_BUILD)/files.f

# The clock gates on the released panel
# No flop is added or removed, so the scan chains keep their order.
$(POWER_PANEL)/eco.stamp: $(ECO_PANEL)/eco.stamp $(POWER_PANEL)/synth.stamp FORCE
	$(call stamped,$@,$(ECO_PANEL)/6_final.odb $(ECO_PANEL)/6_final.spef $(ECO_PANEL)/scan_chains.txt \
	  $(POWER_PANEL)/constraints.sdc $(FLOW_DIR)/panel/power_eco.tcl $(FLOW_DIR)/panel/setup.tcl \
	  $(wildcard $(FLOW_DIR)/common/*),$(PNR_VERSION), \
	  $(call pnr_run,power/panel,$(FLOW_DIR)/panel/power_eco.tcl,$(POWER_PANEL)/eco.log,FROZEN_DIR=$(CURDIR)/$(ECO_PANEL) $(POWER_LAYOUT_ENV)) && \
	  cp $(ECO_PANEL)/scan_chains.txt $(POWER_PANEL)/scan_chains.txt)

# GDS, streamed as the other panels'
$(POWER_PANEL)/6_final.gds: $(POWER_PANEL)/eco.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(POWER_PANEL)/klayout.lyt --lef-files $(PANEL_LEFS) --reference-dir $(POWER_PANEL) --map-files
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=panel -rd in_def=$(POWER_PANEL)/6_final.def \
	  -rd in_files="$$(echo $(ASAP7_DIR)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(POWER_PANEL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(POWER_PANEL)/gds.log

# Views for the top, one corner a session
$(POWER_PANEL)/abstract_%.stamp: $(POWER_PANEL)/eco.stamp FORCE
	$(call stamped,$@,$(POWER_PANEL)/6_final.def $(POWER_PANEL)/6_final.spef $(FLOW_DIR)/panel/abstract.tcl \
	  $(FLOW_DIR)/panel/setup.tcl $(POWER_PANEL)/constraints.sdc $(wildcard $(FLOW_DIR)/common/*),$(PNR_VERSION), \
	  $(call pnr_run,power/panel,$(FLOW_DIR)/panel/abstract.tcl,$(POWER_PANEL)/abstract_$*.log,CORNER=$* $(POWER_LAYOUT_ENV)))

power-panel: $(POWER_PANEL)/equiv.stamp $(POWER_PANEL)/6_final.gds $(POWER_VIEWS)

# Changed cell area against the released panel
$(POWER_PANEL)/area.stamp: $(POWER_PANEL)/eco.stamp FORCE
	$(call stamped,$@,$(ECO_PANEL)/6_final.v $(POWER_PANEL)/6_final.v scripts/eco_area.py,$(ECO_AREA_LIMIT), \
	  python3 scripts/eco_area.py --frozen $(ECO_PANEL)/6_final.v --eco $(POWER_PANEL)/6_final.v \
	    --top panel --limit-percent $(ECO_AREA_LIMIT) | tee $(POWER_PANEL)/area.rpt)

.PHONY: check-power-area
check-power-area: $(POWER_PANEL)/area.stamp

# Top: the released top timed with the gated panel's views, repaired only where they
# leave a violation
POWER_TOP_ENV = FROZEN_DIR=$(CURDIR)/$(ECO_TOP) NETLIST=$(CURDIR)/$(BUILD)/expander/synth/expander.v \
  SDC=$(CURDIR)/$(BUILD)/expander/constraints.sdc

$(POWER_TOP)/eco.stamp: $(ECO_TOP)/eco.stamp $(POWER_VIEWS) FORCE
	$(call stamped,$@,$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(BUILD)/expander/constraints.sdc \
	  $(POWER_PANEL)/panel.lef $(POWER_PANEL)/panel_ss.lib $(POWER_PANEL)/panel_tt.lib $(POWER_PANEL)/panel_ff.lib \
	  $(FLOW_DIR)/expander/eco.tcl $(FLOW_DIR)/expander/setup.tcl $(FLOW_DIR)/expander/corners.tcl \
	  $(wildcard $(FLOW_DIR)/common/*),$(PNR_VERSION), \
	  $(call pnr_run,power/expander,$(FLOW_DIR)/expander/eco.tcl,$(POWER_TOP)/eco.log,$(POWER_TOP_ENV)) && \
	  cp $(ECO_TOP)/scan_chains.txt $(POWER_TOP)/scan_chains.txt)

$(POWER_TOP)/6_final.gds: $(POWER_TOP)/eco.stamp $(POWER_PANEL)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(POWER_TOP)/klayout.lyt --lef-files $(filter-out %/panel.lef,$(EXPANDER_LEFS)) $(POWER_PANEL)/panel.lef \
	  --reference-dir $(POWER_TOP) --map-files
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=expander -rd in_def=$(POWER_TOP)/6_final.def \
	  -rd in_files="$$(echo $(ASAP7_DIR)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds) $(POWER_PANEL)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(POWER_TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(POWER_TOP)/gds.log

power-expander: $(POWER_TOP)/6_final.gds

# Flat checks of both levels of release 1.1, by the same scripts
POWER_FLAT_INPUTS = TOP_NETLIST=$(POWER_TOP)/6_final.v TOP_SPEF=$(POWER_TOP)/6_final.spef \
  PANEL_NETLIST=$(POWER_PANEL)/6_final.v PANEL_SPEF=$(POWER_PANEL)/6_final.spef

$(POWER_TOP)/flat/timing_%.pass: FLAT_INPUTS = $(POWER_FLAT_INPUTS)
$(POWER_TOP)/flat/timing_%.pass: $(POWER_TOP)/eco.stamp $(POWER_PANEL)/eco.stamp FORCE
	$(call flat_check,scripts/flat_timing.tcl,$(@:.pass=.log),MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)))

$(POWER_TOP)/flat/clock_%.pass: FLAT_INPUTS = $(POWER_FLAT_INPUTS)
$(POWER_TOP)/flat/clock_%.pass: $(POWER_TOP)/eco.stamp $(POWER_PANEL)/eco.stamp FORCE
	$(call flat_check,scripts/clock_check.tcl,$(@:.pass=.log),MODE=func CORNER=$*)

.PHONY: check-flat-timing-power check-clock-power check-scan-power check-vt-power check-ir-total-power
.PHONY: check-latency-power check-four-state-power check-power-top-frozen check-sram-clock
check-flat-timing-power: $(FLAT_TIMING_RUNS:%=$(POWER_TOP)/flat/timing_%.pass)
check-clock-power: $(CORNERS:%=$(POWER_TOP)/flat/clock_%.pass)

check-scan-power: $(POWER_PANEL)/eco.stamp $(POWER_TOP)/eco.stamp
	python3 scripts/scan_shift_sim.py --top panel --netlist $(POWER_PANEL)/6_final.v \
	  --chains $(POWER_PANEL)/scan_chains.txt --work $(CHECK_DIR)/scan_panel_power
	python3 scripts/scan_shift_sim.py --top expander --netlist $(POWER_TOP)/6_final.v \
	  --netlist $(POWER_PANEL)/6_final.v --chains $(POWER_TOP)/scan_chains.txt --work $(CHECK_DIR)/scan_expander_power

check-vt-power: $(POWER_PANEL)/eco.stamp $(POWER_TOP)/eco.stamp
	python3 scripts/vt_share.py $(POWER_PANEL)/6_final.v --top panel --max-slvt $(SLVT_LIMIT)
	python3 scripts/vt_share.py $(POWER_TOP)/6_final.v --top expander --max-slvt $(SLVT_LIMIT)

# Summed drop: at the workload's power, and on the basis of the specification's SRAM estimates
# The top's runs must count the panels at the power of the panel's runs beside them.
check-ir-total-power:
	python3 scripts/check_ir_total.py --top $(BUILD)/signoff/expander_power_eco/report.json \
	  --panel $(BUILD)/signoff/panel_power_eco/report.json --panels 8
	python3 scripts/check_ir_total.py --top $(BUILD)/signoff/expander_power_eco_ir/report.json \
	  --panel $(BUILD)/signoff/panel_power_eco_ir/report.json --panels 8

# Latency and four-state benches on the gated RTL
$(POWER_BUILD)/latency.f $(POWER_BUILD)/four_state.f: $(POWER_BUILD)/%.f: $(POWER_BUILD)/source.stamp
	sed -e 's|^-f rtl/files.f|-f $(POWER_BUILD)/files.f|' -e 's|^tests/|$(POWER_SOURCE)/tests/|' tests/$*/files.f > $@

check-latency-power: $(POWER_BUILD)/latency.f
	$(MAKE) check-latency LATENCY_FILES=$< CHECK_DIR=$(CHECK_DIR)/power

# Steady traffic of the workload run, over which the traffic variants take power
# The wrapper runs the gated copy's bench on the workload run in the simulator and in
# Verilator, which sign-off uses, and prints the window. Both variants must name it, and
# both simulators must give the same one. power-traffic then runs the panel's variant
# whole, and the top's power and drop checks, over that window.
TRAFFIC_DIR = $(CHECK_DIR)/power/traffic_window

$(POWER_BUILD)/traffic_window.f: $(POWER_BUILD)/source.stamp
	{ cat $(POWER_BUILD)/files.f; echo $(POWER_SOURCE)/tb/expander_tb.sv; \
	  echo tests/traffic_window/traffic_window_tb.sv; } > $@

.PHONY: check-traffic-window power-traffic
check-traffic-window: $(POWER_BUILD)/traffic_window.f $(SIM_CELLS)
	rm -rf $(TRAFFIC_DIR) && mkdir -p $(TRAFFIC_DIR)
	$(call simulate,traffic_window_tb,$<,+test=workload,$(TRAFFIC_DIR)/simulator.log) > /dev/null
	$(BENCH_VERILATOR) --top-module traffic_window_tb --Mdir $(TRAFFIC_DIR)/obj -o traffic_window_tb \
	  -f $< $(SIM_CELLS) > $(TRAFFIC_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(TRAFFIC_DIR)/verilator_build.log; exit 1; }
	$(TRAFFIC_DIR)/obj/traffic_window_tb +verilator+seed+1 +test=workload > $(TRAFFIC_DIR)/verilator.log 2>&1
	python3 scripts/traffic_window.py --window $(TRAFFIC_DIR)/simulator.log signoff/expander_power_eco_traffic.toml \
	  --window $(TRAFFIC_DIR)/verilator.log signoff/panel_power_eco_traffic.toml

power-traffic: check-traffic-window power-panel power-expander
	signoff run signoff/panel_power_eco_traffic.toml
	signoff run signoff/expander_power_eco_traffic.toml --only power,ir --out $(BUILD)/signoff/expander_power_eco_traffic

check-four-state-power: $(POWER_BUILD)/four_state.f
	$(MAKE) check-four-state FOUR_STATE_FILES=$< CHECK_DIR=$(CHECK_DIR)/power

# Outline, pins, pin order and panel placement of the top against the released top
check-power-top-frozen: $(POWER_TOP)/eco.stamp
	python3 scripts/check_top_frozen.py --frozen $(ECO_TOP)/6_final.def --eco $(POWER_TOP)/6_final.def

# SRAM clock pins of release 1.1 against release 1.0, flat at every corner
# Each design is read at each corner in a session of its own.
SRAM_CLOCK_DIR = $(POWER_TOP)/sram_clock
RELEASE_1_0_FLAT = TOP_NETLIST=$(ECO_TOP)/6_final.v TOP_SPEF=$(ECO_TOP)/6_final.spef \
  PANEL_NETLIST=$(ECO_PANEL)/6_final.v PANEL_SPEF=$(ECO_PANEL)/6_final.spef

$(SRAM_CLOCK_DIR)/release_1.0_%.log: $(ECO_TOP)/eco.stamp $(ECO_PANEL)/eco.stamp FORCE
	@mkdir -p $(dir $@)
	$(call pnr_run,power/expander,scripts/sram_clock.tcl,$@,MODE=func CORNER=$* $(RELEASE_1_0_FLAT)) > /dev/null

$(SRAM_CLOCK_DIR)/release_1.1_%.log: $(POWER_TOP)/eco.stamp $(POWER_PANEL)/eco.stamp FORCE
	@mkdir -p $(dir $@)
	$(call pnr_run,power/expander,scripts/sram_clock.tcl,$@,MODE=func CORNER=$* $(POWER_FLAT_INPUTS)) > /dev/null

check-sram-clock: $(foreach release,1.0 1.1,$(CORNERS:%=$(SRAM_CLOCK_DIR)/release_$(release)_%.log))
	python3 scripts/sram_clock_compare.py --corners $(CORNERS) \
	  --reference '$(SRAM_CLOCK_DIR)/release_1.0_{corner}.log' --changed '$(SRAM_CLOCK_DIR)/release_1.1_{corner}.log' \
	  | tee $(SRAM_CLOCK_DIR)/compare.rpt

# Release 1.0 rebuilt unchanged: its four final DEFs against the sums of run make-signoff-3
.PHONY: check-release-1.0
check-release-1.0: $(BUILD)/panel/final.stamp $(BUILD)/expander/route.stamp $(ECO_PANEL)/eco.stamp $(ECO_TOP)/eco.stamp
	cd $(BUILD) && md5sum --check --strict $(CURDIR)/runs/release_1.0/final_def.md5
