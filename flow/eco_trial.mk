# the ECO stage on a copy of a routed build, with the hold margin raised so that the repair has work to
# do, through fill and GDS to a sign-off run of its own, which records its figures under the trial's name
# in runs/signoff.csv (the record check has no row to compare a trial with)
ECO_TRIAL_FROM ?= build/flow
ECO_TRIAL_BUILD = build/eco_trial
# on run 24's extracted route 22 hold endpoints at FF lie under 12 ps, 93 under 14 ps and 1,129 under 16 ps, so
# 13 ps gives the round a few dozen buffers to insert
ECO_TRIAL_MARGIN = 13
ECO_TRIAL_SIGNOFF_OUT = $(SIGNOFF_OUT)/eco_trial

.PHONY: eco-trial eco-trial-layout
eco-trial: eco-trial-layout
	signoff run signoff/renfrew_eq_eco_trial.toml -j 8 --record --out $(ECO_TRIAL_SIGNOFF_OUT)

eco-trial-layout:
	rm -rf $(ECO_TRIAL_BUILD)
	mkdir -p $(ECO_TRIAL_BUILD)
	cp $(ECO_TRIAL_FROM)/1_synth.v $(ECO_TRIAL_FROM)/5_2_route.odb $(ECO_TRIAL_FROM)/5_2_route.spef $(ECO_TRIAL_BUILD)/
	ECO_HOLD_MARGIN=$(ECO_TRIAL_MARGIN) ECO_ROUTE=changed $(MAKE) --no-print-directory -f flow/flow.mk do-eco do-finish do-gds \
	  FLOW_BUILD=$(abspath $(ECO_TRIAL_BUILD))
