SIGNOFF_CONFIG = signoff/renfrew_eq.toml
SIGNOFF_OUT = build/signoff
FULL_SIGNOFF_OUT = $(SIGNOFF_OUT)/renfrew_eq

# the project's own checks read the whole run's parasitics and bench logs
CHECK_SPEF = $(FULL_SIGNOFF_OUT)/parasitics/SS.spef
BENCH_LOGS = $(FULL_SIGNOFF_OUT)/bench

include flow/flow.mk
include flow/eco_trial.mk
include flow/views.mk
include checks/checks.mk
include checks/views.mk
EARLY_ODB = build/flow/3_4_placed.odb

.PHONY: ci bench probes probes-bad cma-change-bad cma-held-bad sweep mutants overflow-mask overflow-mask-bad coverage model-selftest early check \
  check-bad exceptions signoff full_signoff clean

# checks on sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/bench

# the review's assertions on internal points, in the bench's own runs
PROBE_JOBS ?= 4

probes:
	scripts/probe_bench.sh -j $(PROBE_JOBS) build/probes

# the probes in the histogram run on a detector_hist that counts every update twice
probes-bad:
	mkdir -p build/probes_bad
	sed -f tests/cases/detector_hist_double_count.sed rtl/detector_hist.v > build/probes_bad/detector_hist.v
	@[ "$$(diff rtl/detector_hist.v build/probes_bad/detector_hist.v | grep -c '^> ')" -eq 1 ] || { echo "tests/cases/detector_hist_double_count.sed no longer matches rtl/detector_hist.v"; exit 1; }
	@$(call check_fails,scripts/probe_bench.sh -j $(PROBE_JOBS) -r build/probes_bad/detector_hist.v -t histogram build/probes_bad/run,build/probes_bad/probes.log,'FAIL BENCH FAIL probe R3: histogram bank [01] is evaluated with')

# the CMA change in tracking on a tap_update whose engine run goes on computing and writes its set when
# adapt clears
CMA_CHANGE_BAD_OUT ?= build/cma_change_bad

cma-change-bad:
	mkdir -p $(CMA_CHANGE_BAD_OUT)
	sed -f tests/cases/tap_update_adapt_kept.sed rtl/tap_update.v > $(CMA_CHANGE_BAD_OUT)/tap_update.v
	@[ "$$(diff rtl/tap_update.v $(CMA_CHANGE_BAD_OUT)/tap_update.v | grep -c '^> ')" -eq 2 ] || { echo "tests/cases/tap_update_adapt_kept.sed no longer matches rtl/tap_update.v"; exit 1; }
	@$(call check_fails,scripts/probe_bench.sh -j $(PROBE_JOBS) -r $(CMA_CHANGE_BAD_OUT)/tap_update.v -t modes $(CMA_CHANGE_BAD_OUT)/run,$(CMA_CHANGE_BAD_OUT)/probes.log,'FAIL BENCH FAIL model mismatch at symbol')

# the same run on a tap_update whose last pass shifts by CMA.mu_shift as it stands, not by the value held
# for the run, so that the write back in a computing run reaches that run's set
CMA_HELD_BAD_OUT ?= build/cma_held_bad

cma-held-bad:
	mkdir -p $(CMA_HELD_BAD_OUT)
	sed -f tests/cases/tap_update_cma_direct.sed rtl/tap_update.v > $(CMA_HELD_BAD_OUT)/tap_update.v
	@[ "$$(diff rtl/tap_update.v $(CMA_HELD_BAD_OUT)/tap_update.v | grep -c '^> ')" -eq 2 ] || { echo "tests/cases/tap_update_cma_direct.sed no longer matches rtl/tap_update.v"; exit 1; }
	@$(call check_fails,scripts/probe_bench.sh -j $(PROBE_JOBS) -r $(CMA_HELD_BAD_OUT)/tap_update.v -t modes $(CMA_HELD_BAD_OUT)/run,$(CMA_HELD_BAD_OUT)/probes.log,'FAIL BENCH FAIL model mismatch at symbol')

# the workload at every one of the 128 timing positions
sweep:
	scripts/sweep_offsets.sh -j 8 build/sweep

# the reference model's own checks, 29 of them, most of the time going to the constant-modulus check at all
# 128 timing offsets of the sweep; MODEL_PARAMS builds the model with another engine, e.g.
# -GENGINE_SLOT=1040 -GREGRESSOR_BITS=7 for release 1.0.1's, which fails the three constant-modulus checks and
# the load-rule check, which needs snapshot rates that the NCO cannot reach with that slot
SELFTEST_OUT ?= build/selftest
MODEL_PARAMS ?=

model-selftest:
	mkdir -p $(SELFTEST_OUT)
	verilator --binary -j 4 -Wno-fatal -Mdir $(SELFTEST_OUT) --top-module model_selftest_tb $(MODEL_PARAMS) \
	  model/model_selftest_tb.v model/renfrew_eq_model.v > $(SELFTEST_OUT)/build.log 2>&1 || { tail -20 $(SELFTEST_OUT)/build.log; exit 1; }
	$(SELFTEST_OUT)/Vmodel_selftest_tb | tee $(SELFTEST_OUT)/selftest.log; grep -q 'SELFTEST PASS' $(SELFTEST_OUT)/selftest.log

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

# mutant 31 of the mutation check (bit 3 of the acquisition kick's overflow mask set only for a shift of 2
# or less) proved equal to timing_loop at every output while e_hist keeps the detector's bound; it must
# fail with the bound relaxed to the 21-bit total that detector_hist holds, and on mask bit 2 changed alike
OVERFLOW_MASK_WORK = build/checks/overflow_mask
OVERFLOW_MASK_PROOF = sby -f -d $(OVERFLOW_MASK_WORK)/$(1) checks/overflow_mask.sby $(1)

$(OVERFLOW_MASK_WORK)/timing_loop_%.v: rtl/timing_loop.v tests/cases/timing_loop_%.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/timing_loop_$*.sed -e 's/^module timing_loop /module timing_loop_mutant /' $< > $@.new
	@[ "$$(diff $< $@.new | grep -c '^> ')" -eq 2 ] || { echo "tests/cases/timing_loop_$*.sed no longer matches rtl/timing_loop.v"; exit 1; }
	mv $@.new $@

overflow-mask: $(OVERFLOW_MASK_WORK)/timing_loop_mutant31.v
	@$(call OVERFLOW_MASK_PROOF,bounded) > $(OVERFLOW_MASK_WORK)/bounded.log 2>&1; \
	status=$$?; grep 'summary:\|DONE' $(OVERFLOW_MASK_WORK)/bounded.log; \
	[ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(OVERFLOW_MASK_WORK)/bounded.log

# a bad input must give a counterexample, not a time-out or an error
OVERFLOW_MASK_FAILS = $(call OVERFLOW_MASK_PROOF,$(1)) > $(OVERFLOW_MASK_WORK)/$(1).log 2>&1; \
  grep 'summary:\|DONE' $(OVERFLOW_MASK_WORK)/$(1).log; \
  grep -q 'DONE (FAIL, rc=2)' $(OVERFLOW_MASK_WORK)/$(1).log && grep -q 'summary: *failed assertion overflow_mask_miter' $(OVERFLOW_MASK_WORK)/$(1).log \
  || { echo "$(1): the proof gave no counterexample on a bad input"; exit 1; }; echo "failed as it should"

overflow-mask-bad: $(OVERFLOW_MASK_WORK)/timing_loop_mutant31.v $(OVERFLOW_MASK_WORK)/timing_loop_mask_bit2.v
	@$(call OVERFLOW_MASK_FAILS,port_range)
	@$(call OVERFLOW_MASK_FAILS,mask_bit2)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 8 --out $(SIGNOFF_OUT)/coverage

# constraints and taps on the legalized database
early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) -j 8 --out $(SIGNOFF_OUT)/early

check: placed
	CHECK_ODB=$(EARLY_ODB) openroad -no_init -exit flow/check_floorplan.tcl

# the floorplan check on a placement whose snapshot RAM 0 has left the south edge, and on one whose die
# is a site wider than the frozen outline
check-bad: placed
	mkdir -p build/checks/bad
	ODB=$(EARLY_ODB) OUT=build/checks/bad/snapshot_ram_lifted.odb $(CHECK_OPENROAD) tests/cases/snapshot_ram_lifted.tcl
	@$(call check_fails,CHECK_ODB=build/checks/bad/snapshot_ram_lifted.odb openroad -no_init -exit flow/check_floorplan.tcl,build/checks/bad/check_floorplan.log,'^snapshot macros flush south .*MISS$$')
	ODB=$(EARLY_ODB) OUT=build/checks/bad/die_widened.odb $(CHECK_OPENROAD) tests/cases/die_widened.tcl
	@$(call check_fails,CHECK_ODB=build/checks/bad/die_widened.odb openroad -no_init -exit flow/check_floorplan.tcl,build/checks/bad/check_floorplan_die.log,'^die (um) .*MISS$$')

# the shift constraints' exception on the placed database, and on its two bad inputs
exceptions: placed
	$(MAKE) --no-print-directory check-shift-exceptions check-shift-exceptions-bad CHECK_ODB=$(EARLY_ODB)

# CI in two branches side by side, each in order: the checks on sources, and the flow to placement with the
# checks on the placed database (the longer branch, about 15 minutes of it synthesis and placement)
CI_SOURCES = bench probes cma-change-bad cma-held-bad model-selftest align-assert align-assert-bad mutants overflow-mask overflow-mask-bad coverage
CI_PLACED = early check check-bad exceptions pin-order

.PHONY: ci-sources ci-placed
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=line ci-sources ci-placed

ci-sources:
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES)

ci-placed:
	$(MAKE) --no-print-directory -j1 $(CI_PLACED)

# the whole sign-off on the routed database and GDS, then the project's own checks; both run
# whatever the other gives, and the target fails if either does
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
full_signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(FULL_SIGNOFF_OUT)

signoff: gds views
	status=0; \
	$(MAKE) --no-print-directory sweep || status=1; \
	$(MAKE) --no-print-directory full_signoff || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k views-checks || status=1; \
	exit $$status

# MD5 sums of the main files from the netlist to the views, named relative to the build folder, for a clean
# run's record; no file of them names the build's folder, so another checkout gives the same sums
SUM_FILES = 1_synth.v 2_2_pdn.odb 3_4_placed.odb 4_1_cts.odb 5_1_global_route.odb 5_2_route.odb 5_2_route.spef \
  6_final.odb 6_final.def 6_final.gds $(patsubst $(VIEWS_DIR)/%,views/%,$(VIEW_FILES))

.PHONY: sums
sums:
	cd $(FLOW_BUILD) && md5sum $(SUM_FILES) | tee sums.md5

clean:
	rm -rf build/flow build/signoff
