# Hand-off views
# One folder with the views of both levels for chip integration, taken from the
# routed databases. HANDOFF_FLAT holds the logs of the flat timing check run on the
# same netlists. The target reads the databases as they stand and never rebuilds them,
# because their stages would run again whenever a layout script changes.
HANDOFF_PANEL ?= $(BUILD)/panel
HANDOFF_TOP   ?= $(BUILD)/expander
HANDOFF_FLAT  ?= $(HANDOFF_TOP)/flat
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_WORK  ?= $(BUILD)/handoff_work

HANDOFF_MODES   = func shift
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.txt
handoff_lower   = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_word    = $(word $(2),$(subst _, ,$(1)))

# Routed database of a level, and for the top the panel's views of the corner
handoff_folder_panel    = $(HANDOFF_PANEL)
handoff_folder_expander = $(HANDOFF_TOP)
# $(call handoff_inputs,LEVEL,CORNER)
handoff_inputs = $(handoff_folder_$(1))/6_final.odb $(handoff_folder_$(1))/6_final.spef \
  $(if $(filter expander,$(1)),$(HANDOFF_PANEL)/panel.lef $(HANDOFF_PANEL)/panel_$(call handoff_lower,$(2)).lib)
handoff_environment = LEVEL=$(1) CORNER=$(2) OUT_DIR=$(abspath $(HANDOFF_WORK)) \
  DATABASE=$(abspath $(handoff_folder_$(1))/6_final.odb) SPEF=$(abspath $(handoff_folder_$(1))/6_final.spef) \
  $(if $(filter expander,$(1)),PANEL_LEF=$(abspath $(HANDOFF_PANEL)/panel.lef) \
    PANEL_LIB=$(abspath $(HANDOFF_PANEL)/panel_$(call handoff_lower,$(2)).lib))
HANDOFF_LOADING = scripts/handoff_design.tcl

# $(call handoff_session,SCRIPT,NAME,ENVIRONMENT) runs scripts/SCRIPT with its log in the work folder
handoff_session = \
  mkdir -p $(HANDOFF_WORK) && \
  { $(call pnr_run,handoff_work,scripts/$(1),$(HANDOFF_WORK)/$(2).log,$(3)) > /dev/null || \
    { tail -n 30 $(HANDOFF_WORK)/$(2).log; exit 1; }; }

# Every input must exist before a session starts.
HANDOFF_NETLISTS = $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef $(HANDOFF_PANEL)/6_final.v $(HANDOFF_PANEL)/6_final.spef
HANDOFF_INPUTS = $(HANDOFF_NETLISTS) $(HANDOFF_PANEL)/6_final.odb $(HANDOFF_TOP)/6_final.odb \
  $(HANDOFF_PANEL)/6_final.gds $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PANEL)/panel.lef \
  $(foreach corner,$(call handoff_lower,$(CORNERS)),$(HANDOFF_PANEL)/panel_$(corner).lib) \
  $(FLAT_TIMING_RUNS:%=$(HANDOFF_FLAT)/timing_%.log)

$(HANDOFF_WORK)/inputs.txt: FORCE
	@mkdir -p $(dir $@)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: missing input $$file"; missing=1; }; \
	done; [ $$missing = 0 ]
	ls -l $(HANDOFF_INPUTS) > $@

# Timing models, the top's abstract and the clock arrivals, one session a level and corner
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(CORNERS:%=$(HANDOFF_WORK)/views_$(level)_%.stamp))

$(HANDOFF_VIEWS): $(HANDOFF_WORK)/views_%.stamp: $(HANDOFF_WORK)/inputs.txt FORCE
	$(call stamped,$@,$(call handoff_inputs,$(call handoff_word,$*,1),$(call handoff_word,$*,2)) \
	  scripts/handoff_views.tcl $(HANDOFF_LOADING) constraints/$(call handoff_word,$*,1)_func.sdc,$(PNR_VERSION), \
	  $(call handoff_session,handoff_views.tcl,views_$*, \
	    $(call handoff_environment,$(call handoff_word,$*,1),$(call handoff_word,$*,2))))

# Constraints of each level and mode as read on the routed database
HANDOFF_SDC = $(foreach level,$(LEVELS),$(HANDOFF_MODES:%=$(HANDOFF_WORK)/sdc_$(level)_%.stamp))

$(HANDOFF_SDC): $(HANDOFF_WORK)/sdc_%.stamp: $(HANDOFF_WORK)/inputs.txt FORCE
	$(call stamped,$@,$(call handoff_inputs,$(call handoff_word,$*,1),SS) \
	  scripts/handoff_sdc.tcl $(HANDOFF_LOADING) constraints/$*.sdc,$(PNR_VERSION), \
	  $(call handoff_session,handoff_sdc.tcl,sdc_$*, \
	    $(call handoff_environment,$(call handoff_word,$*,1),SS) MODE=$(call handoff_word,$*,2)))

# Worst flat paths, on the netlists and parasitics that are handed off
HANDOFF_PATHS = $(FLAT_TIMING_RUNS:%=$(HANDOFF_WORK)/paths_%.stamp)

$(HANDOFF_PATHS): $(HANDOFF_WORK)/paths_%.stamp: $(HANDOFF_WORK)/inputs.txt FORCE
	$(call stamped,$@,$(HANDOFF_NETLISTS) scripts/flat_worst_paths.tcl scripts/flat_design.tcl \
	  constraints/expander_$(call handoff_word,$*,1).sdc,$(PNR_VERSION), \
	  $(call handoff_session,flat_worst_paths.tcl,paths_$*, \
	    MODE=$(call handoff_word,$*,1) CORNER=$(call handoff_word,$*,2) REPORT=$(abspath $(HANDOFF_WORK))/paths_$*.rpt \
	    TOP_NETLIST=$(HANDOFF_TOP)/6_final.v TOP_SPEF=$(HANDOFF_TOP)/6_final.spef \
	    PANEL_NETLIST=$(HANDOFF_PANEL)/6_final.v PANEL_SPEF=$(HANDOFF_PANEL)/6_final.spef))

# Copies into the folder, each with its source for the README
# $(call handoff_copy,FROM,TO,SOURCE)
handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && printf '%s\t%s\n' '$(2)' '$(3)' >> $(HANDOFF_SOURCES)

# A flat report joins the flat timing check's log and the worst paths of the same run.
# Both must give the same slacks, or the log was not made from these netlists.
# $(call handoff_flat_report,RUN)
handoff_flat_report = \
  log=$(HANDOFF_FLAT)/timing_$(1).log && paths=$(HANDOFF_WORK)/paths_$(1).rpt && \
  { grep -q '^Flat timing at $(call handoff_word,$(1),2) in mode $(call handoff_word,$(1),1): ' $$log || \
    { echo "$$log: the flat timing check did not finish"; exit 1; }; } && \
  { diff <(grep -E '^(setup|hold) (WNS|TNS) ' $$log) <(grep -E '^(setup|hold) (WNS|TNS) ' $$paths) || \
    { echo "$$log: slacks differ from the hand-off netlists"; exit 1; }; } && \
  { sed -n '/^Flat design at /,$$p' $$log && echo && sed -n '/^Worst setup paths/,$$p' $$paths; } \
    > $(HANDOFF_DIR)/timing/flat_$(1).rpt && \
  printf '%s\t%s\n' 'timing/flat_$(1).rpt' "flat timing check $$log, then scripts/flat_worst_paths.tcl" >> $(HANDOFF_SOURCES);

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_PATHS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc budgets timing)
	rm -f $(HANDOFF_SOURCES)

# Layout, abstracts and netlists
	$(call handoff_copy,$(HANDOFF_PANEL)/6_final.gds,gds/panel.gds,$(HANDOFF_PANEL)/6_final.gds)
	$(call handoff_copy,$(HANDOFF_TOP)/6_final.gds,gds/expander.gds,$(HANDOFF_TOP)/6_final.gds (panels merged))
	$(call handoff_copy,$(HANDOFF_PANEL)/panel.lef,lef/panel.lef,$(HANDOFF_PANEL)/panel.lef)
	$(call handoff_copy,$(HANDOFF_WORK)/expander.lef,lef/expander.lef,scripts/handoff_views.tcl on $(HANDOFF_TOP)/6_final.odb)
	$(call handoff_copy,$(HANDOFF_PANEL)/6_final.v,netlist/panel.v,$(HANDOFF_PANEL)/6_final.v)
	$(call handoff_copy,$(HANDOFF_TOP)/6_final.v,netlist/expander.v,$(HANDOFF_TOP)/6_final.v)

# Timing models and parasitics of each corner
	$(foreach corner,$(call handoff_lower,$(CORNERS)), \
	  $(call handoff_copy,$(HANDOFF_PANEL)/panel_$(corner).lib,lib/panel_$(corner).lib,$(HANDOFF_PANEL)/panel_$(corner).lib) && \
	  $(call handoff_copy,$(HANDOFF_WORK)/expander_$(corner).lib,lib/expander_$(corner).lib,scripts/handoff_views.tcl on $(HANDOFF_TOP)/6_final.odb) && \
	  $(call handoff_copy,$(HANDOFF_PANEL)/6_final.spef,spef/panel_$(corner).spef,$(HANDOFF_PANEL)/6_final.spef) && \
	  $(call handoff_copy,$(HANDOFF_TOP)/6_final.spef,spef/expander_$(corner).spef,$(HANDOFF_TOP)/6_final.spef);)

# Constraints of each mode
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_copy,$(HANDOFF_WORK)/$(level)_$(mode).sdc,sdc/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc read by scripts/handoff_sdc.tcl);))

# Partition budgets
	python3 scripts/partition_budgets.py --lef $(HANDOFF_PANEL)/panel.lef \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_WORK)/panel_$(mode).sdc) \
	  $(foreach corner,$(CORNERS),--panel-clock $(corner)=$(HANDOFF_WORK)/clock_panel_$(corner).txt \
	    --top-clock $(corner)=$(HANDOFF_WORK)/clock_expander_$(corner).txt) \
	  --source "$(HANDOFF_PANEL) and $(HANDOFF_TOP)" --out $(HANDOFF_DIR)/budgets
	$(foreach file,$(HANDOFF_MODES:%=panel_budgets_%.sdc) panel_budgets.rst, \
	  printf '%s\t%s\n' 'budgets/$(file)' 'scripts/partition_budgets.py' >> $(HANDOFF_SOURCES);)

# Flat timing
	$(foreach run,$(FLAT_TIMING_RUNS),$(call handoff_flat_report,$(run)))

	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --sources $(HANDOFF_SOURCES) \
	  --panel $(HANDOFF_PANEL) --top $(HANDOFF_TOP) --flat $(HANDOFF_FLAT)
	cd $(HANDOFF_DIR) && du -ab | sort -k2
