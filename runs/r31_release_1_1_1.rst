Run 31: release 1.1's fault fixes, signed off
=============================================

Run 31 is run 30's build with the repair stage's change of commit 5f1d12e (record 30). The stages from
the repair on ran again at 8 threads, and ``make signoff SIGNOFF_FLAGS=--record`` then ran the views,
the sweep, the whole ``signoff`` run, the own checks and the views' checks at 5f1d12e. The
``signoff`` run ended in SIGNOFF PASS and recorded its figures in ``runs/signoff.csv``. Only the
views' check of the SS timing model failed (below). It passed once the check expected the new arc,
and ``make views-checks`` then passed in full on the same build.

=================  ========  ==========  =========  ========  =====
stage              cells     WNS (ps)    hold (ps)  overflow  DRC
=================  ========  ==========  =========  ========  =====
placement          86,062    -7.2        not run    not run   no
clock tree         89,497    -6.4        met        not run   no
global route       90,821    -10.0       met        0         no
detailed route     90,821    +9.4        +4.9 FF    0         0
sign-off           90,824    +9.4 SS     +5.0 FF    0         0
=================  ========  ==========  =========  ========  =====

The whole-sample index registers now stand beside their drivers, and the worst path at global route
moved to ``u_butterfly``. The ECO stage inserted one hold buffer and two buffers on one net.

.. code-block:: text

   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.009389 ns (at least 0), u_lane_align.u_wr_gray_sync0.stage2_q[5]$_DFF_P_/QN to u_lane_align.lane_release_q[0]$_DFF_P_/D
   slack hold/func/FF 0.005046 ns (at least 0), u_tap_update.ram_wdata[7]$_DFFE_PP_/QN to u_tap_update.u_snapshot_ram1.u_macro/wd_in[7]
   slack removal/shift/FF 0.020273 ns (at least 0), hresetn to u_reset_sync_core_link_c.stage1_q$_DFF_PN0_/RESETN
   slack output_setup/shift/SS 5.1589 ns (at least 0), hresetn to hreadyout
   ir drop/VDD 1.491 % (at most 2.5), 9.39 mV at clkbuf_leaf_129_clk_core_regs (32.508, 104.49)
   ir drop/VSS 1.8765 % (at most 2.5), 11.8 mV at clkbuf_macro_7 (75.276, 156.06)
   sweep: PASS, all 128 positions deliver 1125.000 MBd with no drop

The timing models' check
------------------------

``write_timing_model`` writes the new path from ``hresetn`` to ``hreadyout`` as a combinational arc,
although the constraints set it false, so ``checks/timing_models.tcl`` read ``hresetn`` as related to
a pin that the flat analysis does not time:

.. code-block:: text

   hresetn: related to clk_core hclk hresetn rx_clk0 rx_clk1 rx_clk2 rx_clk3 in the model, timed against clk_core hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3 flat
   FIGURE model_SS_misses 1

The arc is the block's real behaviour in reset, so the check now requires it, as the one
combinational arc from ``hresetn``, and compares every other figure as before. ``make views-checks``
ran again with the changed check on the same build and passed at all three corners. The branch that
misses when the arc is absent was not run on a bad model.

Against run 29
--------------

==================================  ======================  =====================
figure                              run 29 (release 1.1)    run 31 (release 1.1.1)
==================================  ======================  =====================
setup, ``func``, SS                 +11.9 ps                +9.4 ps
hold, ``func``, FF                  +10.4 ps                +5.0 ps
removal, ``shift``, FF              +25.8 ps                +20.3 ps
clk_core insertion and skew         286.9 ps, 42.0 ps       288.4 ps, 48.6 ps
lane and hclk insertion             124 to 148, 200.9 ps    124 to 153, 193.9 ps
Gray bus delay and spread           109.5 ps, 35.2 ps       112.9 ps, 27.6 ps
deskew                              24 blocks, bit-exact    24 blocks, bit-exact
SLVT share of cells                 13.9%                   13.4%
power with the workload             129.8 mW                129.7 mW
IR drop, VDD and VSS                11.2 mV, 11.8 mV        9.4 mV, 11.8 mV
sweep at 1.125 GBd                  128 of 128              128 of 128
mutants caught                      29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches        99.59%, 97.05%          99.59%, 97.05%
scan chains                         16 pass, 311 to 829     16 pass, 311 to 834
DRC (default draw), LVS             clean                   clean
==================================  ======================  =====================

Hold at FF lost 5.4 ps and stays met. The worst VDD point is still a leaf buffer of the ``clk_core``
tree on the west arm's rail at y = 104.49 um. ``signoff run --release`` on this build at commit 63d92e7
ended in SIGNOFF PASS (29 passed, record 17 of 17) with nothing open. The DRC draws at other seeds
and the shift-hold margins were not run for this record.
