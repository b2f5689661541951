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
EARLY_ODB = build/flow/3_4_placed.odb

.PHONY: ci bench probes sweep mutants coverage early check check-bad exceptions signoff full_signoff clean

# checks on sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/bench

# the review's assertions on internal points, in the bench's own runs
probes:
	scripts/probe_bench.sh -j 4 build/probes

# the workload at every one of the 128 timing positions
sweep:
	scripts/sweep_offsets.sh -j 8 build/sweep

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 8 --out $(SIGNOFF_OUT)/coverage

# constraints and taps on the legalized database
early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) -j 8 --out $(SIGNOFF_OUT)/early

check: placed
	CHECK_ODB=$(EARLY_ODB) openroad -no_init -exit flow/check_floorplan.tcl

# the floorplan check on a placement whose snapshot RAM 0 has left the south edge
check-bad: placed
	mkdir -p build/checks/bad
	ODB=$(EARLY_ODB) OUT=build/checks/bad/snapshot_ram_lifted.odb $(CHECK_OPENROAD) tests/cases/snapshot_ram_lifted.tcl
	@$(call check_fails,CHECK_ODB=build/checks/bad/snapshot_ram_lifted.odb openroad -no_init -exit flow/check_floorplan.tcl,build/checks/bad/check_floorplan.log,'^snapshot macros flush south .*MISS$$')

# the shift constraints' exception on the placed database, and on its two bad inputs
exceptions: placed
	$(MAKE) --no-print-directory check-shift-exceptions check-shift-exceptions-bad CHECK_ODB=$(EARLY_ODB)

ci: bench probes mutants coverage early check check-bad exceptions

# the whole sign-off on the routed database and GDS, then the project's own checks; both run
# whatever the other gives, and the target fails if either does
full_signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(FULL_SIGNOFF_OUT)

signoff: gds views
	status=0; \
	$(MAKE) --no-print-directory sweep || status=1; \
	$(MAKE) --no-print-directory full_signoff || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
