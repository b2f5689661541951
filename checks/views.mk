CHECK_VIEWS ?= $(FLOW_BUILD)/views
CHECK_FINAL_DEF ?= $(FLOW_BUILD)/6_final.def
# sign-off's parasitics of each corner, which the flat side of the model check reads
CHECK_SPEF_DIR ?= $(SIGNOFF_OUT)/renfrew_eq/parasitics
MODEL_CORNERS = SS TT FF

.PHONY: views-checks views-checks-bad
views-checks: check-pin-order check-pin-order-final check-abstract check-timing-models check-views-sdc check-hand-off-paths
views-checks-bad: check-pin-order-bad check-abstract-bad check-timing-models-bad check-views-sdc-bad check-hand-off-paths-bad

# pin table, generated from a final DEF; name the run, e.g. make pin-table PIN_TABLE_RUN=17
.PHONY: pin-table
pin-table:
	$(if $(PIN_TABLE_RUN),,$(error PIN_TABLE_RUN must name the run whose final DEF this is))
	python3 scripts/pin_table.py write $(CHECK_FINAL_DEF) doc/pins.rst --source "the final DEF of run $(PIN_TABLE_RUN)"

# the committed table against the placed database's pins (CI) and the final DEF
PIN_ORDER = ODB=$(1) OUT=$(2) $(CHECK_OPENROAD) checks/placed_def.tcl > $(2).log 2>&1 && \
  python3 scripts/pin_table.py check $(2) $(3)

.PHONY: pin-order check-pin-order check-pin-order-final check-pin-order-bad
pin-order: placed
	$(MAKE) --no-print-directory check-pin-order check-pin-order-bad

check-pin-order:
	@$(call check_passes,$(call PIN_ORDER,$(PLACED_ODB),$(CHECKS_WORK)/pin_order/placed.def,doc/pins.rst),$(CHECKS_WORK)/pin_order/placed.log)

check-pin-order-final:
	@$(call check_passes,python3 scripts/pin_table.py check $(CHECK_FINAL_DEF) doc/pins.rst,$(CHECKS_WORK)/pin_order/final.log)

check-pin-order-bad:
	mkdir -p $(CHECKS_WORK)/bad/pin_order
	sed -f tests/cases/pins_swapped.sed doc/pins.rst > $(CHECKS_WORK)/bad/pin_order/pins_swapped.rst
	@$(call check_fails,$(call PIN_ORDER,$(PLACED_ODB),$(CHECKS_WORK)/bad/pin_order/placed.def,$(CHECKS_WORK)/bad/pin_order/pins_swapped.rst),$(CHECKS_WORK)/bad/pin_order/pins_swapped.log,'^rx_clk1: order 105 in the table')

# the LEF abstract against the final database
.PHONY: check-abstract check-abstract-bad
check-abstract:
	@$(call check_passes,ODB=$(CHECK_ODB) LEF=$(CHECK_VIEWS)/renfrew_eq.lef $(CHECK_OPENROAD) checks/abstract.tcl,$(CHECKS_WORK)/abstract/check.log)

check-abstract-bad:
	mkdir -p $(CHECKS_WORK)/bad/abstract
	sed -f tests/cases/abstract_notch_covered.sed $(CHECK_VIEWS)/renfrew_eq.lef > $(CHECKS_WORK)/bad/abstract/notch_covered.lef
	@$(call check_fails,ODB=$(CHECK_ODB) LEF=$(CHECKS_WORK)/bad/abstract/notch_covered.lef $(CHECK_OPENROAD) checks/abstract.tcl,$(CHECKS_WORK)/bad/abstract/notch_covered.log,'^M5: OBS reaches .* into the notch')

# each corner's model and its early copy against flat timing of the final database with sign-off's parasitics of
# that corner, in a session each; the model side has no layout, so it runs in sta
TIMING_MODEL = SIDE=$(1) CORNER=$(2) FIGURES=$(CHECKS_WORK)/timing_models/flat_$(2).tsv WORK=$(CHECKS_WORK)/timing_models \
  ODB=$(CHECK_ODB) SDC=$(SDC_FUNC) SPEF=$(CHECK_SPEF_DIR)/$(2).spef LIB=$(3) EARLY=$(CHECK_VIEWS)/renfrew_eq_$(2)_early.lib \
  $(if $(filter flat,$(1)),$(CHECK_OPENROAD),sta -no_init -exit -threads 3) checks/timing_models.tcl

.PRECIOUS: $(CHECKS_WORK)/timing_models/flat_%.tsv
$(CHECKS_WORK)/timing_models/flat_%.tsv: $(CHECK_ODB) $(CHECK_SPEF_DIR)/%.spef $(SDC_FUNC) checks/timing_models.tcl flow/kit_liberty.tcl
	mkdir -p $(dir $@)
	$(call TIMING_MODEL,flat,$*) > $(CHECKS_WORK)/timing_models/flat_$*.log 2>&1 \
	  || { grep -v STA-1212 $(CHECKS_WORK)/timing_models/flat_$*.log | tail -20; rm -f $@; exit 1; }

.PHONY: check-timing-models check-timing-models-bad
check-timing-models: $(MODEL_CORNERS:%=check-timing-model-%)

check-timing-model-%: $(CHECKS_WORK)/timing_models/flat_%.tsv
	@$(call check_passes,$(call TIMING_MODEL,model,$*,$(CHECK_VIEWS)/renfrew_eq_$*.lib),$(CHECKS_WORK)/timing_models/model_$*.log)

# the SS model in place of the FF one
check-timing-models-bad: $(CHECKS_WORK)/timing_models/flat_FF.tsv
	mkdir -p $(CHECKS_WORK)/bad/timing_models
	sed -f tests/cases/fast_model_slow_arcs.sed $(CHECK_VIEWS)/renfrew_eq_SS.lib > $(CHECKS_WORK)/bad/timing_models/renfrew_eq_FF.lib
	@$(call check_fails,$(call TIMING_MODEL,model,FF,$(CHECKS_WORK)/bad/timing_models/renfrew_eq_FF.lib),$(CHECKS_WORK)/bad/timing_models/slow_arcs.log,'clock_to_output_max against .* in the model')

# each mode's hand-off SDC read alone in a bare timer, with the hand-off netlist and parasitics, against sign-off's
# worst setup and hold slack of that mode and corner (report of the whole run)
CHECK_REPORT ?= $(SIGNOFF_OUT)/renfrew_eq/report.json
SDC_MODES = func shift
VIEWS_SDC = MODE=$(1) CORNER=$(2) VIEWS=$(CHECK_VIEWS) REPORT=$(CHECK_REPORT) SDC=$(3) WORK=$(CHECKS_WORK)/views_sdc/$(2) \
  sta -no_init -exit -threads 3 checks/views_sdc.tcl

.PHONY: check-views-sdc check-views-sdc-bad
check-views-sdc: $(foreach mode,$(SDC_MODES),$(MODEL_CORNERS:%=check-views-sdc-$(mode)-%))

check-views-sdc-%:
	@$(call check_passes,$(call VIEWS_SDC,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))),$(CHECKS_WORK)/views_sdc/$*.log)

# the func SDC that sources sign-off's helper again
check-views-sdc-bad:
	mkdir -p $(CHECKS_WORK)/bad/views_sdc
	sed -f tests/cases/sdc_sources_helper.sed $(CHECK_VIEWS)/renfrew_eq_func.sdc > $(CHECKS_WORK)/bad/views_sdc/renfrew_eq_func.sdc
	@$(call check_fails,$(call VIEWS_SDC,func,SS,$(CHECKS_WORK)/bad/views_sdc/renfrew_eq_func.sdc),$(CHECKS_WORK)/bad/views_sdc/sources_helper.log,'sources a file: source /opt/signoff/sdc.tcl')

# no hand-off file names a path of the machine that built it
HAND_OFF_FILES = $(addprefix $(CHECK_VIEWS)/renfrew_eq,.gds .lef _pins.csv .v .spef $(MODEL_CORNERS:%=_%.lib) \
  $(MODEL_CORNERS:%=_%_early.lib) _func.sdc _shift.sdc)

.PHONY: check-hand-off-paths check-hand-off-paths-bad
check-hand-off-paths:
	@$(call check_passes,python3 checks/hand_off_paths.py $(HAND_OFF_FILES),$(CHECKS_WORK)/hand_off_paths/check.log)

# the netlist with a net named after a function call's source position, path and all, as synthesis named it
check-hand-off-paths-bad:
	mkdir -p $(CHECKS_WORK)/bad/hand_off_paths
	sed -f tests/cases/netlist_path_name.sed $(CHECK_VIEWS)/renfrew_eq.v > $(CHECKS_WORK)/bad/hand_off_paths/renfrew_eq.v
	@$(call check_fails,python3 checks/hand_off_paths.py $(CHECKS_WORK)/bad/hand_off_paths/renfrew_eq.v,$(CHECKS_WORK)/bad/hand_off_paths/check.log,'names the path /work/renfrew_eq/rtl/butterfly.v')
