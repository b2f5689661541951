VIEWS_ODB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/6_final.gds
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_WORK ?= $(FLOW_BUILD)/views_work
VIEWS_THREADS = 2
VIEWS_CORNERS = SS TT FF

VIEW_FILES = $(addprefix $(VIEWS_DIR)/renfrew_eq,.gds .lef _pins.csv .v .spef $(VIEWS_CORNERS:%=_%.lib) \
  $(VIEWS_CORNERS:%=_%_early.lib) _func.sdc _shift.sdc)

# one openroad session a view, each timed; a failed session leaves no view behind
define run_view
mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
cd $(VIEWS_WORK) && VIEW=$(1) VIEW_CORNER=$(2) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_SPEF=$(3) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) VIEW_MODE=$(2) FLOW_HOME=$(FLOW_HOME) $(TIME) -o $(VIEWS_WORK)/$(1)$(2).time \
  openroad -no_init -exit -threads $(VIEWS_THREADS) $(FLOW_DIR)/views.tcl > $(VIEWS_WORK)/$(1)$(2).log 2>&1 \
  || { tail -30 $(VIEWS_WORK)/$(1)$(2).log; rm -f $(or $(4),$@); exit 1; }
cat $(VIEWS_WORK)/$(1)$(2).time
endef

.PHONY: views view_files
views: gds
	@$(SUB) view_files

view_files: $(VIEW_FILES)

$(VIEWS_DIR)/renfrew_eq.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/renfrew_eq.lef $(VIEWS_DIR)/renfrew_eq_pins.csv &: $(VIEWS_ODB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/kit_liberty.tcl
	$(call run_view,abstract,,,$(VIEWS_DIR)/renfrew_eq.lef $(VIEWS_DIR)/renfrew_eq_pins.csv)

$(VIEWS_DIR)/renfrew_eq.v: $(VIEWS_ODB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/kit_liberty.tcl
	$(call run_view,netlist)

$(VIEWS_DIR)/renfrew_eq.spef: $(VIEWS_ODB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/kit_liberty.tcl
	$(call run_view,parasitics)

# one corner a session: with several corners loaded, write_timing_model gives the fast model the slow clock-to-output
LATEST_MODELS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/renfrew_eq_%.lib)
$(LATEST_MODELS): $(VIEWS_DIR)/renfrew_eq_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/renfrew_eq.spef $(SDC_FUNC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/kit_liberty.tcl
	$(call run_view,timing,$*,$(VIEWS_DIR)/renfrew_eq.spef,$@ $(VIEWS_DIR)/renfrew_eq_$*_early.lib)

# the earliest clock-to-output, written in the session of its corner's model
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/renfrew_eq_%_early.lib): $(VIEWS_DIR)/renfrew_eq_%_early.lib: $(VIEWS_DIR)/renfrew_eq_%.lib
	@test -f $@ || { echo "$@ is missing: remove $< and build it again"; exit 1; }

# the committed constraints with their reference registers chosen on the layout, reading alone
$(VIEWS_DIR)/renfrew_eq_%.sdc: $(ROOT)/constraints/renfrew_eq_%.sdc $(VIEWS_ODB) $(VIEWS_DIR)/renfrew_eq.spef $(FLOW_DIR)/views.tcl $(FLOW_DIR)/kit_liberty.tcl
	$(call run_view,constraints,$*,$(VIEWS_DIR)/renfrew_eq.spef)
