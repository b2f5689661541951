Run 06: loop rework placed in the whole block
=============================================

Commit 1440362 (carry-save stages in the loop units, registered local reset, inverted duplicate
selects), ``make placed`` with 8 threads and the flow of run 05.

.. code-block:: text

   Number of cells:              89408
   stage 3_4_placed
   cells 86687 (taps 4479)
   core area over the L 30474.3 um2, utilization 55.9%
   slvt cells 9205 of 86687, 10.6%
   worst slack -206.6 ps, tns -98975.8 ps
   u_interpolator.coefficient_ontime_q[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  25  23.3  293.0  177.6

==============================  ==========  ==========
figure                          run 05      run 06
==============================  ==========  ==========
worst slack clk_core (ps)       -191.7      -206.6
TNS clk_core (ns)               -33.0       -99.0
worst tap_update (ps)           -192        -207
worst butterfly (ps)            -98         -178
worst timing_loop (ps)          -131        -179
worst interpolator (ps)         -92         -174
worst lane_align (ps)           -64         -125
==============================  ==========  ==========

The three loop units had gained 84 ps in a placement of their own, yet every unit, the untouched
ones too, lost 30 to 80 ps in the whole block. Two causes were read from the paths. Every scan flop
was ``SDFHx1``, because ``SDF*`` stays in the dont-use list that repair reads, so one flop drove 25
loads with 293 ps of slew. And adders off synthesis' own critical path came out as ripple chains of
about 14 ``MAJx2`` cells, since abc mapped against the whole 888.9 ps period with a delay model that
has no wires, flop overhead or derates.

Freeing the scan flops for repair made each repair step about thirty times slower (60 steps in 14
minutes), so that run was stopped. The flow instead sizes failing scan flops with more than six loads
to ``SDFHx3`` before repair (run 07), and synthesis now maps for the 700 ps stage budget (run 08).
