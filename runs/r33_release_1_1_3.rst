Run 33: release 1.1.3, the re-centre at lock mended
===================================================

Run 33 took the RTL of commit 79ce626 through the whole flow at 8 threads from an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` then ran the views, the sweep, the whole ``signoff`` run,
the own checks and the views' checks on that build. The ``signoff`` run ended in SIGNOFF PASS (28
passed) and recorded its figures in ``runs/signoff.csv``. The sweep, every own check and every
views' check passed.

Cause and fix
-------------

Release 1.1.2 re-centred the position in the update that switches to tracking so that floor(p') was
2 or 3, which leaves one sample of margin at each end of the window but counts nothing for the
tracking loop's pull after lock. A lock can come while the acquisition loop is still moving, because
the lock test reads the mean of e\ :sub:`hist` over a window. On the convergence channel at 70/128 to
73/128 symbol some draws lock after 4 windows at p' of about 4.18, which was moved to 2.18. The
tracking loop then falls by up to 1.3 samples towards the dispersion-minimization optimum, and a
decision with floor(p) = 0 dropped a symbol. On the reference model at those offsets with seeds 25 to
400, 84 of 1,504 runs locked after 4 windows and 46 of them dropped a symbol in tracking. Seed 1 of
the sweep and of the bench never met the case.

The re-centre now keeps p' modulo one symbol and puts it in [2.5, 4.5). In ``timing_loop`` the
integer bits come from p'[16:15] alone, for every p' from 0 to 8. *Renfrew-EQ specification*, NCO,
gives the rule, and Acquisition to tracking the margin argument, which rests on the model's falls and
rises after lock and is not a proof.

.. list-table:: Tracking after lock on the reference model, convergence channel, reset values
   :header-rows: 1
   :widths: 40 30 30

   * - runs
     - release 1.1.2's rule
     - this release
   * - 70/128 to 73/128 symbol, seeds 25 to 400 (1,504)
     - 46 drop a symbol, lowest position 1.001
     - none drops or skips, lowest 2.83
   * - 128 offsets, seeds 1 to 64 (8,192)
     - 1 drops (seed 48 at 72/128), lowest 1.003 in another
     - none drops or skips, 1.71 to 4.53
   * - 128 offsets, seeds 65 to 200 (17,408)
     - not run
     - none drops or skips, 1.71 to 4.53

The model's self-test gained the check ``early_lock``, which runs the eleven early-lock cases (seed 48
at 72/128, 108 at 71/128 and 72/128, 161 at 70/128 to 72/128, 205 at 73/128 and 304 at 70/128 to
73/128) and fails with the old rule (11 runs, 11 with a drop). The bench's ``phase_step`` run goes
on from a core reset to the convergence channel at 72/128 symbol with its own draw (82), checks that
the case occurred (lock after 4 windows, re-centred at 4 samples or more, a fall below 3 samples),
and then that ``eq_valid`` has no gap in tracking and ``DROPS`` reads 0. The bench already held 12
runs, the most that ``signoff`` allows, so the case is a second part of an existing run.

.. code-block:: text

   release 1.1.2's timing_loop (bench, phase_step run)
   early lock: 3000 outputs, 0 gaps in eq_valid, DROPS 1
   BENCH FAIL register 044 reads 00000001, expected 00000000 under mask 0000ffff at 30146000
   check: 3009 symbols equal to the model (1990 mismatches)
   this release
   early lock: the model locks after 4 windows at stream cycle 16534, re-centred to 4.1757 samples, lowest 2.8340 after it
   early lock: 3000 outputs, 0 gaps in eq_valid, DROPS 0
   check: 3009 symbols equal to the model (0 mismatches)

The lock time does not change. Over seeds 1 to 200 at the 128 offsets the model locks within 13
windows (one run, seed 109 at 77/128 symbol, cycle 53,398, EVM 11.77% at 90,000 cycles), and within
12 windows over seeds 1 to 64. *Renfrew-EQ interface*, Registers, and the specification now give
these figures in place of the 11 windows of seed 1's sweep.

Stages
------

=================  ========  ==========  =========  ========  =====
stage              cells     WNS (ps)    hold (ps)  overflow  DRC
=================  ========  ==========  =========  ========  =====
placement          85,964    -3.9        not run    not run   no
clock tree         89,344    -12.1       met        not run   no
global route       90,564    -5.7        met        0         no
detailed route     90,564    +11.7       met        0         0
sign-off           90,567    +11.4 SS    +6.6 FF    0         0
=================  ========  ==========  =========  ========  =====

Placement counts 81,472 cells without the 4,492 taps. Before its repair the global-route stage read
-68.9 ps from ``u_tap_update.engine_write`` to ``u_butterfly.operand_digits[197]``, and -5.7 ps after
it. The ECO stage inserted three buffers on two nets and no hold buffer, and read +11.4 ps at SS and
+6.6 ps of hold at FF. Synthesis to GDS took 2 hours 1 minute at 8 threads, 46 minutes of it in
detailed routing and 35 in the ECO stage, beside the project's CI rehearsal and model sweeps.

.. code-block:: text

   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.011371 ns (at least 0), u_interpolator.coefficient_mid_q[21]$_DFF_P_/QN to u_interpolator.sum_mid_q[164]$_DFF_P_/D
   slack hold/func/FF 0.006616 ns (at least 0), u_detector_hist.update_bank_q$_SDFF_PN0_/QN to u_detector_hist.u_hist_ram2.u_macro/wen_in
   slack removal/shift/FF 0.024521 ns (at least 0), rx_rst_n3 to u_reset_sync_bufrd3.stage2_q$_DFF_PN0_/RESETN
   ir drop/VDD 1.7537 % (at most 2.5), 11 mV at clkbuf_leaf_5_clk_core_regs (25.434, 104.49)
   ir drop/VSS 1.879 % (at most 2.5), 11.8 mV at clkbuf_macro_7 (75.276, 156.06)
   mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   sweep: PASS, all 128 positions deliver 1125.000 MBd with no drop

Against run 32
--------------

==================================  ======================  =====================
figure                              run 32 (release 1.1.2)  run 33 (release 1.1.3)
==================================  ======================  =====================
setup, ``func``, SS                 +13.7 ps                +11.4 ps
hold, ``func``, FF                  +6.2 ps                 +6.6 ps
removal, ``shift``, FF              +12.8 ps                +24.5 ps
clk_core insertion and skew         287.4 ps, 44.5 ps       292.2 ps, 60.3 ps
lane and hclk insertion             121 to 152, 173.3 ps    128 to 147, 182.8 ps
Gray bus delay and spread           122.9 ps, 33.1 ps       123.8 ps, 46.4 ps
deskew                              24 blocks, bit-exact    24 blocks, bit-exact
SLVT share of cells                 14.7%                   14.6%
starting utilization                52.65%                  52.59%
power with the workload             130.0 mW                129.8 mW
IR drop, VDD and VSS                11.7 mV, 11.9 mV        11.0 mV, 11.8 mV
sweep at 1.125 GBd                  128 of 128              128 of 128
bench simulation                    28.0 s                  23.9 s
mutants caught                      29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches        99.59%, 97.05%          99.59%, 97.06%
scan chains                         16 pass, 311 to 834     16 pass, 311 to 834
placed cells at sign-off            90,718                  90,567
DRC (default draw), LVS             clean                   clean
==================================  ======================  =====================

The clk_core skew rose from 44.5 to 60.3 ps and the widest Gray-bus spread (lane 1's write pointer)
from 33.1 to 46.4 ps, both inside their limits of 80 and 100 ps. The worst VDD point is again a leaf
buffer of the ``clk_core`` tree on the west arm's rail at y = 104.49 um, now 1.0 mV inside the
block's share of 12.1 mV (own check, 11.05 mV). Only sign-off's default DRC draw ran on this GDS. The
DRC draws at other seeds, the shift-hold margins and the ECO trial were not run for this record.

The model scans that the tables above give for release 1.1.2's rule ran on a scratch copy of the
reference model whose re-centre rule a plusarg chose, at 90,000 cycles of ``test=cma`` each. That
copy is not kept. The figures for this release's rule come from ``scripts/model_scan.sh`` on the
model in the tree (seeds 1 to 200 at the 128 offsets, and seeds 25 to 400 at 70/128 to 73/128 with
``-p 70-73``), and equal the scratch copy's. ``scripts/model_scan.sh -m
tests/cases/model_recentre_floor.sed``, which puts the former rule back, fails at seed 48 and 72/128
symbol with one drop.

``signoff run signoff/renfrew_eq.toml --release`` on this build at commit a215a73, which adds this
record and changes no flow input, ended in SIGNOFF PASS (29 passed, record 17 of 17) with nothing
open, in 25.2 minutes.
