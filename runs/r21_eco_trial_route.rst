Run 21: an ECO round with changes, through sign-off
===================================================

Run 21 is ``make eco-trial`` on a copy of run 20's routed database and parasitics
(``ECO_TRIAL_FROM`` = run 20's ``build/flow``), with 8 threads. The target runs the ECO stage with a
hold margin of 12 ps (``ECO_HOLD_MARGIN=12``) and the changed-nets route (``ECO_ROUTE=changed``),
then the finish stage, the GDS and a whole ``signoff`` run of its own
(``signoff/renfrew_eq_eco_trial.toml``, which names the trial's netlist, database and GDS). The
layout ran at commit 977ce5f, whose ECO stage is that of commit 5e91ff3 (record 19); the finish
stage, which started after the route, read the grid patch of commit c0320a2 (record 22), to which the
trial's checkout had been moved forward during the route. The first sign-off run was at commit
c0320a2 and the second, with ``--record``, at commit e1df325.

A first start of this trial was stopped by a memory guard 14 minutes in, during its detailed route's
first pass, when run 20's whole sign-off run needed the memory; the run recorded here started again
from the copy once run 20 and its release run had ended.

Repair
------

.. code-block:: text

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   7.306 |   0.000 | u_ahb_regs.u_core_status_link.data_q[65]$_SDFFE_PN0P_/SI
       final |       1 |       3 |            0 |    +0.0% |  12.029 |   0.000 | u_tap_update.ring[587]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 7 cells added, 0 resized or removed, 14 nets to route
   eco: untouched nets routed again: 37 cut on their own pins, 31 with a non-default rule; 91885 keep their wires

The repair read the worst hold at FF as +7.3 ps on run 20's extracted parasitics, inserted three
hold buffers and resized one cell, and ended at +12.0 ps in its own estimate. The legalizer moved 7
cells by 4.5 um in all.

Route
-----

The detailed route took 19.8 minutes (peak 30.5 GB) and ended with no violation in its fourth pass,
past the third pass where DRT-1231 had stopped the stage before the cause was found (record 19):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 312.          9 min 15 s
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 37.           10 min 12 s
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 16.           16 s
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.            2 s
   eco: 91880 of 91885 kept wires unchanged after the route, 5 changed by the router

The whole ECO stage took 29 minutes (1,744 s, peak 31.2 GB), of which 4 minutes were pin access. The
full reroute of run 17's trial, which this stage replaces when a round changes something, took 45
minutes in its route alone. The router changed 5 of the 91,885 wires that the stage kept; which five,
and why, was not read. Finish took 175 s and the GDS 12 s.

Sign-off
--------

The first sign-off run (``-j 4``, 2,122 s) passed 27 checks and failed the record check alone, which
had no row in ``runs/signoff.csv`` for the trial's configuration:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2007 s
   PASS  mutants      2 of 2 items passed, 2122 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for renfrew_eq_eco_trial: run once with --record, and commit it
   SIGNOFF FAIL renfrew_eq_eco_trial (not signed off): 27 passed; failed: record; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

``make eco-trial`` now runs its sign-off with ``--record`` at ``-j 8``, and that run was made again on
the same layout (``signoff run signoff/renfrew_eq_eco_trial.toml -j 8 --record``, 1,237 s):

.. code-block:: text

   SIGNOFF PASS renfrew_eq_eco_trial: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

Its figures equal those of the first run, and it wrote them into ``runs/signoff.csv`` under the
trial's name. The lock check is not applicable in the trial's checkout, which holds no locked copy to
compare with.

.. list-table:: The ECO round against run 20 (extracted, sign-off)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 20
     - run 21
     - change
   * - hold, ``func`` and ``shift``, FF
     - +7.38 ps
     - +7.99 ps
     - +0.61 ps
   * - hold, ``func``, SS
     - +16.49 ps
     - +23.03 ps
     - +6.54 ps
   * - hold, ``func``, TT
     - +12.65 ps
     - +16.24 ps
     - +3.59 ps
   * - setup, ``func``, SS
     - +8.25 ps
     - +8.26 ps
     - +0.01 ps
   * - placed cells (sign-off)
     - 92,017
     - 92,024
     - +7
   * - wire length, vias
     - 427,645 um, 877,188
     - 427,659 um, 877,365
     - +13 um, +177
   * - static IR drop, power
     - 2.31%, 131.09 mW
     - 2.31%, 131.09 mW
     - none

The round met its own target of 12 ps in its own timing, but sign-off's worst hold at FF rose only to
+7.99 ps. It lies on the endpoint of run 20's worst hold (``u_tap_update.ring[668]`` to
``u_ahb_regs.u_core_cfg_link.data_q[73]`` SI), which the stage's timing read at +12.03 ps or more after
its repair. On this path the stage's timing (the flow's own extraction with the platform's rules, both
corners in one session) reads at least 4.0 ps more hold at FF than sign-off; the cause was not
traced. A released round at the
release's margin of 5 ps finds nothing to repair on run 20's database.

What was not checked: the five kept wires that the router changed; a round with more changes (the 17
buffers of record 19's case came from run 17's database); the DRC windows outside the deck's draw.
The released ECO stage still routes every signal again when a round changes anything
(``ECO_ROUTE=all`` by default).
