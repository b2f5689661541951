Run 28: grid trials and the first layout of the sign engine on a derived outline
================================================================================

Release 1.1 takes the four-filter sign engine of record 26 into the RTL and derives its outline again
from its own netlist. Before the RTL was frozen, run 28 took the engine as first promoted (commit
e7aef95, the trial's RTL with its load-rule fix) through the whole flow on an outline derived from
that netlist, with no placement region, to read placement, timing and IR drop on a smaller die. The
static IR drop was first studied on run 25's routed database.

IR drop at the west arm
-----------------------

Release 1.0.1's worst drop on both rails lies in the west arm at about (28 to 31, 105) um. Its
sign-off voltage and current files (run 27, equal to run 25) show why:

.. code-block:: text

   _150939_,VDD,M1,28.5930,105.0300,0.617853
   clkload199,VDD,M1,28.7010,105.0300,0.617853
   stack x=21.06  118 uA      rail at the stack 0.6241 V
   stack x=31.86  158 uA      rail at the stack 0.6222 V

The two rows that share the VDD rail at y = 105.03 um hold 18 leaf buffers of the core clock's
register tree and 10 of its load cells between x = 4 and 40 um. The rail segment between the two
stacks draws about 280 uA, and each stack of two cuts a via layer is about 50 ohm from M9 to the
rail. Of the 12.1 mV, 7.8 mV is the stack's and 4.3 mV the rail's.

The grid stage was run again on that routed database (its power nets removed, ``PDN_PITCH`` and
``PDN_STACK_CUTS`` set), and sign-off's own IR script ran on each result with run 27's cell powers
and the new M9 pins as sources. The grid at release 1.0.1's settings gave 12.1 and 13.2 mV again,
which checks the method.

=============================  =========  =========  =================  =================
M9 pitch, cuts per via layer   VDD (mV)   VSS (mV)   VDD, west arm      VSS, west arm
=============================  =========  =========  =================  =================
10.8 um, 2 (release 1.0.1)     12.1       13.2       12.1               13.2
10.8 um, 4                     9.5        10.0       9.5                10.0
7.2 um, 2                      7.4        10.2       7.1                8.5
7.2 um, 3                      7.4        9.6        5.9                7.2
=============================  =========  =========  =================  =================

At 7.2 um the same rail segment is fed by three stacks (74, 115 and 108 uA). Four cuts at 10.8 um
close more track columns than two cuts at 7.2 um and leave the west arm the worst point, so the grid
now has a pitch of 7.2 um with two cuts (``flow/pdn.tcl``). The trial databases were scratch files
and are not kept.

Outline and first placement
---------------------------

``scripts/outline.py`` gives the rule's outline for a synthesized area. For the promoted engine's
16,158.0 um2 it gives 239.760 x 159.840 um, a notch of 83.916 x 71.820 um and 52.82% starting
utilization. The first placement without the placement region of record 26 (review U3) reads:

.. code-block:: text

   unit               worst ps    failing
   u_interpolator        -11.2          4
   u_butterfly            -5.7          5
   u_detector_hist        -7.2          3
   u_tap_update           -3.6          6
   worst slack -11.2 ps, tns -63.6 ps

``tap_update``'s placed slack at SS is -3.6 ps against the bar of -44 ps, and ``func``'s worst
placed slack is -11.2 ps against the period of 888.9 ps. The floorplan check passed on the placed
database.

Flow and sign-off
-----------------

=================  ========  ==========  =========  ========  =====
stage              cells     WNS (ps)    hold (ps)  overflow  DRC
=================  ========  ==========  =========  ========  =====
placement          86,012    -11.2       not run    not run   no
clock tree         89,453    -20.4       met        not run   no
global route       90,737    -18.2       met        0         no
detailed route     90,737    +9.7        +10.5 FF   0         0
sign-off           90,737    +9.1 SS     +5.8 FF    0         0
=================  ========  ==========  =========  ========  =====

The ECO stage added two buffers on one net. Sign-off on this build ran with the sources of
e7aef95, whose ``modes`` run still placed its ``CMA`` writes for the old engine and failed, so the
bench, mutation, coverage and gate-level checks failed on that run alone. Every physical check
passed: placement, grid, routing, LVS, DRC at the default draw (77 of 384 windows), slack and
corners, electrical, power (130.72 mW) and IR drop. The record check failed on cell area (12,731
um2 against 13,007) and timed endpoints (44,025 against 46,063), both moved by the engine.

.. code-block:: text

   VDD: worst drop 10.40 mV at clkbuf_leaf_82_clk_core_regs (32.454, 104.490), at most 12.1 mV: ok
   VSS: worst drop 10.74 mV at clkbuf_leaf_11_clk_core_regs (35.208, 104.220), at most 13.2 mV: ok

The worst points are again at clock leaves in the west arm. Clock-tree synthesis put 73 leaf
buffers and load cells in the 20 by 5 um box at x = 20 to 40 um, y = 100 to 105 um, against about
20 in any other such box, and 77 of them on the VDD rail at y = 104.49 um west of x = 90 um. The
stacks there carry 167 and 153 uA. The grid keeps the drop within 12.1 and 13.2 mV, but the leaves
still gather on a line, so the drop at that point still follows the tree's placement. The cause in
clock-tree synthesis was not traced and is listed.

Not done
--------

The bench, mutants, coverage and gate-level runs of this build are not counted, since its ``modes``
run predates the bench's change. No DRC draw other than the default ran.
