Run 26: engine trials of release 1.1
====================================

Release 1.1 was to meet the tap-update convergence requirement by running the engine at twice its
rate, on both filters that feed one output polarization in the same cycle. The trials came first:
each engine on the reference model at the latest timing lock, then a trial synthesis on the frozen
outline against the band of 53 +- 0.5% starting utilization. No trial meets both, so the release
stopped there and release 1.0.1 (commit af84979) stands.

Latest lock
-----------

The model's constant-modulus run was taken at each of the sweep's 128 timing offsets. Seven offsets,
71/128 to 77/128 symbol, lock latest, after 11 windows in cycle 45,206, which leaves about 85 loads
by cycle 90,000 at twice the rate. The self-test now runs at 76/128 symbol (``test=cma_slowest``) and
at all 128 offsets (``test=cma_sweep``), and the trials were also read at the seven latest offsets
with seeds 1 to 6 (42 runs each).

.. code-block:: text

   release 1.0.1, make model-selftest
   FIGURE evm_last_8192 0.154966
   check FAIL: evm halves and falls below 15 percent
   FIGURE evm_last_8192 0.169769
   check FAIL: evm halves and falls below 15 percent
   FIGURE cma_sweep_misses 106
   check FAIL: evm halves and falls below 15 percent at all 128 offsets
   SELFTEST FAIL (3 of 27 checks failed)

Model
-----

============================================  =========  =========  =========  =========  =========
EVM (%) at 90,000 cycles                      1,040      527        527        527        270
                                              whole      whole      top three  sign       sign
============================================  =========  =========  =========  =========  =========
0.3 symbol, seeds 1 to 6                      14.1-15.5  12.9-14.0  11.8-13.4  11.0-11.4  9.8-10.8
worst of the 42 runs that lock latest         17.8       15.7       15.1       12.9       11.6
offsets of 128 that miss (seed 1)             106        4          0          0          0
76/128 symbol at 18 LSB, seeds 1 to 6         20.0-21.0  18.5-19.7  18.4-19.1  12.9-13.8  11.2-11.9
self-test checks passed                       24 of 27   25 of 27   27 of 27   27 of 27   27 of 27
============================================  =========  =========  =========  =========  =========

The column heads are the slot (``-GENGINE_SLOT``) and the gradient's sample (``-GREGRESSOR_BITS`` 7,
3 and 1). The top three bits pass the self-test, whose latest-lock check runs at 76/128 symbol alone,
but miss at 75/128 symbol with seed 5 (15.14%). Only the sign of the sample keeps below 15% in every
case, with 2.1 points to spare at twice the rate and 3.4 at four times.

Trial synthesis
---------------

``make engine-trial`` applies a trial's patch to a copy of the sources, synthesizes it and builds the
frozen outline. The whole sample and its top three bits were not synthesized, because they miss 15%
whatever their area.

.. code-block:: text

   sign_regressor
      Chip area for module '\renfrew_eq': 15645.385280
   starting utilization over the L 50.96% against 53%
   engine trial sign_regressor: outside the band of 53 +- 0.5%
   sign_four_filters
      Chip area for module '\renfrew_eq': 16059.078200
   starting utilization over the L 52.30% against 53%
   engine trial sign_four_filters: outside the band of 53 +- 0.5%

=====================================  ============  ==============  =================
trial                                  release       sign, 2x rate   sign, 4x rate
=====================================  ============  ==============  =================
synthesized cells and macros (um2)     16,324.6      15,744.3        16,158.0
starting utilization                   52.84%        50.96%          52.30%
against the band's lower edge (um2)    +103.6        -476.7          -63.0
cells after synthesis                  89,595        85,462          88,689
=====================================  ============  ==============  =================

The sign of the sample removes the engine's multipliers: every term is +-(g_I + g_Q) or +-(g_I - g_Q)
times 32, selected by the signs of the two parts. The engine at twice the rate keeps one error path
and one pair of accumulate heads and is 580 um2 smaller than release 1.0.1. The engine at four times
the rate has an error path for each polarization, all four filters at the head in every cycle, and
its own weight registers for each filter, and is 63 um2 short. Before the fix of the load rule
(below), one register, the same engines read 50.62% (15,640.5 um2) and 52.50% (16,222.5 um2, 1.5 um2
inside the band), so the band's edge lies within the variation that a small change gives synthesis.

Load rule
---------

The four-filter engine's ``histogram`` run first failed at its fourth load, 2,426 symbols unequal to
the model. In that run a snapshot can take longer than the engine's 271 cycles, so it completes with
the engine idle and its set stays unloaded until the next snapshot completes. The next
completion came in the cycle of the load request that it raised, and the rule kept it for the next
load as well, so the set written two cycles later loaded at once:

.. code-block:: text

   RTL snapshot complete cycle 6443 busy 1 idle_after 0 waiting 0 count 268
   RTL write cycle 6444 taps 807f807f1b7f7f7f807f7f7f807f807f807f807f807f807f
   RTL load cycle 6444
   RTL engine start cycle 6445 ram 1
   RTL load cycle 6446
   BENCH FAIL model mismatch at symbol 1580, cycle 6451: eq_data 06c6681c at stream cycle 5873, model fa3ae822 at stream cycle 5873

A completion in the request cycle now survives the load's clear only if it did not raise the
request. Both trials carry the fix and pass 20 of 20 bench items, the 12 probe runs and their
convergence check (``make engine-trial-bench``). The trace lines come from a copy of the RTL with
displays added, which is not kept. Release 1.0.1's RTL keeps its rule, since there every snapshot
after the entry to tracking completes with the engine busy.

=====================================  ==============  =================
``make engine-trial-bench``            sign, 2x rate   sign, 4x rate
=====================================  ==============  =================
bench items                            20 of 20        20 of 20
probe runs                             12 pass         12 pass
EVM at 76/128 symbol, RTL              12.02%          10.88%
loads by 90,000 cycles                 85              165
=====================================  ==============  =================

Mutants and coverage of the four-filter trial
---------------------------------------------

On the four-filter trial's sources, sign-off's mutation run caught 28 of 30 mutants and 20 of 20 in
control logic (one more proved equivalent), and its coverage run read 99.6% of lines and 97.0% of
branches, release 1.0.1's figures. A first mutation run caught 27 of 30. Its survivor 27
(``shift_select[20]`` stuck at 1 in a tap's window) showed only for steps of -16 to -2 or 16 and above
that still fit 9 bits, and no run made one, so the trial's ``histogram`` run now holds XI at +2 for
its first snapshot and -2 for its second, which makes every step of xx and xy exactly +-32 in both
signs; the mutant then mismatches the model at symbol 531. Two survivors stand:

- Survivor 16 sets bit 28 of the word written to snapshot RAM 1 (the low bit of converter 0's mid
  sample). The sign engine reads only the samples' sign bits and the output parts, so the bit never
  reaches a register or a port, and the mutant is equivalent. 48 of the word's 88 bits are written
  and never read.
- Survivor 19 drops the shift-0 and shift-1 terms of window bit 0. The bits under them hold the
  rounding constant of the run's first cycles, which is 0 at a shift of 0 and has bit 1 clear at a
  shift of 1, so the mutant shows only when ``CMA.mu_shift`` changes during a run. In that case the
  design rounds with the old shift's constant and shifts by the new one, while the model takes both
  from the new shift, so a test that caught the mutant would also fail on the design. Release 1.0.1
  has the same disagreement, and the interface gives no rule for a ``CMA`` write against an engine
  run.

Placement of the four-filter trial
----------------------------------

``make engine-trial-placed`` took the four-filter trial through placement, with a placement region
for its second filters (xy and yy) and their own weight registers beside snapshot RAM 0 (396
members). ``tap_update``'s worst placed slack at SS is -8.8 ps against the bar of -44 ps. Global
placement does not hold the region: 296 of its 396 members lie outside it, and the floorplan check
reports them. With the region made exclusive 297 were outside, and with the members in a group of the
region global placement diverged (GPL-0305) in three runs: timing-driven on this region and on one of
30.7 by 40.5 um, and without timing on this region. These were scratch runs and are not kept.

Sign-off of the four-filter trial
---------------------------------

``make engine-trial-signoff`` took the four-filter trial through the whole flow (the patch before the
``histogram`` stimulus above) to a sign-off run of its own, 26 checks passed. Timing is met in both
modes at every corner, and the IR drop fails on both rails. The record check fails only because the
trial's copy holds no ``runs/signoff.csv``.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1005 s
           fail drop/VDD: 2.6211 % (at most 2.5), 16.5 mV at clkbuf_leaf_98_clk_core_regs (28.08, 105.03)
           fail drop/VSS: 3.1371 % (at most 2.5), 19.8 mV at clkbuf_leaf_5_clk_core_regs (31.104, 104.76)
   SIGNOFF FAIL renfrew_eq (not signed off): 26 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=====================================  ======================  =====================================
figure                                 release 1.0.1 (run 24)  four-filter trial
=====================================  ======================  =====================================
setup, ``func``, SS                    +12.8 ps                +7.6 ps
hold, ``func``, FF                     +7.3 ps                 +9.4 ps
placed cells at sign-off               92,303                  90,640
power with the workload                131.3 mW                130.6 mW
IR drop, VDD                           12.1 mV (1.93%)         16.5 mV (2.62%)
IR drop, VSS                           13.2 mV (2.10%)         19.8 mV (3.14%)
worst drop south-east of x = 140 um    7.4 mV VDD, 9.0 mV VSS  6.8 mV VDD, 8.8 mV VSS
DRC, default draw                      passed                  passed
mutants                                29 of 30, 20 of 20      27 of 30, 20 of 20 (survivor 27 before
                                                               its test)
=====================================  ======================  =====================================

The drop beside the snapshot RAMs, where review row T4 expected the engine's added current, is
lower than release 1.0.1's. Both rails' worst points are release 1.0.1's own, in the west arm at
about (28 to 31, 105) um, where the trial's clock tree placed leaf buffers: the drop there rests on
where placement puts the clock's leaves, not on the engine. The power falls by 0.7 mW. The figures
south-east of x = 140 um come from sign-off's voltage files of both runs (every cell pin at or east
of x = 140 um and at or below y = 90 um).

Not done
--------

No trial meets the band, so none was closed: the four-filter trial's IR drop, its placement region
(review rows T3 and T4) and a build from empty (T5) remain. The band and the outline are unchanged.
