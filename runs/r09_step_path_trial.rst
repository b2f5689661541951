Run 09: loop filter step path, placement trial
==============================================

The RTL and flow of run 08 (commit 5272085) with one change to ``timing_loop``: the integral's
saturation flags compared against bounds formed from the integral instead of the full sum, and the
step sum as one carry-select subtraction from a held term. A yosys proof found all 2,276 points
equal to the committed module, and the bench (20 of 20), the probes (12 runs) and the mutants (28 of
30, 18 of 20) passed on it. In a placement of ``timing_loop`` alone the step register gained 34 to
41 ps. ``make placed`` with 8 threads.

.. code-block:: text

   stage 3_4_placed
   cells 86239 (taps 4565)
   core area over the L 30800.2 um2, utilization 56.0%
   slvt cells 8977 of 86239, 10.4%
   worst slack -112.3 ps, tns -1489.2 ps

==============  ==============  ==============
unit            run 08 (ps)     run 09 (ps)
==============  ==============  ==============
lane_align      0.0             -6.7
interpolator    -4.0            -112.3
detector_dm     -2.3            -7.5
timing_loop     -79.2           -23.8
butterfly       -4.8            -30.5
detector_hist   -7.4            -4.9
tap_update      -4.5            -25.9
==============  ==============  ==============

The step register gained 55 ps, but units whose RTL did not change moved by up to 108 ps, so the block
came out worse. A change to one unit moves synthesis and placement of the whole flat block, and one
placement cannot judge a gain smaller than that spread. The change was not committed. Closing the
last 35 ps at placement needs either margin in every unit at once or several placements of each
candidate, and that is left open.
