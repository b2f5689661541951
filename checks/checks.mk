FLOW_BUILD ?= build/flow
SIGNOFF_OUT ?= build/signoff
CHECKS_WORK ?= build/checks

CHECK_ODB ?= $(FLOW_BUILD)/6_final.odb
# sign-off extracts the final layout only
CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CHECK_ODB)),$(SIGNOFF_OUT)/renfrew_eq/parasitics/SS.spef)
BENCH_LOGS ?= $(SIGNOFF_OUT)/bench/bench
PLACED_ODB ?= $(FLOW_BUILD)/3_4_placed.odb

CHECK_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
CHECK_RTL = $(shell python3 flow/design_files.py design.json $(CHECK_MACROS))
CHECK_OPENROAD = openroad -no_init -exit -threads 3

# a check passes on exit status 0 with a PASS line, no FAIL line and its figures
check_passes = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; grep -v STA-1212 $(2); \
  [ $$status -eq 0 ] && grep -qx PASS $(2) && ! grep -qx FAIL $(2) && grep -q '^FIGURE ' $(2)

# a check on a bad input must fail, and for the planted reason
check_fails = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; grep -v STA-1212 $(2); \
  [ $$status -ne 0 ] || grep -qx FAIL $(2) || { echo "$(2): the check passed on a bad input"; exit 1; }; \
  grep -q $(3) $(2) || { echo "$(2): the check failed for another reason than the planted one"; exit 1; }; \
  echo "failed as it should"

.PHONY: own-checks own-checks-bad
own-checks: check-scan-shift check-reset-outputs check-gray-buses check-clock-trees check-utilization \
  check-slvt-share check-deskew check-shift-exceptions check-convergence check-ir-share
own-checks-bad: check-scan-shift-bad check-reset-outputs-bad check-gray-buses-bad check-clock-trees-bad \
  check-utilization-bad check-slvt-share-bad check-deskew-bad check-shift-exceptions-bad check-convergence-bad \
  check-ir-share-bad

# scan shift through every chain
.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift:
	@$(call check_passes,python3 checks/scan_shift.py $(CHECK_ODB) --work $(CHECKS_WORK)/scan_shift,$(CHECKS_WORK)/scan_shift.log)

check-scan-shift-bad:
	mkdir -p $(CHECKS_WORK)/bad
	ODB=$(CHECK_ODB) OUT=$(CHECKS_WORK)/bad/scan_enable_tied_low.odb $(CHECK_OPENROAD) tests/cases/scan_enable_tied_low.tcl
	@$(call check_fails,python3 checks/scan_shift.py $(CHECKS_WORK)/bad/scan_enable_tied_low.odb --work $(CHECKS_WORK)/bad/scan_shift,$(CHECKS_WORK)/bad/scan_shift.log,'^FIGURE scan_chains_failed 1$$')

# four-state simulation of the rtl through reset
RESET_SIM = iverilog -g2012 -s reset_outputs_tb -o $(CHECKS_WORK)/$(1)/sim.vvp $(2) sram/*.v sim/*.v \
  checks/reset_outputs_tb.v && timeout 120 vvp -n $(CHECKS_WORK)/$(1)/sim.vvp

.PHONY: check-reset-outputs check-reset-outputs-bad
check-reset-outputs:
	@mkdir -p $(CHECKS_WORK)/reset_outputs
	@$(call check_passes,$(call RESET_SIM,reset_outputs,$(CHECK_RTL)),$(CHECKS_WORK)/reset_outputs/sim.log)

check-reset-outputs-bad:
	@mkdir -p $(CHECKS_WORK)/bad/reset_outputs
	@$(call check_fails,$(call RESET_SIM,bad/reset_outputs,$(filter-out %/output_stage.v,$(CHECK_RTL)) tests/cases/output_stage_valid_unreset.v),$(CHECKS_WORK)/bad/reset_outputs/sim.log,'^FIGURE reset_eq_valid_unknown [1-9]')

# gray pointer buses at the slow corner
.PHONY: check-gray-buses check-gray-buses-bad
check-gray-buses:
	@$(call check_passes,ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) checks/gray_buses.tcl,$(CHECKS_WORK)/gray_buses.log)

check-gray-buses-bad:
	mkdir -p $(CHECKS_WORK)/bad
	ODB=$(CHECK_ODB) OUT=$(CHECKS_WORK)/bad/gray_bit_far.odb $(CHECK_OPENROAD) tests/cases/gray_bit_far.tcl
	@$(call check_fails,ODB=$(CHECKS_WORK)/bad/gray_bit_far.odb $(CHECK_OPENROAD) checks/gray_buses.tcl,$(CHECKS_WORK)/bad/gray_buses.log,'^wr2 misses')

# clock trees at the slow corner
.PHONY: check-clock-trees check-clock-trees-bad
check-clock-trees:
	@$(call check_passes,ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) checks/clock_trees.tcl,$(CHECKS_WORK)/clock_trees.log)

# an ideal clock, and clk_core's tree built of the weakest buffers, which misses its insertion or its skew
check-clock-trees-bad:
	@$(call check_fails,ODB=$(PLACED_ODB) $(CHECK_OPENROAD) checks/clock_trees.tcl,$(CHECKS_WORK)/bad/clock_trees_ideal.log,'^no clock tree is built')
	ODB=$(CHECK_ODB) OUT=$(CHECKS_WORK)/bad/clock_buffers_weak.odb $(CHECK_OPENROAD) tests/cases/clock_buffers_weak.tcl
	@$(call check_fails,ODB=$(CHECKS_WORK)/bad/clock_buffers_weak.odb $(CHECK_OPENROAD) checks/clock_trees.tcl,$(CHECKS_WORK)/bad/clock_trees_weak.log,'^clk_core misses: ')

# utilization over the L-shaped core
.PHONY: check-utilization check-utilization-bad
check-utilization:
	@$(call check_passes,ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/utilization.tcl,$(CHECKS_WORK)/utilization.log)

check-utilization-bad:
	mkdir -p $(CHECKS_WORK)/bad
	ODB=$(CHECK_ODB) OUT=$(CHECKS_WORK)/bad/rectangular_die.odb $(CHECK_OPENROAD) tests/cases/rectangular_die.tcl
	@$(call check_fails,ODB=$(CHECKS_WORK)/bad/rectangular_die.odb $(CHECK_OPENROAD) checks/utilization.tcl,$(CHECKS_WORK)/bad/utilization.log,'^the die is not L-shaped')

# share of slvt cells
.PHONY: check-slvt-share check-slvt-share-bad
check-slvt-share:
	@$(call check_passes,ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/slvt_share.tcl,$(CHECKS_WORK)/slvt_share.log)

check-slvt-share-bad:
	mkdir -p $(CHECKS_WORK)/bad
	ODB=$(CHECK_ODB) OUT=$(CHECKS_WORK)/bad/slvt_everywhere.odb $(CHECK_OPENROAD) tests/cases/slvt_everywhere.tcl
	@$(call check_fails,ODB=$(CHECKS_WORK)/bad/slvt_everywhere.odb $(CHECK_OPENROAD) checks/slvt_share.tcl,$(CHECKS_WORK)/bad/slvt_share.log,'^SLVT cells are')

# deskew figure from the bench's deskew runs
.PHONY: check-deskew check-deskew-bad
check-deskew:
	@$(call check_passes,python3 checks/deskew.py $(BENCH_LOGS) --design design.json,$(CHECKS_WORK)/deskew.log)

# the behind run of the bench's logs with one symbol that differs from the model
check-deskew-bad:
	mkdir -p $(CHECKS_WORK)/bad/deskew
	cp $(BENCH_LOGS)/run.test=deskew_ahead.log $(CHECKS_WORK)/bad/deskew/
	sed -f tests/cases/deskew_mismatch.sed $(BENCH_LOGS)/run.test=deskew_behind.log > $(CHECKS_WORK)/bad/deskew/run.test=deskew_behind.log
	@$(call check_fails,python3 checks/deskew.py $(CHECKS_WORK)/bad/deskew,$(CHECKS_WORK)/bad/deskew.log,'^a deskew run failed or differed from the model')

# proof of the shift constraints' hold exception at the crossing endpoints: SE at 1 there in shift, and the
# masters' next-state functions independent of D while SE is high, in every scan flop Liberty of the kit
SHIFT_SDC ?= constraints/renfrew_eq_shift.sdc
SEQ_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib*)
SHIFT_EXCEPTIONS = ODB=$(1) SDC=$(2) MASTERS=$(3) $(CHECK_OPENROAD) checks/shift_exceptions.tcl && \
  python3 checks/shift_exceptions.py $(3) $(4)

.PHONY: check-shift-exceptions check-shift-exceptions-bad
check-shift-exceptions:
	@$(call check_passes,$(call SHIFT_EXCEPTIONS,$(CHECK_ODB),$(SHIFT_SDC),$(CHECKS_WORK)/shift_exceptions/masters.txt,$(SEQ_LIBERTY)),$(CHECKS_WORK)/shift_exceptions/check.log)

# scan_en held low in place of high, and a scan flop whose mux captures D with SE high
check-shift-exceptions-bad:
	mkdir -p $(CHECKS_WORK)/bad/shift_exceptions
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' $(SHIFT_SDC) > $(CHECKS_WORK)/bad/shift_exceptions/scan_en_low.sdc
	@$(call check_fails,$(call SHIFT_EXCEPTIONS,$(CHECK_ODB),$(CHECKS_WORK)/bad/shift_exceptions/scan_en_low.sdc,$(CHECKS_WORK)/bad/shift_exceptions/masters.txt,$(SEQ_LIBERTY)),$(CHECKS_WORK)/bad/shift_exceptions/scan_en_low.log,'^SE of .* is .0. in shift')
	@$(call check_fails,$(call SHIFT_EXCEPTIONS,$(CHECK_ODB),$(SHIFT_SDC),$(CHECKS_WORK)/bad/shift_exceptions/masters_leak.txt,$(SEQ_LIBERTY) tests/cases/scan_cell_d_leaks.lib),$(CHECKS_WORK)/bad/shift_exceptions/d_leaks.log,'depends on D with SE high')

# the deskew run from three random power-up states and from all ones, with the rtl's assertions on
ALIGN_JOBS ?= 4

.PHONY: align-assert align-assert-bad
align-assert:
	@$(call check_passes,checks/align_assert.sh -j $(ALIGN_JOBS) $(CHECKS_WORK)/align_assert,$(CHECKS_WORK)/align_assert.log)

# lane_align reads a word while the synchronized write pointer still equals the read pointer
align-assert-bad:
	@$(call check_fails,checks/align_assert.sh -j $(ALIGN_JOBS) -p tests/cases/lane_align_early_read.sed $(CHECKS_WORK)/bad/align_assert,$(CHECKS_WORK)/bad/align_assert.log,'Assertion failed in .*u_lane_align\.reader')

# tap-update convergence of the rtl, compared with the model throughout, in a bench run of its own because
# sign-off's bench takes twelve runs at most
CONVERGENCE_JOBS ?= 4

.PHONY: check-convergence check-convergence-bad
check-convergence:
	@$(call check_passes,checks/convergence.sh -j $(CONVERGENCE_JOBS) $(CHECKS_WORK)/convergence,$(CHECKS_WORK)/convergence.log)

# the same run with CTRL.adapt clear, so that the taps stay at their reset values
check-convergence-bad:
	@$(call check_fails,checks/convergence.sh -j $(CONVERGENCE_JOBS) -a +ctrl=1 $(CHECKS_WORK)/bad/convergence,$(CHECKS_WORK)/bad/convergence.log,'^BENCH FAIL convergence: EVM')

# static ir drop against the block's share of release 1.0.1's integration note, from sign-off's voltage files
.PHONY: check-ir-share check-ir-share-bad
check-ir-share:
	@$(call check_passes,python3 checks/ir_share.py $(SIGNOFF_OUT)/renfrew_eq/ir,$(CHECKS_WORK)/ir_share.log)

# a clock leaf 13 mV below the supply
check-ir-share-bad:
	@$(call check_fails,python3 checks/ir_share.py tests/cases/ir_drop_high,$(CHECKS_WORK)/bad/ir_share.log,'^VDD: worst drop 13.00 mV .*MISS$$')
