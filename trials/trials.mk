# engine trials of release 1.1, each a patch on this checkout's sources: sign_regressor is the engine at twice
# the rate with the sign of the sample, with its model setting, bench and convergence check; sign_four_filters
# is the engine at four times the rate, written to measure its area and not simulated
ENGINE_TRIAL ?= sign_regressor
ENGINE_TRIAL_BUILD = build/engine_trial/$(ENGINE_TRIAL)
ENGINE_TRIAL_SOURCES = Makefile design.json rtl sram sim model tb flow constraints checks scripts signoff doc tests trials

.PHONY: engine-trial engine-trial-sources engine-trial-bench engine-trial-placed engine-trial-signoff
engine-trial-sources:
	rm -rf $(ENGINE_TRIAL_BUILD)/src
	mkdir -p $(ENGINE_TRIAL_BUILD)/src
	cp -r $(ENGINE_TRIAL_SOURCES) $(ENGINE_TRIAL_BUILD)/src/
	patch -s -d $(ENGINE_TRIAL_BUILD)/src -p1 < trials/engine_$(ENGINE_TRIAL).patch
	chmod +x $(ENGINE_TRIAL_BUILD)/src/checks/*.sh $(ENGINE_TRIAL_BUILD)/src/scripts/*.sh

# synthesis and the frozen outline; the starting utilization must lie in the floorplan check's band of 53 +- 0.5%
engine-trial: engine-trial-sources
	$(MAKE) --no-print-directory -C $(ENGINE_TRIAL_BUILD)/src floorplan FLOW_BUILD=$(abspath $(ENGINE_TRIAL_BUILD))/flow
	@grep -h "Chip area" $(ENGINE_TRIAL_BUILD)/flow/reports/1_synth_stat.txt
	@line=$$(grep -h "^starting utilization over the L" $(ENGINE_TRIAL_BUILD)/flow/logs/floorplan.log); \
	  [ -n "$$line" ] || { echo "engine trial $(ENGINE_TRIAL): no starting utilization in the floorplan log"; exit 1; }; \
	  echo "$$line"; \
	  echo "$$line" | awk '{ value = $$6 + 0.0; if (value < 52.5 || value > 53.5) { print "engine trial $(ENGINE_TRIAL): outside the band of 53 +- 0.5%"; exit 1 } }'

# the bench and the probes against the trial's model, and the convergence of its rtl at the latest timing lock
engine-trial-bench: engine-trial-sources
	cd $(ENGINE_TRIAL_BUILD)/src && signoff run signoff/renfrew_eq.toml --only lock,design,bench -j 4 \
	  --out $(abspath $(ENGINE_TRIAL_BUILD))/signoff
	cd $(ENGINE_TRIAL_BUILD)/src && scripts/probe_bench.sh -j 4 $(abspath $(ENGINE_TRIAL_BUILD))/probes
	$(MAKE) --no-print-directory -C $(ENGINE_TRIAL_BUILD)/src check-convergence check-convergence-bad

# the trial through placement: the units' placed slack and the floorplan check on the placed database
engine-trial-placed: engine-trial-sources
	$(MAKE) --no-print-directory -C $(ENGINE_TRIAL_BUILD)/src placed FLOW_BUILD=$(abspath $(ENGINE_TRIAL_BUILD))/flow
	cat $(ENGINE_TRIAL_BUILD)/flow/reports/3_4_placed.units.rpt
	cd $(ENGINE_TRIAL_BUILD)/src && FLOW_BUILD=$(abspath $(ENGINE_TRIAL_BUILD))/flow \
	  CHECK_ODB=$(abspath $(ENGINE_TRIAL_BUILD))/flow/3_4_placed.odb openroad -no_init -exit flow/check_floorplan.tcl

# the trial through the whole flow to a sign-off run of its own, which reads the trial's flow folder as build/flow
engine-trial-signoff: engine-trial-sources
	mkdir -p $(ENGINE_TRIAL_BUILD)/src/build
	ln -sfn $(abspath $(ENGINE_TRIAL_BUILD))/flow $(ENGINE_TRIAL_BUILD)/src/build/flow
	$(MAKE) --no-print-directory -C $(ENGINE_TRIAL_BUILD)/src full_signoff FLOW_BUILD=$(abspath $(ENGINE_TRIAL_BUILD))/flow
