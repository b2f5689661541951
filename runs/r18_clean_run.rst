Run 18: a clean make signoff on the frozen outline
==================================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` at commit 7d4a63b, with the
flow pinned at 8 threads. It carries every change since run 17 that touches the design or the flow:

- the frozen outline of the specification (241.002 x 160.650 um, notch 84.348 x 72.360 um), which the
  floorplan now takes as it stands instead of deriving it from each netlist's area
- ``lane_align``'s read-pointer assertion qualified by the first reset of the read side (review F1)
- eight copies of ``align_start``, one for each converter of the interpolator and one for each other
  unit that reads it (review F2)
- the shift-hold stage on sign-off's basis (the clock gates' library view without the arc condition
  that stops the clock with ``scan_en`` high, clock wires at M7's resistance and capacitance) and its
  margins derived in the specification, 35 ps at the reset synchronizers and 75 ps at the scan inputs'
  first flops
- the global-route stage's port budgets read again once the global route has estimated the wires

The flow took 115 minutes to the GDS. Detailed routing took 57 minutes (3,405 s, peak 29.4 GB) and
ended with no violation. The ECO stage found nothing to repair on the extracted parasitics, so its
database is the detailed route's.

Stages
------

.. code-block:: text

   synthesized area 16291.5 um2, die 241.002 x 160.650 um, notch 84.348 x 72.360 um
   starting utilization over the L 52.73% against 53%
   port budgets against u_lane_align.write_enable_q[4]$_DFF_P_/CLK, mean arrival 156.3 ps
   port paths: 48 reset synchronizer pins, 16 scan-in endpoints
   eco: 0 cells added, 0 resized or removed, 0 nets to route

.. list-table:: Worst setup slack in ``func`` at SS, run 16 against run 18 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - run 16
     - run 18
     - cells, run 18
   * - placement (taps aside)
     - -6.6 (TNS -79.2)
     - -7.5 (TNS -65.4)
     - 82,043
   * - clock trees
     - -16.4 (TNS -28.5)
     - -22.3 (TNS -198.2)
     - 85,871
   * - global route, before repair
     - -40.8 (TNS -6,929.6)
     - -51.5 (TNS -5,541.8)
     -
   * - global route, repaired
     - -1.1 (TNS -1.7)
     - -22.4 (TNS -272.6)
     - 87,425
   * - detailed route, extracted
     - +13.1
     - +8.3
     - 87,425

Cells are counted without the 4,592 taps. The global route used 18.5% of its resources with no
overflow (M2 45.7%, M3 34.6%). Its repair ended at -22.4 ps where run 16's ended at -1.1 ps, on
``timing_loop``'s step (``u_timing_loop.symbol_step_q[19]``), and the global-route estimate read the
worst setup 30.7 ps short of the extracted route (14.1 ps on run 16). The launch
registers of the worst path after the tree are clocked 59 ps after the capture register
(``u_detector_hist.error_value`` behind the histogram's evaluation gate at 342.0 ps, against 283.0 ps
at ``u_timing_loop.symbol_step_q``).

The shift-hold stage read -2.44 ps of hold in ``shift`` before its repair and +10.01 ps after it, with
13 delay cells on the port paths (3 on reset synchronizer inputs, 10 on scan inputs). With the
clock gates' view, the stage times the registers behind the clock gates in ``shift``, which it left
untimed in run 16 (2,433 registers).

Global route against extraction
-------------------------------

@@GRT_NOTES@@

Sign-off
--------

@@SIGNOFF@@
