# Tool command lines for the project Makefile

SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = eqcheck

THREADS  ?= 4
FLOW_DIR ?= flow

# Content stamps
# $(call stamped,STAMP,INPUT FILES,SETTINGS,COMMAND) runs COMMAND unless STAMP
# holds the sum of the inputs' contents and the settings from its last good run.
# Sums are taken over contents, not times, because a new checkout lays every
# file anew.
define stamped
@mkdir -p $(dir $(1))
@inputs="$$(md5sum $(2) | md5sum | cut -c1-32)"; \
settings="$$(printf '%s' '$(3)' | md5sum | cut -c1-32)"; \
sum="$$inputs-$$settings"; \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(1); \
  { $(4); } && echo "$$sum" > $(1); \
fi
endef

RTL_SOURCES = $(shell cat $(RTL_FILES))

# Synthesis
# The level's constraint files (SDC_LEVEL, in reading order) are joined into
# build/LEVEL/constraints.sdc, which synthesis and every layout stage read.
SYNTH_VT       ?= LVT SLVT RVT
SYNTH_MACROS   ?= fakeram7_256x34 fakeram7_64x28 fakeram7_128x64
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_KEEP     ?= -all -across
SYNTH_WRAPPERS ?= sram_* clock_gate* synchronizer*
SDC_DIRS       ?= /opt/signoff
SLVT_LIMIT     ?= 28

synth_settings = $(shell $(SYNTH) --version) | $(SYNTH_VT) | $(SYNTH_MACROS) | $(SYNTH_EXTRA_LIBS_$(1)) \
  | $(SYNTH_DONT_USE) | $(SYNTH_KEEP) | $(SYNTH_WRAPPERS) | $(SYNTH_BLACKBOXES_$(1)) | $(SDC_DIRS) | $(SLVT_LIMIT)

synth_command = \
  cat $(SDC_$(1)) > $(BUILD)/$(1)/constraints.sdc && \
  DESIGN=$(1) OUT_DIR=$(CURDIR)/$(BUILD)/$(1)/synth PROJECT_ROOT=$(CURDIR) THREADS=$(THREADS) \
  SYNTH_VT='$(SYNTH_VT)' SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_EXTRA_LIBS='$(SYNTH_EXTRA_LIBS_$(1))' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_KEEP='$(SYNTH_KEEP)' SYNTH_WRAPPERS='$(SYNTH_WRAPPERS)' \
  SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(1))' \
  RTL_FILES=$(RTL_FILES) SDC=$(CURDIR)/$(BUILD)/$(1)/constraints.sdc SDC_DIRS='$(SDC_DIRS)' \
  $(SYNTH) tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log && \
  python3 scripts/vt_share.py $(BUILD)/$(1)/synth/$(1).v --top $(1) --max-slvt $(SLVT_LIMIT) \
    | tee $(BUILD)/$(1)/synth/vt_share.rpt

$(LEVELS:%=$(BUILD)/%/synth.stamp): $(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(BUILD)/$*/synth
	$(call stamped,$@,tools/synth.tcl scripts/vt_share.py $(RTL_FILES) $(RTL_SOURCES) \
	  $(SDC_$*) $(SYNTH_EXTRA_LIBS_$*),$(call synth_settings,$*),$(call synth_command,$*))

# Equivalence of a synthesized netlist with its RTL
# Scan ports and scan_en are held out of the comparison, so the same job also
# serves a netlist with stitched chains.
EQUIV_BUDGET_S ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_REMOVE_PORTS ?= scan_out
EQUIV_CONSTANTS ?= scan_en=0

equiv_settings = $(shell $(SYNTH) --version) | $(shell $(EQUIV) --version) | $(EQUIV_CLOCKS_$(1)) \
  | $(EQUIV_CONTROL_RULE_$(1)) | $(EQUIV_GOLDEN_X) | $(EQUIV_REMOVE_PORTS) | $(EQUIV_CONSTANTS) \
  | $(EQUIV_BUDGET_S) | $(SYNTH_BLACKBOXES_$(1))

# $(call equiv_command,LEVEL,NETLIST,LIBRARY LIST,FOLDER)
equiv_command = \
  rm -rf $(4) && mkdir -p $(4)/in && \
  folder=$$(readlink -f $(4)) && \
  $(SYNTH) ref --top $(1) $$(sed 's/^/--lib /' $(3)) \
    $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
    --findings $$folder/in/findings.txt -o $$folder/in/ref.v $(RTL_SOURCES) \
    2>&1 | tee $$folder/reference.log && \
  python3 tools/equiv_inputs.py --folder $$folder --top $(1) --netlist $(2) \
    --stages $(BUILD)/$(1)/synth/stages --libraries $(3) \
    $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --control-rule $(EQUIV_CONTROL_RULE_$(1)) \
    --golden-x $(EQUIV_GOLDEN_X) --budget-s $(EQUIV_BUDGET_S) --threads $(THREADS) && \
  ( cd $$folder && $(EQUIV) --config job.yaml 2>&1 | tee run.log )

$(LEVELS:%=$(BUILD)/%/equiv.stamp): $(BUILD)/%/equiv.stamp: $(BUILD)/%/synth.stamp FORCE
	$(call stamped,$@,$(BUILD)/$*/synth/$*.v tools/equiv_inputs.py $(RTL_FILES) $(RTL_SOURCES),$(call equiv_settings,$*),$(call equiv_command,$*,$(BUILD)/$*/synth/$*.v,$(BUILD)/$*/synth/libraries.txt,$(BUILD)/$*/equiv))

# The placed netlist holds scan flops of every threshold flavour, which repair
# picks, so its library list adds the sequential cells of each flavour.
$(LEVELS:%=$(BUILD)/%/place_libraries.txt): $(BUILD)/%/place_libraries.txt: $(BUILD)/%/synth.stamp
	( grep -v '_SEQ_' $(BUILD)/$*/synth/libraries.txt; \
	  ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT,RVT}_SS_nldm_220123.lib ) > $@

$(LEVELS:%=$(BUILD)/%/equiv_place.stamp): $(BUILD)/%/equiv_place.stamp: $(BUILD)/%/place.stamp $(BUILD)/%/place_libraries.txt FORCE
	$(call stamped,$@,$(BUILD)/$*/3_place.v tools/equiv_inputs.py $(RTL_FILES) $(RTL_SOURCES),$(call equiv_settings,$*),$(call equiv_command,$*,$(BUILD)/$*/3_place.v,$(BUILD)/$*/place_libraries.txt,$(BUILD)/$*/equiv_place))

# Layout stages
# $(BUILD)/LEVEL/STAGE.stamp runs flow/LEVEL/STAGE.tcl. The stage order is
# given in the Makefile as prerequisites. The stamp of the stage before counts
# among the inputs, but that of synthesis does not: the netlist itself does.
# The ECO scripts of earlier releases are no input of any stage.
layout_level = $(patsubst %/,%,$(dir $(1)))

# Options of the tree builder beyond OpenROAD's, by level, which a clock stage reads
# from CTS_ARGS as the open flow does. At the top the skew that the tree may spend
# on timing is bounded, because the flat skew budget has little room for it.
CTS_ARGS_expander = -max_skew 10

layout_command = \
  BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) NETLIST=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).v \
  SDC=$(CURDIR)/$(BUILD)/$(1)/constraints.sdc THREADS=$(THREADS) CTS_ARGS='$(CTS_ARGS_$(1))' \
  $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log $(FLOW_DIR)/$(1)/$(2).tcl

$(BUILD)/%.stamp: FORCE
	$(call stamped,$@,$(filter-out FORCE %/synth.stamp,$^) $(FLOW_DIR)/$*.tcl \
	  $(BUILD)/$(call layout_level,$*)/synth/$(call layout_level,$*).v $(BUILD)/$(call layout_level,$*)/constraints.sdc \
	  $(filter-out %eco.tcl,$(wildcard $(FLOW_DIR)/$(call layout_level,$*)/* $(FLOW_DIR)/common/* $(FLOW_DIR)/lib/*)), \
	  $(shell $(PNR) --version)$(if $(CTS_ARGS_$(call layout_level,$*)), $(CTS_ARGS_$(call layout_level,$*))), \
	  $(call layout_command,$(call layout_level,$*),$(notdir $*)))

# Simulation
# The kit models its cells for RVT alone, so the LVT cells that the RTL places
# (the clock gate) are modelled by a renamed copy made at run time.
SIM_CELLS = $(BUILD)/sim/asap7sc7p5t_SEQ_LVT.v
SIM_SEED ?= 1

$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# $(call simulate,TOP,FILE LIST,PLUSARGS,LOG)
# The build runs on one thread and the simulation on THREADS, which keeps a run
# within the cores that CI gives its chain: without --build-threads, the bench
# runs of make check-lanes at THREADS=2 used about 4.7 cores, and with it 1.95.
simulate = $(SIM) sim -f $(2) $(SIM_CELLS) --top $(1) --seed $(SIM_SEED) --threads $(THREADS) --build-threads 1 $(3) 2>&1 | tee $(4)

# Self-checking testbenches of the project
# A check passes only when the simulator exits cleanly and the log holds the
# bench's own pass line, so a run that stops early never passes.
# $(call sim_check,TOP,FILE LIST,LOG,PASS LINE)
sim_check = \
  rm -f $@ && mkdir -p $(dir $(3)) && SECONDS=0 && \
  $(call simulate,$(1),$(2),,$(3)) && \
  grep -qx '$(4)' $(3) && \
  echo "$(notdir $(3)): $(4) in $$SECONDS s" && touch $@

$(CHECK_DIR)/latency.pass: $(SIM_CELLS) FORCE
	$(call sim_check,latency_tb,$(LATENCY_FILES),$(CHECK_DIR)/latency.log,LATENCY PASS)

$(CHECK_DIR)/four_state.pass: $(SIM_CELLS) FORCE
	$(call sim_check,four_state_tb,$(FOUR_STATE_FILES),$(CHECK_DIR)/four_state.log,FOUR-STATE PASS)

.PHONY: FORCE
FORCE:

# One layout script in a session of its own
# $(call pnr_run,LEVEL,SCRIPT,LOG,EXTRA ENVIRONMENT)
pnr_run = \
  BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) NETLIST=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).v \
  SDC=$(CURDIR)/$(BUILD)/$(1)/constraints.sdc THREADS=$(THREADS) $(4) \
  $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(3) $(2)

PNR_VERSION = $(shell $(PNR) --version)

# The four tools must be on the path
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version | head -n 1)"; \
	done
