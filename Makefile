# Launceston-BWE build: synthesis, equivalence and layout of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth-panel

BUILD     ?= build
RTL_FILES ?= rtl/files.f
LEVELS     = panel expander

SDC_panel    ?= constraints/panel_func.sdc
SDC_expander ?= constraints/expander_func.sdc

# The panel is a black box at the top until its own timing view exists.
SYNTH_BLACKBOXES_expander ?= panel

# Self-checking testbenches of the project
CHECK_DIR        ?= $(BUILD)/owncheck
LATENCY_FILES    ?= tests/latency/files.f
FOUR_STATE_FILES ?= tests/four_state/files.f

EQUIV_CLOCKS_panel          = core_clk
EQUIV_CONTROL_RULE_panel    = on
EQUIV_CLOCKS_expander       = core_clk reg_clk
EQUIV_CONTROL_RULE_expander = off

include tools/tools.mk

.PHONY: synth-panel synth-expander equiv-panel equiv-expander equiv-placed-panel
.PHONY: floorplan-panel place-panel clock-panel route-panel final-panel floorplan-expander place-expander abstract-panel
.PHONY: check-floorplan-panel check-floorplan-expander picture-panel picture-expander check-latency check-four-state ci clean

# Synthesis and equivalence
synth-panel: $(BUILD)/panel/synth.stamp
synth-expander: $(BUILD)/expander/synth.stamp
equiv-panel: $(BUILD)/panel/equiv.stamp
equiv-expander: $(BUILD)/expander/equiv.stamp
equiv-placed-panel: $(BUILD)/panel/equiv_place.stamp

# Layout
CORNERS = SS TT FF
PANEL_VIEWS = $(CORNERS:%=$(BUILD)/panel/abstract_%.stamp)

$(BUILD)/panel/floorplan.stamp: $(BUILD)/panel/synth.stamp
$(BUILD)/panel/place.stamp: $(BUILD)/panel/floorplan.stamp
$(BUILD)/panel/clock.stamp: $(BUILD)/panel/place.stamp
$(BUILD)/panel/route.stamp: $(BUILD)/panel/clock.stamp
$(BUILD)/panel/final.stamp: $(BUILD)/panel/route.stamp
$(BUILD)/expander/floorplan.stamp: $(BUILD)/expander/synth.stamp $(PANEL_VIEWS)
$(BUILD)/expander/place.stamp: $(BUILD)/expander/floorplan.stamp
$(BUILD)/expander/clock.stamp: $(BUILD)/expander/place.stamp $(PANEL_VIEWS)
$(BUILD)/expander/route.stamp: $(BUILD)/expander/clock.stamp

# Panel GDS: the final DEF streamed with the kit's cell layouts. The kit ships no layout
# of the SRAMs, which stay empty cells that sign-off takes as black boxes.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
PANEL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef \
  $(SYNTH_MACROS:%=$(ASAP7_DIR)/lef/%.lef)

$(BUILD)/panel/6_final.gds: $(BUILD)/panel/final.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/panel/klayout.lyt --lef-files $(PANEL_LEFS) --reference-dir $(BUILD)/panel --map-files
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=panel -rd in_def=$(BUILD)/panel/6_final.def \
	  -rd in_files="$$(echo $(ASAP7_DIR)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/panel/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/panel/gds.log

# Panel views for the top, one corner a session, from the routed panel
$(BUILD)/panel/abstract_%.stamp: $(BUILD)/panel/final.stamp FORCE
	$(call stamped,$@,$(BUILD)/panel/6_final.def $(BUILD)/panel/6_final.spef flow/panel/abstract.tcl \
	  flow/panel/setup.tcl $(BUILD)/panel/constraints.sdc $(wildcard flow/common/*),$(PNR_VERSION), \
	  $(call pnr_run,panel,flow/panel/abstract.tcl,$(BUILD)/panel/abstract_$*.log,CORNER=$*))

abstract-panel: $(PANEL_VIEWS)

floorplan-panel: $(BUILD)/panel/floorplan.stamp
place-panel: $(BUILD)/panel/place.stamp
clock-panel: $(BUILD)/panel/clock.stamp
route-panel: $(BUILD)/panel/route.stamp
final-panel: $(BUILD)/panel/6_final.gds
floorplan-expander: $(BUILD)/expander/floorplan.stamp
place-expander: $(BUILD)/expander/place.stamp

# Top clock tree, routing and GDS
# The top's DEF is streamed with the kit's cell layouts and the panels' own GDS. The
# technology file names its LEFs relative to the DEF's folder, or the vias are lost.
.PHONY: clock-expander route-expander final-expander check-flat-timing check-clock

EXPANDER_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef \
  $(BUILD)/panel/panel.lef

$(BUILD)/expander/6_final.gds: $(BUILD)/expander/route.stamp $(BUILD)/panel/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/expander/klayout.lyt --lef-files $(EXPANDER_LEFS) --reference-dir $(BUILD)/expander --map-files
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=expander -rd in_def=$(BUILD)/expander/6_final.def \
	  -rd in_files="$$(echo $(ASAP7_DIR)/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds) $(BUILD)/panel/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/expander/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/expander/gds.log

clock-expander: $(BUILD)/expander/clock.stamp
route-expander: $(BUILD)/expander/route.stamp
final-expander: $(BUILD)/expander/6_final.gds

# Routed pictures of both levels, and the top's floorplan with its units coloured by
# their placed fences
.PHONY: picture-routed-panel picture-routed-expander picture-floorplan-expander
picture-routed-panel: $(BUILD)/panel/final.stamp
picture-routed-expander: $(BUILD)/expander/route.stamp
picture-routed-panel picture-routed-expander: picture-routed-%:
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(CURDIR)/$(BUILD)/$* WIDTH=$(if $(filter panel,$*),900,1200) \
	  openroad -exit -no_init scripts/routed_picture.tcl

picture-floorplan-expander: $(BUILD)/expander/route.stamp
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(CURDIR)/$(BUILD)/expander PLACED_DEF=$(CURDIR)/$(BUILD)/expander/3_place.def \
	  openroad -exit -no_init scripts/floorplan_picture.tcl

# Flat checks of both levels
# Each session reads the final netlists and parasitics of both levels at one corner:
# timing in each mode at the slow and the fast corner, the clock at every corner.
FLAT_INPUTS = TOP_NETLIST=$(BUILD)/expander/6_final.v TOP_SPEF=$(BUILD)/expander/6_final.spef \
  PANEL_NETLIST=$(BUILD)/panel/6_final.v PANEL_SPEF=$(BUILD)/panel/6_final.spef
FLAT_TIMING_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_SUMMARY = ^(Flat|Clock|Registers|FAILED|  (spine|panel|sram|insertion|skew) )|WNS|TNS|worst path

# $(call flat_check,SCRIPT,LOG,ENVIRONMENT)
flat_check = \
  rm -f $@ && mkdir -p $(dir $@) && \
  { $(call pnr_run,expander,$(1),$(2),$(3) $(FLAT_INPUTS)) > /dev/null || { tail -n 30 $(2); exit 1; }; } && \
  grep -E '$(FLAT_SUMMARY)' $(2) && touch $@

$(BUILD)/expander/flat/timing_%.pass: $(BUILD)/expander/route.stamp $(BUILD)/panel/final.stamp FORCE
	$(call flat_check,scripts/flat_timing.tcl,$(@:.pass=.log),MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)))

$(BUILD)/expander/flat/clock_%.pass: $(BUILD)/expander/route.stamp $(BUILD)/panel/final.stamp FORCE
	$(call flat_check,scripts/clock_check.tcl,$(@:.pass=.log),MODE=func CORNER=$*)

check-flat-timing: $(FLAT_TIMING_RUNS:%=$(BUILD)/expander/flat/timing_%.pass)
check-clock: $(CORNERS:%=$(BUILD)/expander/flat/clock_%.pass)

# Floorplan targets on the placed design, and its picture
check-floorplan-panel check-floorplan-expander: check-floorplan-%: $(BUILD)/%/place.stamp
	$(call pnr_run,$*,scripts/check_floorplan.tcl,$(BUILD)/$*/check_floorplan.log,)

picture-panel picture-expander: picture-%: $(BUILD)/%/place.stamp
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(CURDIR)/$(BUILD)/$* openroad -exit -no_init scripts/layout_picture.tcl

# Return-path latency and four-state start in the simulator
check-latency: $(CHECK_DIR)/latency.pass
check-four-state: $(CHECK_DIR)/four_state.pass

# Register accesses of the workload run, which must fall in the same reg_clk cycles in
# the simulator and in Verilator, which sign-off uses
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --x-assign unique -j $(THREADS)
REG_ACCESS_DIR = $(CHECK_DIR)/reg_access

.PHONY: check-reg-access
check-reg-access: $(SIM_CELLS)
	rm -rf $(REG_ACCESS_DIR) && mkdir -p $(REG_ACCESS_DIR)
	{ cat $(RTL_FILES); echo tb/expander_tb.sv; echo tests/reg_access/reg_access_tb.sv; } > $(REG_ACCESS_DIR)/files.f
	$(call simulate,reg_access_tb,$(REG_ACCESS_DIR)/files.f,+test=workload,$(REG_ACCESS_DIR)/simulator.log) > /dev/null
	$(BENCH_VERILATOR) --top-module reg_access_tb --Mdir $(REG_ACCESS_DIR)/obj -o reg_access_tb \
	  -f $(REG_ACCESS_DIR)/files.f $(SIM_CELLS) > $(REG_ACCESS_DIR)/verilator_build.log 2>&1 || \
	  { tail -n 20 $(REG_ACCESS_DIR)/verilator_build.log; exit 1; }
	$(REG_ACCESS_DIR)/obj/reg_access_tb +verilator+seed+1 +test=workload > $(REG_ACCESS_DIR)/verilator.log 2>&1
	python3 scripts/access_cycles.py $(REG_ACCESS_DIR)/simulator.log $(REG_ACCESS_DIR)/verilator.log

# Scan shift through every chain of the final netlists, and the Vt share
.PHONY: check-scan check-vt check-ir-total signoff
check-scan: $(BUILD)/panel/final.stamp $(BUILD)/expander/route.stamp
	python3 scripts/scan_shift_sim.py --top panel --netlist $(BUILD)/panel/6_final.v \
	  --chains $(BUILD)/panel/scan_chains.txt --work $(CHECK_DIR)/scan_panel
	python3 scripts/scan_shift_sim.py --top expander --netlist $(BUILD)/expander/6_final.v \
	  --netlist $(BUILD)/panel/6_final.v --chains $(BUILD)/expander/scan_chains.txt --work $(CHECK_DIR)/scan_expander

check-vt: $(BUILD)/panel/final.stamp $(BUILD)/expander/route.stamp
	python3 scripts/vt_share.py $(BUILD)/panel/6_final.v --top panel --max-slvt $(SLVT_LIMIT)
	python3 scripts/vt_share.py $(BUILD)/expander/6_final.v --top expander --max-slvt $(SLVT_LIMIT)

# Drops of both levels add, at the workload's power and on the basis of the
# specification's SRAM estimates. The top's runs must count the panels at the power of
# the panel's runs beside them.
check-ir-total:
	python3 scripts/check_ir_total.py --top $(BUILD)/signoff/expander/report.json \
	  --panel $(BUILD)/signoff/panel/report.json --panels 8
	python3 scripts/check_ir_total.py --top $(BUILD)/signoff/expander_ir/report.json \
	  --panel $(BUILD)/signoff/panel_ir/report.json --panels 8

# Input ready and register access times in every bench run, against the interface
# specification's rules (scripts/port_rules.py)
PORT_RULES_DIR = $(CHECK_DIR)/port_rules

.PHONY: check-port-rules
check-port-rules: $(SIM_CELLS)
	rm -rf $(PORT_RULES_DIR) && mkdir -p $(PORT_RULES_DIR)/logs
	{ cat $(RTL_FILES); echo tb/expander_tb.sv; echo tests/port_rules/port_rules_tb.sv; } > $(PORT_RULES_DIR)/files.f
	$(BENCH_VERILATOR) --top-module port_rules_tb --Mdir $(PORT_RULES_DIR)/obj -o port_rules_tb \
	  -f $(PORT_RULES_DIR)/files.f $(SIM_CELLS) > $(PORT_RULES_DIR)/verilator_build.log 2>&1 || \
	  { tail -n 20 $(PORT_RULES_DIR)/verilator_build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read -r run; do \
	    log=$(PORT_RULES_DIR)/logs/$$(echo "$$run" | sed 's/+test=//; s/[^a-z0-9]/_/g').log; \
	    $(PORT_RULES_DIR)/obj/port_rules_tb +verilator+seed+1 $$run > $$log 2>&1 || true; \
	  done
	python3 scripts/port_rules.py $(PORT_RULES_DIR)/logs/*.log

# Steady traffic of the workload run, over which the traffic variants take power
# The wrapper runs the bench's workload run in the simulator and in Verilator, which
# sign-off uses, and prints the window. Both variants must name it, and both simulators
# must give the same one.
TRAFFIC_DIR = $(CHECK_DIR)/traffic_window

.PHONY: check-traffic-window
check-traffic-window: $(SIM_CELLS)
	rm -rf $(TRAFFIC_DIR) && mkdir -p $(TRAFFIC_DIR)
	{ cat $(RTL_FILES); echo tb/expander_tb.sv; echo tests/traffic_window/traffic_window_tb.sv; } > $(TRAFFIC_DIR)/files.f
	$(call simulate,traffic_window_tb,$(TRAFFIC_DIR)/files.f,+test=workload,$(TRAFFIC_DIR)/simulator.log) > /dev/null
	$(BENCH_VERILATOR) --top-module traffic_window_tb --Mdir $(TRAFFIC_DIR)/obj -o traffic_window_tb \
	  -f $(TRAFFIC_DIR)/files.f $(SIM_CELLS) > $(TRAFFIC_DIR)/verilator_build.log 2>&1 || \
	  { tail -n 20 $(TRAFFIC_DIR)/verilator_build.log; exit 1; }
	$(TRAFFIC_DIR)/obj/traffic_window_tb +verilator+seed+1 +test=workload > $(TRAFFIC_DIR)/verilator.log 2>&1
	python3 scripts/traffic_window.py --window $(TRAFFIC_DIR)/simulator.log signoff/expander_traffic.toml \
	  --window $(TRAFFIC_DIR)/verilator.log signoff/panel_traffic.toml

# Every bench run with the eight panels at each lane count below the RTL's default
# of 5, which the sign-off bench covers (tests/lanes/lanes.sv). A vector takes
# max(64, ceil(256 / LANES)) cycles, which the workload run must show.
LANES_DIR    = $(CHECK_DIR)/lanes
LANES_CHECKS = 3:86 4:64

.PHONY: check-lanes
check-lanes: $(SIM_CELLS)
	rm -rf $(LANES_DIR) && mkdir -p $(LANES_DIR)
	{ cat $(RTL_FILES); echo tb/expander_tb.sv; echo tests/lanes/lanes.sv; } > $(LANES_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(LANES_DIR)/runs.txt
	failed=; \
	for check in $(LANES_CHECKS); do \
	  lanes=$${check%:*}; cycles=$${check#*:}; mkdir -p $(LANES_DIR)/lanes$$lanes; \
	  while read -r run; do \
	    log=$(LANES_DIR)/lanes$$lanes/$$(echo "$$run" | sed 's/+test=//; s/[^a-z0-9]/_/g').log; \
	    $(call simulate,lanes$$lanes,$(LANES_DIR)/files.f,$$run +vector_cycles=$$cycles,$$log) > /dev/null || \
	      failed="$$failed $$log"; \
	  done < $(LANES_DIR)/runs.txt; \
	  python3 scripts/lanes_check.py --lanes $$lanes --vector-cycles $$cycles \
	    --runs $$(wc -l < $(LANES_DIR)/runs.txt) $(LANES_DIR)/lanes$$lanes/*.log || failed="$$failed lanes$$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "LANES FAIL:$$failed"; exit 1; fi; \
	echo "LANES PASS"

# Both levels from a clean checkout to GDS, the whole sign-off of each configuration,
# then the project's own checks. Each panel run goes before its top's, because the top's
# run needs its verdict. The panel's drop and traffic variants run whole, because the
# top's variants take the panel's power only from a whole run, and the top's variants
# run only their power and drop checks.
signoff: final-panel abstract-panel final-expander
	signoff run signoff/panel.toml --record
	signoff run signoff/panel_ir.toml --record
	signoff run signoff/expander.toml --record
	signoff run signoff/expander_ir.toml --only power,ir --out $(BUILD)/signoff/expander_ir
	$(MAKE) check-traffic-window check-reg-access check-port-rules
	signoff run signoff/panel_traffic.toml --record
	signoff run signoff/expander_traffic.toml --only power,ir --out $(BUILD)/signoff/expander_traffic
	$(MAKE) check-flat-timing check-clock check-scan check-vt check-ir-total check-latency \
	  check-four-state check-lanes check-floorplan-panel check-floorplan-expander equiv-panel
	$(MAKE) handoff

# The release bars on the layouts that make signoff built and judged
.PHONY: release
release:
	signoff run signoff/panel.toml --release --out $(BUILD)/release/panel
	signoff run signoff/expander.toml --release --out $(BUILD)/release/expander

-include mk/*.mk

# Continuous integration
ci:
	scripts/ci_steps.sh

clean:
	rm -rf $(BUILD)/panel $(BUILD)/expander $(BUILD)/sim
