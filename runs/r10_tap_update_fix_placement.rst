Run 10: placement after the tap-update fix
==========================================

Commit c5635da (the ``tap_update`` fix after the freeze and the bench's reset gate, the flow of run
08), ``make placed`` with 8 threads, then ``signoff run --early`` and ``flow/check_floorplan.tcl`` on
the placed database, as CI runs them.

.. code-block:: text

   89731 1.62E+04 cells
   stage 3_4_placed
   cells 86910 (taps 4592)
   core area over the L 30897.1 um2, utilization 56.1%
   slvt cells 10084 of 86910, 11.6%
   worst slack -112.5 ps, tns -1884.2 ps
   PASS  placement, constrained, exceptions, sdc (27 of 27 items)
   misses: 0

==============  ==============  ==============
unit            run 08 (ps)     run 10 (ps)
==============  ==============  ==============
lane_align      0.0             +2.2
interpolator    -4.0            -6.1
detector_dm     -2.3            -2.4
timing_loop     -79.2           -112.5
butterfly       -4.8            -1.9
detector_hist   -7.4            +3.9
tap_update      -4.5            -11.4
==============  ==============  ==============

The fix adds one register and three gates to the engine's enables and does not touch the loop, yet
the loop filter's step register moved from -79.2 to -112.5 ps, as in run 09. That register is the
one stage that has no margin, and its slack follows the placement of the whole block. The early
check and the floorplan check pass.
