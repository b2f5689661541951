Run 23: a clean make signoff at the release commit
==================================================

Run 23 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` at commit cd1a649, with the
flow pinned at 8 threads, on a machine set up anew (OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d). Since
run 20 (commit 1ea858f) the flow has changed in two places: the finish stage's grid patch cuts the
macro grids' narrow M8 columns (commit c0320a2, record 22), and the ECO stage routes only the nets
that a round changed by default (commit cd1a649; ``ECO_ROUTE=all`` keeps the full route). The second
change does nothing on this build, since the ECO stage found nothing to repair. Release 1.0 had rested
on run 22, run 20's build with the finish stage redone; this run makes the release build from
nothing.

``make signoff`` ended with exit status 0 after 241.6 minutes: the flow to the GDS, the views,
the 128-position sweep, the whole ``signoff`` run with ``--record``, the own checks and the views'
checks.

Stages
------

The flow took 155 minutes to the GDS (9,302 s, the sum of its stages' times), against 104 in run 20.
The stages ran slower on this machine throughout, and a CI rehearsal (``.ci/run`` from a clean clone,
20.6 minutes) ran beside synthesis, placement and the start of global routing. Detailed routing took
74 minutes (4,427 s, peak 29.7 GB) and ended with no violation, and the ECO stage found nothing to
repair on the extracted parasitics.

.. list-table:: Stage times, run 20 against run 23 (s)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - run 20
     - run 23
   * - synthesis
     - 350
     - 459
   * - floorplan to repair (six stages)
     - 397
     - 506
   * - clock trees and shift hold
     - 458
     - 605
   * - global route
     - 1,586
     - 2,254
   * - detailed route
     - 2,880 (29.1 GB)
     - 4,427 (29.7 GB)
   * - extraction, ECO, finish, GDS
     - 558
     - 1,051

Every stage reported run 20's figures:

.. code-block:: text

   placement     worst setup -7.5 ps (TNS -65.4 ps), 86,635 cells with taps (82,043 without)
   clock trees   -22.3 ps (TNS -198.2 ps), 90,463 cells
   global route  -22.4 ps (TNS -272.6 ps), no overflow, 18.53% of resources
   detail route  0 violations
   eco: 0 cells added, 0 resized or removed, 0 nets to route
   stage 6_final  worst slack 8.3 ps, tns 0.0 ps

The earlier builds are gone with the earlier machine, so no file of this run was compared byte for
byte with run 20's or run 22's. The MD5 sums of this run's main files are kept here for the next
clean run to compare with:

.. code-block:: text

   781968cd7bafdd499ed39511d3c20dff  1_synth.v
   0e9a5d6f16b83eefc0d0347b90300079  5_2_route.odb
   e5af0ebade1e32114520d5721214798e  6_final.def
   13d5a9ed5f4fefdfe905381d573f059e  views/renfrew_eq.lef
   6cc06480ee177ceb0680b5f2f2e3c511  views/renfrew_eq.v
   5e29b6c4ce089a5b4c2c2a1a34884366  views/renfrew_eq_SS.lib
   536f19ef1543da6e41fa7f5e0ec9fb4e  views/renfrew_eq_TT.lib
   8a427f85d36814ec47cb55b9486d0f9f  views/renfrew_eq_FF.lib
   1c03c591d40e6e216964f4849445d4f3  views/renfrew_eq_pins.csv

The layout picture drawn from this run's final database and GDS (``scripts/layout_dump.tcl``, then
``scripts/layout_picture.py``) is byte-equal to the committed ``runs/routed_layout.png`` of runs 20
and 22.

Sign-off
--------

The whole ``signoff`` run of ``make signoff`` (2,210 s at ``-j 8``) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1923 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 29472 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2098 s
   PASS  rtl          7 of 7 items passed, 2210 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``. The 15 figures that it wrote into
``runs/signoff.csv`` equal those of runs 18 and 20, so the file is unchanged.

.. list-table:: Worst slack per mode and corner, run 23, extracted (ps)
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
     - hold, the same path as at SS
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
     - output setup, ``core_rst_n`` to ``hreadyout``
   * - ``shift``
     - SS
     - +21.8
     - hold, ``u_detector_hist.older_count[3]`` to ``u_detector_hist.eval_data[13]`` SI; removal +78.3 at ``u_reset_sync_core_link_c.stage1_q`` (from ``hresetn``)
   * - ``shift``
     - TT
     - +5,031.2
     - output setup, the same path as at SS
   * - ``shift``
     - TT
     - +15.2
     - hold, the same path as at SS; removal +46.8 at ``u_reset_sync_bufrd0.stage1_q`` (from ``rx_rst_n0``)
   * - ``shift``
     - FF
     - +5,185.2
     - output setup, the same path as at SS
   * - ``shift``
     - FF
     - +7.4
     - hold, the same path as in ``func`` at FF; removal +24.8 at ``u_reset_sync_bufrd0.stage1_q``

The figures and paths are this run's, from the items of its ``report.json``; they equal those of
records 18 and 20.

.. list-table:: Sign-off and own checks, run 23
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 23
   * - ``clk_core`` insertion and skew, SS
     - 292.0 ps, 51.0 ps (18 macro clock pins)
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
   * - utilization over the L, routed
     - 58.18%
   * - SLVT share of cells
     - 15.27% (13.52% of area)
   * - die
     - 241.002 x 160.650 um (38,717.0 um2)
   * - cells on the final database
     - 92,017
   * - deskew each way
     - 24 blocks (96.0 ns), 0 mismatches against the model
   * - scan chains shifted
     - 16 of 16
   * - sweep of the timing positions
     - 128 of 128 at 1,125.000 MBd, no drop

The own checks of ``make signoff`` (scan shift, reset outputs, Gray buses, clock trees, utilization,
SLVT share, deskew, the shift exception) passed on this run's final database with the whole run's SS
parasitics. The views' checks passed as well: the pin table matched the final DEF exactly and the
placed database within 24 nm (433 signal pins, 148 straps), the abstract passed with 435 pins and
2,579,426 routing shapes inside its obstructions, and each corner's model and early copy matched
flat timing in all 860 figures (worst difference 0.00 ps).

Release run
-----------

On this run's build, at the same commit, ``signoff run signoff/renfrew_eq.toml --release -j 8 --out
build/signoff/release`` ended in SIGNOFF PASS with nothing open (``report.json``: release true, no
check left out):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2122 s
   PASS  rtl          7 of 7 items passed, 2481 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran beside the own checks of ``make signoff`` and two draws of the DRC check, which made it slower
than run 22's (1,533 s). ``make views-checks-bad`` on this run's views saw each view check fail on its
planted bad view, with 4 misses (pin table), 1 (abstract) and 429 (FF model).

DRC draws
---------

The DRC check was run alone on this run's GDS with other draws of windows (``signoff run
signoff/renfrew_eq.toml --only drc --seed N``, each with its own ``--out``). Every draw passed with
no violation:

.. list-table:: DRC draws on run 23's GDS
   :header-rows: 1
   :widths: 34 16 20 30

   * - draw
     - jobs
     - time (s)
     - markers in rules that stock blocks also break
   * - default (whole run and release run)
     - 8
     - 1,923
     - 29,472 in 21 rules
   * - seed 1
     - 4
     - 1,266
     - 27,709 in 22 rules
   * - seed 2
     - 4
     - 1,308
     - 30,034 in 22 rules
   * - seed 3
     - 4
     - 1,287
     - 28,303 in 23 rules
   * - seed 4
     - 7
     - 982
     - 29,782 in 19 rules
   * - seed 5
     - 7
     - 1,013
     - 30,041 in 22 rules

Seed 2 is the draw that found the two M8.W.1 markers on run 20's GDS (record 22). The windows that
each draw held were read from its clipped window files (the bounding box of their via shapes, on the
die's grid of 25 by 17 windows), by a KLayout reading outside the repository: every draw held 85
windows, the whole run's draw and the release run's are the same, and together the draws held
249 of the 425 windows. The other windows are unchecked.

What was not checked: the deck's windows outside the draws named here; an ECO round with changes
under the new default on this build.
