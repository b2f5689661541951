Run 22: the macro grids' narrow M8 columns
==========================================

Run 22 is run 20's build with the finish stage redone at commit c0320a2, whose grid patch cuts the
macro grids' narrow M8 columns. It is the build of release 1.0.

Finding
-------

After run 20 had passed, the DRC check of ``signoff`` was run alone on run 20's GDS with two other
draws of windows (``signoff run signoff/renfrew_eq.toml --only drc --seed N -j 6``, each with its
own ``--out``). The draw of seed 1 passed; that of seed 2 failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 552 s
           fail rule/M8.W.1: 2 of 'Min. width of M8 : 40nm' at (192.95, 18.72) in renfrew_eq,
           (192.95, 40.99) in renfrew_eq; stock blocks have none
           note: the deck ran on 85 of the die's 425 windows; --seed draws others

The M8 layer of the whole GDS was then read with KLayout, outside sign-off, for shapes under 40 nm
wide (a width check on the merged layer): 8 edges, all on the macro grids.

- Five at x = 192.948 um over the snapshot RAMs, where a VSS strap is cut around the VDD stacks and
  pdngen leaves a 12 nm column at the strap's full height between the cut pieces. Between the pieces
  on either side, where the VDD stack passes, the column is a bridge 12 nm wide and 140 nm long.
- Three at x = 102.960 um (two) and x = 70.560 um (one) over the elastic RAMs, where a VDD strap is cut
  around the VSS stacks and the column is 36 nm wide. One edge lies in each of their gaps.

The patch of commit 73867bd (record 18) trimmed three of the 12 nm columns at their ends, which
removed the M8.L.1 edges, but left each column's bridges. The same width check had been run on run
18's patched GDS and read M8.W.1 as one of the rules that stock blocks also break, which is wrong:
the deck judges it. Runs 18 and 20 passed because the deck's default draw held none of these
windows.

Change
------

``flow/grid_patch.tcl`` now cuts each M8 strap of the grid that is under 40 nm wide to the
stretches where a piece of its net touches it on either side, and removes the rest:

.. code-block:: text

   grid patch: VDD column at x 70.560, 36 nm wide, cut from 94.095-95.695 to 94.095-94.538, 94.678-95.695
   grid patch: VDD column at x 102.960, 36 nm wide, cut from 72.495-74.095 to 72.495-72.650, 72.790-74.095
   grid patch: VDD column at x 102.960, 36 nm wide, cut from 50.895-52.495 to 50.895-51.146, 51.286-52.495
   grid patch: VSS column at x 192.948, 12 nm wide, cut from 83.295-84.895 to 83.295-83.930, 84.070-84.698
   grid patch: VSS column at x 192.948, 12 nm wide, cut from 61.695-63.295 to 61.798-62.426, 62.566-63.194
   grid patch: VSS column at x 192.948, 12 nm wide, cut from 40.095-41.695 to 40.294-40.922, 41.062-41.695
   grid patch: VSS column at x 192.948, 12 nm wide, cut from 18.495-20.095 to 18.495-18.650, 18.790-19.418, 19.558-20.095
   grid patch: 32 M8 fills extended, 7 narrow M8 columns cut

Each piece that is left joins the cut pieces of the strap on both sides, so no part of the grid is
cut off. On the new GDS the width check finds no M8 shape under 40 nm, and the edge listing of
record 18 finds no M8 edge under 40 nm.

Run
---

The build folder of run 20 was copied without its sign-off folders, and ``make gds views`` at commit
c0320a2 redid the finish stage (its script had changed), the GDS and the views, every earlier stage
being up to date (9 minutes). The LEF, the Liberty models, the netlist, the SDC and the pin table are
byte-equal to run 20's; the GDS and the SPEF differ.

``signoff run signoff/renfrew_eq.toml --release -j 8 --out build/signoff/release`` on that build at
commit c0320a2 passed in 1,533 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1379 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 20's, the timing, IR drop and power included (the bench's
simulation time aside). The DRC check alone with the draws of seeds 2, 1 and 3 (``-j 4``, each with
its own ``--out``) passed in 791, 794 and 746 s, and those of seeds 4 and 5 (``-j 7``, side by side)
in 495 and 512 s. ``make own-checks views-checks`` on this build, with
the release run's parasitics (``CHECK_SPEF``, ``CHECK_SPEF_DIR``) and bench logs, passed: 15 checks, with the
figures of run 20 (scan shift 16 of 16 chains, Gray buses 121.2 ps and 36.6 ps, ``clk_core`` 292.0 ps
and 51.0 ps, utilization 58.18%, SLVT 15.27%, pin table 0 misses, abstract 0 misses, models 860 figures
per corner and 0 misses). The timing models' check first stopped for want of parasitics at the
default path and was run again with ``CHECK_SPEF_DIR`` set.

What was not checked: a ``make signoff`` from an empty build folder at commit c0320a2; the deck's
windows that no draw held; the cause in ``flow/pdn.tcl``, which the patch mends downstream.
