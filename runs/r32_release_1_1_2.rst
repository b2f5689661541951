Run 32: release 1.1.2, the deskew search's hold-limit discard mended
====================================================================

Run 32 took the RTL of commit 73aa6e9 through the whole flow at 8 threads from an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` then ran the views, the sweep, the whole ``signoff`` run,
the own checks and the views' checks on that build. The ``signoff`` run ended in SIGNOFF PASS (28
passed) and recorded its figures in ``runs/signoff.csv``. The sweep, every own check and every
views' check passed.

Cause and fix
-------------

Release 1.1.1 discarded the marker at every lane's head in the cycle after any lane that held a
marker reached the hold limit, including a marker that reached its head in that very cycle. A lane
that restarts searches at its write pointer and receives its markers with the same period as the
earliest lane's limit events. With markers 9 blocks apart and pin skews of 6, 0, 3 and 4 slots, lane
0's marker reached its head in the discard cycle after every relock, so the four lanes never held
markers together and stayed unaligned.

``lane_align`` now registers which lanes reached the limit, which markers were held in that cycle and
the order of the heads' sequences, and in the next cycle discards the limit's marker and every marker
held with it whose sequence is not ahead of it. Every lane has received the marker at a limit, so a
marker found at a write pointer is ahead of it and stays. *Renfrew-EQ specification*, Search and
release, gives the rule, both guarantees and the bound of 216 + 18I core cycles from a restarted
lane's relock.

The ``resets`` run gained the reported case, with four resets of lane 0 at 124 to 363 ns and its clock
one to four core cycles behind lane 1's phase. A probe counts the cycles in which lane 0's marker
reaches its head with the hold-limit discard due, and fails if there are none.

.. code-block:: text

   release 1.1.1's lane_align (sign-off bench, resets run)
   BENCH FAIL not aligned within 378 cycles of the relock of lane 0 (STATUS 000006f0 at cycle 36367)
   this release
   probe: marker at the head of lane 0 at cycle 35988, with the hold-limit discard due
   check: aligned at cycle 36071, 84 cycles after lane 0 locked again (378 allowed)

The other three resets aligned 92, 76 and 85 cycles after the relock. With lane 0 three cycles
behind lane 1, where the case does not occur, the probe failed as it should.

Stages
------

=================  ========  ==========  =========  ========  =====
stage              cells     WNS (ps)    hold (ps)  overflow  DRC
=================  ========  ==========  =========  ========  =====
placement          86,174    -4.3        not run    not run   no
clock tree         89,553    -19.4       met        not run   no
global route       90,712    -5.0        met        0         no
detailed route     90,712    +13.6       met        0         0
sign-off           90,718    +13.7 SS    +6.2 FF    0         0
=================  ========  ==========  =========  ========  =====

Placement counts 81,682 cells without the 4,492 taps. Before its repair the global-route stage read
-93.0 ps on ``u_lane_align.take_ready_q``, through an unbuffered wire with 227 ps of slew, and -5.0
ps after it. The ECO stage inserted four buffers on two nets and two hold buffers, and routed them
with the clock nets. Synthesis to GDS took 2 hours 2 minutes at 8 threads, 45 minutes of it in
detailed routing and 34 in the ECO stage, beside the project's CI rehearsal.

.. code-block:: text

   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.013652 ns (at least 0), u_ahb_regs.u_core_status_link.req_q$_SDFFE_PN0P_/QN to u_ahb_regs.u_core_status_link.held_q[218]$_DFFE_PP_/D
   slack hold/func/FF 0.006187 ns (at least 0), u_detector_hist.address_bank$_SDFF_PN0_/QN to u_detector_hist.u_hist_ram0.u_macro/ren_in
   slack removal/shift/FF 0.012751 ns (at least 0), rx_rst_n0 to u_reset_sync_bufrd0.stage2_q$_DFF_PN0_/RESETN
   ir drop/VDD 1.8529 % (at most 2.5), 11.7 mV at clkbuf_leaf_6_clk_core_regs (26.136, 104.49)
   ir drop/VSS 1.8965 % (at most 2.5), 11.9 mV at clkbuf_macro_7 (75.276, 156.06)
   mutants: 29 of 30 caught (1 set aside), control 20 of 20 (1 more proved equivalent)
   sweep: PASS, all 128 positions deliver 1125.000 MBd with no drop

Against run 31
--------------

==================================  ======================  =====================
figure                              run 31 (release 1.1.1)  run 32 (release 1.1.2)
==================================  ======================  =====================
setup, ``func``, SS                 +9.4 ps                 +13.7 ps
hold, ``func``, FF                  +5.0 ps                 +6.2 ps
removal, ``shift``, FF              +20.3 ps                +12.8 ps
clk_core insertion and skew         288.4 ps, 48.6 ps       287.4 ps, 44.5 ps
lane and hclk insertion             124 to 153, 193.9 ps    121 to 152, 173.3 ps
Gray bus delay and spread           112.9 ps, 27.6 ps       122.9 ps, 33.1 ps
deskew                              24 blocks, bit-exact    24 blocks, bit-exact
SLVT share of cells                 13.4%                   14.7%
power with the workload             129.7 mW                130.0 mW
IR drop, VDD and VSS                9.4 mV, 11.8 mV         11.7 mV, 11.9 mV
sweep at 1.125 GBd                  128 of 128              128 of 128
mutants caught                      29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches        99.59%, 97.05%          99.59%, 97.05%
scan chains                         16 pass, 311 to 834     16 pass, 311 to 834
placed cells at sign-off            90,824                  90,718
DRC (default draw), LVS             clean                   clean
==================================  ======================  =====================

The worst VDD point is again a leaf buffer of the ``clk_core`` tree on the west arm's rail at
y = 104.49 um, now 0.4 mV inside the block's share of 12.1 mV. Removal in ``shift`` at FF lost 7.5
ps and stays met. Only sign-off's default DRC draw ran on this GDS. The DRC draws at other seeds, the
shift-hold margins and the ECO trial were not run for this record.

``signoff run signoff/renfrew_eq.toml --release`` on this build at commit 930c793, which adds this
record and changes no flow input, ended in SIGNOFF PASS (29 passed, record 17 of 17) with nothing
open, in 25.5 minutes.
