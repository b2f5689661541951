Run 16: the macro grids' doubled stacks, signed off
===================================================

Commit b338003: run 15's flow with the macro grids' halo at 0.5 um on every side and their M9 straps
0.4 um wide at 2 um (``flow/pdn.tcl``), ``make gds`` with 8 threads from a copy of run 15's build
folder, so that synthesis and floorplan were reused and every stage from ``pdn`` on ran again, then
``make views`` and ``signoff run signoff/renfrew_eq.toml -j 8 --record`` with an empty pending list.
The first detailed route was stopped with its session; ``make gds`` from the same build folder ran
it again from the saved global route.

.. code-block:: text

   VDD: 47 macro straps made block pins        (22 in run 15)
   VSS: 48 macro straps made block pins        (23 in run 15)
   M8 strap boxes: 2250
   stage 3_4_placed: cells 86932, worst slack -6.6 ps, tns -79.2 ps      (as runs 12 to 15)
   stage 4_1_cts:    cells 90807, worst slack -16.4 ps, tns -28.5 ps, 1164 hold buffers
   M2 45.96%  M3 34.71%  M4 23.96%  M5 8.02%  M6 6.63%  M7 0.08%  total 18.60%, no overflow
   [INFO RSZ-0032] Inserted 1195 hold buffers.
   stage 5_1_global_route
   cells 92287 (taps 4592), utilization 58.3%, slvt 13229 of 92287, 14.3%
   worst slack -1.1 ps, tns -1.7 ps                        (1,182 s, beside a CI run)

The macro stacks took another 0.5% of the global router's capacity (3,976,458 resources against
3,996,708 in run 15), and global route left no overflow on any layer; hold at global route is +15.00
ps at FF. ``.ci/run`` from a clean clone of this commit with an empty HOME passed in 23 minutes
beside this run, with the same placed figures.

Detailed route, extraction, GDS
-------------------------------

=========  ============
pass       violations
=========  ============
0          20,381
1          1,924
2          1,212
3          37
4          0
=========  ============

Detailed route took 48 minutes (2,876 s, peak 29.0 GB): 429,290 um of wire, 881,578 vias, no
violation left. The extraction stage reads setup at SS +13.1 ps with no failing endpoint and hold at
FF +7.8 ps at the read enable of histogram RAM 0. The GDS streamed in 15 s, and ``make views`` wrote
the abstract (241.002 x 160.650 um), the netlist, the SPEF, the pin table and the three timing
models, one session a view.

Sign-off
--------

``signoff run signoff/renfrew_eq.toml -j 8 --record``, 1,736 s, with an empty pending list:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 451 s
   PASS  power        8 of 8 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1076 s
         note: static, with ideal supplies: VDD over its 76 pin shapes on M9; VSS over its 72 pin shapes on M9
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  mutants      2 of 2 items passed, 1616 s
   PASS  rtl          7 of 7 items passed, 1736 s
   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir items: drop/VDD 1.917% (12.1 mV at ``clkload183``, (28.053, 105.03)), drop/VSS 2.156% (13.6
mV at ``clkbuf_leaf_93_clk_core_regs``, (31.05, 104.76)), the figures that the trial in the run 15
record read. From ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the macros' supply pins now read
3.9 to 4.6 mV at the histogram RAMs (15.9 mV in run 15), 7.4 mV at the elastic RAMs and 5.8 mV or
less at the snapshot RAMs; the worst cells are those below the histogram RAMs.

Worst slack per mode and corner with extracted parasitics (ps); no endpoint fails, so every total
negative slack is 0:

======  ========  ========  ========  ========  ========  ========
mode    SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
======  ========  ========  ========  ========  ========  ========
func    +13.1     +18.4     +228.3    +14.4     +337.1    +7.8
shift   +4,770.8  +4.1      +5,047.2  +4.6      +5,201.2  +1.8
======  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from the butterfly's active tap set into ``timing_loop``'s energy
rows (+13.1 ps); at TT and FF it starts at ``lane_align``'s ``align_start`` (the open item of its
buffer chain). The func hold figure at SS and TT is ``scan_in[15]`` into the AHB status link's first
scan flop, and at FF the read enable of histogram RAM 0. The shift hold figure at FF is the removal
check of lane 3's read-side reset synchronizer (+1.8 ps); its worst hold proper is +5.2 ps, at
``scan_in[6]``'s first flop. Power is 131.1 mW (90.8 mW in the macros, 13.2 mW in the clock trees).

