Run 20: a clean make signoff with the M8 patch
==============================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` at commit 1ea858f, with the
flow pinned at 8 threads. Since run 18 (commit 7d4a63b) the only change to the flow is the finish
stage's patch of the snapshot RAMs' macro grid on M8 (``flow/grid_patch.tcl``, commit 73867bd); the
other commits touch documents and records. Run 18's own sign-off had failed DRC on four M8.L.1
markers, and its SIGNOFF PASS came from a release run after ``make gds views`` had redone the
stages from the ECO stage on its build (record 18). This run makes that pass from nothing.

``make signoff`` ended with exit status 0 after 163.5 minutes: the flow to the GDS, the views, the
128-position sweep, the whole ``signoff`` run with ``--record``, the own checks and the views'
checks.

Stages
------

The flow took 104 minutes to the GDS (6,230 s, the sum of its stages' times). Detailed routing took
48 minutes (2,880 s, peak 29.1 GB) and ended with no violation, and the ECO stage found nothing to
repair on the extracted parasitics. The stages' times below are from the stage logs of each run; run
18's last row is that of its redo at commit 73867bd, whose logs replaced the first ones.

.. list-table:: Stage times, run 18 against run 20 (s)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - run 18
     - run 20
   * - synthesis
     - 366
     - 350
   * - floorplan to repair (six stages)
     - 411
     - 397
   * - clock trees and shift hold
     - 518
     - 458
   * - global route
     - 1,745
     - 1,586
   * - detailed route
     - 3,405 (29.4 GB)
     - 2,880 (29.1 GB)
   * - extraction, ECO, finish, GDS
     - 734
     - 558

Every stage's result equals run 18's. The synthesized netlist and the detailed route's database are
byte-equal to run 18's (MD5 of ``1_synth.v`` and ``5_2_route.odb``), and the final DEF is byte-equal to
the one that run 18's build held after the patched finish stage, from which its release was signed.
So the figures of record 18 hold for this run stage by stage:

.. code-block:: text

   placement     worst setup -7.5 ps (TNS -65.4 ps), 82,043 cells (86,635 with taps)
   clock trees   -22.3 ps (TNS -198.2 ps)
   shift hold    -2.44 ps before repair, +10.01 ps after
   global route  -22.4 ps (TNS -272.6 ps), no overflow, 18.5% of resources
   detail route  0 violations
   eco: 0 cells added, 0 resized or removed, 0 nets to route
   stage 6_final  worst slack 8.3 ps, tns 0.0 ps

The layout picture ``runs/routed_layout.png`` was drawn again from this run's final database and
GDS, and is byte-equal to the one drawn from run 18's patched GDS.

Sign-off
--------

The whole ``signoff`` run of ``make signoff`` (1,720 s at ``-j 8``) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1492 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``. The figures that it wrote into
``runs/signoff.csv`` equal those that run 18 wrote, so the file is unchanged. DRC found no violation
and 29,472 markers in 21 rules that stock blocks also break; the deck ran on 85 of the die's 425
windows, the same draw as run 18's.

.. list-table:: Worst slack per mode and corner, run 20, extracted (ps)
   :header-rows: 1
   :widths: 12 10 14 64

   * - mode
     - corner
     - slack
     - check and path
   * - ``func``
     - SS
     - +8.3
     - setup, ``u_butterfly.y_valid`` to ``u_butterfly.operand_inverted[261]``
   * - ``func``
     - SS
     - +16.5
     - hold, ``scan_in[15]`` to ``u_ahb_regs.u_core_status_link.data_q[65]`` SI
   * - ``func``
     - TT
     - +191.8
     - setup, the same path as at SS
   * - ``func``
     - TT
     - +12.7
     - hold
   * - ``func``
     - FF
     - +284.9
     - setup, the same path as at SS
   * - ``func``
     - FF
     - +7.4
     - hold, ``u_tap_update.ring[668]`` to ``u_ahb_regs.u_core_cfg_link.data_q[73]`` SI
   * - ``shift``
     - SS
     - +4,755.6
     - setup
   * - ``shift``
     - SS
     - +21.8
     - hold (removal +78.3)
   * - ``shift``
     - TT
     - +5,031.2
     - setup
   * - ``shift``
     - TT
     - +15.2
     - hold (removal +46.8)
   * - ``shift``
     - FF
     - +5,185.2
     - setup
   * - ``shift``
     - FF
     - +7.4
     - hold, the same path as in ``func``; removal +24.8 at ``u_reset_sync_bufrd0.stage1_q``

The paths are those of record 18, whose netlist, placement and wiring this run repeats; the slack
figures are this run's, from its ``report.json``.

.. list-table:: Sign-off and own checks, run 20
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 20
   * - ``clk_core`` insertion and skew, SS
     - 292.0 ps, 51.0 ps
   * - lane trees ``rx_clk0`` to ``rx_clk3``, SS
     - 142.3, 127.5, 119.7, 150.2 ps
   * - ``hclk`` tree, SS
     - 170.3 ps
   * - Gray buses, longest bit and widest spread
     - 121.2 ps, 36.6 ps (lane 1's read pointer)
   * - static IR drop at SS, VDD and VSS
     - 2.31% (14.5 mV), 2.08% (13.1 mV)
   * - power with the workload
     - 131.1 mW, 90.8 mW of it in the macros
   * - utilization over the L, at floorplan and routed
     - 52.73%, 58.18%
   * - SLVT share of cells
     - 15.27%
   * - die
     - 241.002 x 160.650 um (38,717.0 um2)
   * - scan chains shifted
     - 16 of 16 (311 to 829 flops)
   * - sweep of the timing positions
     - 128 of 128 at 1,125.000 MBd, no drop

The own checks of ``make signoff`` (scan shift, reset outputs, Gray buses, clock trees, utilization,
SLVT share, deskew, the shift exception) passed on this run's final database with the whole run's SS
parasitics. The views' checks passed as well: the pin table matched the final DEF exactly and the
placed database within 24 nm (433 signal pins, 148 straps), the abstract passed with 435 pins and
2,579,426 routing shapes inside its obstructions, and each corner's model and early copy matched flat
timing in all 860 figures with a worst difference of 0.00 ps. ``doc/pins.rst`` was generated again
from this run's final DEF (its rows are unchanged).

What was not checked: the deck's other 340 windows, and an ECO round with changes through sign-off
(record 19). A later draw of windows on this run's GDS (seed 2) found two M8.W.1 markers, and the
whole GDS holds eight (record 22), so this run's GDS is not clean, although its sign-off passed.
