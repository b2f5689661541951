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
      Chip area for module '\renfrew_eq': 15541.561100
   starting utilization over the L 50.62% against 53%
   engine trial sign_regressor: outside the band of 53 +- 0.5%
   sign_four_filters
      Chip area for module '\renfrew_eq': 16040.342900
   starting utilization over the L 52.24% against 53%
   engine trial sign_four_filters: outside the band of 53 +- 0.5%

=====================================  ============  ==============  =================
trial                                  release       sign, 2x rate   sign, 4x rate
=====================================  ============  ==============  =================
synthesized cells and macros (um2)     16,324.6      15,640.5        16,139.3
starting utilization                   52.84%        50.62%          52.24%
against the band's lower edge (um2)    +103.6        -580.5          -81.7
=====================================  ============  ==============  =================

The sign of the sample removes the engine's multipliers: every term is +-(g_I + g_Q) or +-(g_I - g_Q)
times 32, selected by the signs of the two parts. The engine at twice the rate keeps one error path
and one pair of accumulate heads and is 684 um2 smaller than release 1.0.1. The engine at four times
the rate has an error path for each polarization and all four filters at the head in every cycle,
and is still 82 um2 short. Its RTL (``trials/engine_sign_four_filters.patch``) was written to
measure the area and has not been simulated. A complete version would need two more stages of sign
delay to meet the accumulate, and, as in the twice-the-rate engine, its own weight registers for each
filter, about 25 to 30 um2 more by estimate, which still leaves it below the band.

The twice-the-rate sign engine was taken further, since it is the one whose function is complete
(``trials/engine_sign_regressor.patch``: RTL, model setting, bench cadence and a convergence check).
Its bench passes 20 of 20 items against the model set to the same engine, the probes pass, and its
RTL at 76/128 symbol reads 12.02% at 90,000 cycles, equal to the model over 44,836 symbols.

Not done
--------

Layout, timing, power and IR drop of an engine trial were not run, since no trial fits the band
(review rows T3 to T5). The band and the outline are unchanged.
