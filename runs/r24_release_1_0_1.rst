Run 24: release 1.0.1, rebuilt from synthesis and the grid
==========================================================

Run 24 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``, with the flow pinned at 8
threads, on the machine of run 23 set up anew (OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d). It builds
release 1.0.1, which changes no RTL. Against run 23 (release 1.0, commit cd1a649) the flow changed in
five places, each of which rebuilds from synthesis or from the power grid:

- Synthesis names no path (commit e1404ae). The front end named a function's variables after the
  call's source position, path included, and the technology mapping gave source attributes that
  named the synthesis tool's own files. ``flow/synth_names.tcl`` makes the names with a path
  private before synthesis (they are written as numbered nets), ``SYNTH_REPEATABLE_BUILD`` drops the
  source attributes after reading, and ``flow/synth_netlist.sh`` drops the mapping's source
  attributes and fails the stage on any line of the netlist that holds a path.
- The grid stage draws the M8 straps at their cause (commit e1404ae): they are moved by the fewest
  whole rows for which no strap edge crosses or comes within 40 nm of a stack landing of its own
  net, and openings closer than 80 nm are joined. The search stopped at 16 rows (8.64 um). The
  finish stage's patch (``flow/grid_patch.tcl``) is gone. Derived in the specification's power
  section. A grid with no M8 strap over the macros was tried first, on the grid stage alone, and
  rejected: each supply net fell into pieces joined only outside the block, and the stage's
  connectivity check failed on both nets.
- The extraction, ECO and finish stages read the parasitics before the constraints, as sign-off
  does, and the ECO stage reads the constraints and parasitics again after a round that changed the
  netlist (commit e1404ae). Both stages report worst setup and hold per corner (commit d0daafd).
- The global-route stage's hold repair keeps setup (commit 0895cf5, below).
- The views' SDC reads alone (commits e1404ae and f4fa313, below).

Stages
------

The flow was started at commit e1404ae. Its first global route ended at -119.0 ps and was stopped
before detailed routing (below); the flow was started again at commit 0895cf5 from the global-route
stage, every earlier stage being up to date. The extraction and ECO stages' scripts were committed
(d0daafd) before those stages ran. At the release commit 2b98c5d, ``make gds`` finds every stage up to
date, so the build is that of the release commit.

.. code-block:: text

   placement     worst setup -7.6 ps (TNS -109.0 ps), 86,887 cells with taps (82,295 without)
   clock trees   -16.8 ps (TNS -104.4 ps), 90,772 cells
   global route  before repair -46.8 ps (TNS -8,137.9 ps); repaired -15.2 ps (TNS -27.7 ps), 92,302 cells,
                 no overflow, 18.57% of resources
   detail route  0 violations, 2,170 s, peak 29.3 GB
   extraction    SS setup +12.85 ps, SS hold +23.07 ps; FF setup +322.82 ps, FF hold +4.20 ps
   eco: 1 cells added, 0 resized or removed, 2 nets to route
   eco: untouched nets routed again: 36 cut on their own pins, 31 with a non-default rule; 92162 keep their wires
   eco: 92160 of 92162 kept wires unchanged after the route, 2 changed by the router
   ECO stage     SS setup +12.85 ps, SS hold +23.24 ps; FF setup +322.77 ps, FF hold +7.34 ps (0 violations)
   stage 6_final worst slack 12.8 ps, tns 0.0 ps

The stages' times add up to 5,897 s (98 minutes) without the stopped global route (1,006 s), against
9,302 s in run 23: synthesis 195 s, floorplan to repair 249 s, clock trees and shift hold 312 s,
global route 1,077 s, detailed route 2,170 s, extraction 140 s, ECO 1,622 s (its route of 69 nets),
finish and GDS 134 s.

Nothing of run 23's build was at hand, and the netlist's names changed, so placement and routing do not
equal run 23's. Synthesis gave the same area (16,225.65 um2 in its report), and sign-off counts 89,585
synthesized cells against 89,280; the cause of the 305 cells was not traced. Placement read -7.6 ps
against -7.5 ps, with 252 more cells, and the floorplan's starting utilization over the L is 52.84%
(52.73% in run 23), within the specification's 53 +- 0.5%.

The first global route
----------------------

The global-route stage's setup repair left -11.9 ps; its hold repair, with a 15 ps margin and
``-allow_setup_violations``, then inserted 1,164 hold buffers and the stage ended at -119.0 ps (TNS
-1,078.7 ps). The worst path ran from ``u_timing_loop.position_q[3]`` to
``u_interpolator.select_int1_q[2]`` through ``hold5170``, an HB4 buffer of 120.9 ps at SS on the
register's output, ahead of the setup repair's ``rebuffer3487`` (fanout 11). Timed at FF, every path
through the buffer had at least 55.9 ps of hold, the least at ``u_detector_hist.eval_total[18]/SI``,
a scan input fed from the same net: the repair bought that input's 15 ps of margin with the buffer
on the shared driver. The run was stopped there. Without ``-allow_setup_violations`` (commit
0895cf5) the repair met the margin at every endpoint but one (14.69 ps at
``u_detector_dm.error[17]/SI``) and the stage ended at -15.2 ps. The ECO stage then added one hold
buffer on the extracted route.

Sign-off
--------

The whole ``signoff`` run (with ``--record``) ended in SIGNOFF PASS: 28 passed; frozen, antenna,
rebuilt, levels, faults and record not applicable. ``make sweep`` passed (all 128 positions deliver
1,125.000 MBd with no drop), and every own check passed.

.. list-table:: Worst slack, extracted, ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - +12.8
     - +23.2
     - +221.5
     - +16.3
     - +322.8
     - +7.3
   * - ``shift``
     - +4,664.5
     - +23.2
     - +4,970.4
     - +16.3
     - +5,141.0
     - +7.3

Removal in ``shift`` is +73.2, +50.8 and +27.9 ps at SS, TT and FF. The worst setup path at SS runs
from ``u_timing_loop.bias_q[0]`` to ``u_detector_dm.error[22]``; ``butterfly``'s ``load_now`` select
no longer ends it. The worst hold at FF is ``u_detector_hist.update_bank_q`` to
``u_hist_ram2``'s ``wen_in``, and at SS and TT a scan input in ``butterfly``.

.. list-table:: Figures against run 23
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 23
     - run 24
   * - worst setup, SS
     - +8.3 ps
     - +12.8 ps
   * - worst hold, FF
     - +7.4 ps
     - +7.3 ps
   * - removal, ``shift``, FF
     - +24.8 ps
     - +27.9 ps
   * - static IR drop at SS, VDD
     - 2.31% (14.5 mV)
     - 1.93% (12.1 mV), at ``clkload199`` (28.7, 105.0)
   * - static IR drop at SS, VSS
     - 2.08% (13.1 mV)
     - 2.10% (13.2 mV), at ``u_interpolator.selected_ontime_q[49]`` (30.6, 104.8)
   * - power with the workload
     - 131.1 mW
     - 131.3 mW
   * - ``clk_core`` tree at SS
     - 292.0 ps, 51.0 ps skew
     - 293.9 ps, 53.1 ps skew
   * - lane trees at SS
     - 142.3, 127.5, 119.7, 150.2 ps
     - 141.5, 121.1, 122.8, 147.6 ps
   * - ``hclk`` tree at SS
     - 170.3 ps
     - 174.3 ps
   * - Gray buses, worst delay and spread
     - 121.2 ps, 36.6 ps
     - 111.0 ps, 23.2 ps
   * - utilization, routed
     - 58.18%
     - 58.29%
   * - SLVT share of cells
     - 15.27%
     - 14.42%
   * - sign-off ``placed_cells``
     - 92,017
     - 92,303
   * - wire length
     - 427,645 um
     - 428,590 um

Every figure moved because placement did: the netlist's names changed with the synthesis change and
the placer's order with them. The M8 straps carry no current that the static analysis counts, since
every M9 strap is a supply pin. The VSS drop is 0.1 mV above release 1.0's, so the top's share on
VSS falls from 2.6 mV to 2.5 mV (integration note); on VDD it grows from 1.2 mV to 3.6 mV. Both
rails are within 2.5%.

``runs/signoff.csv`` was recorded again: cell area 13,006.8 um2 (12,973), hold +7.335 ps (+7.382),
power 131.252 mW (131.089), setup +12.848 ps (+8.253), synthesized cells 89,585 (89,280) and wire
length 428,590 um (427,645) moved, for the reason above; the other nine figures are unchanged.

Views
-----

``make views`` wrote the GDS, LEF, Liberty at SS, TT and FF with early copies, netlist, SPEF, pin table
and the SDC of both modes. The first views' check in ``make signoff`` failed: the bare session of
``check-views-sdc`` read ``shift`` hold at SS 11.81 ps and at TT 4.68 ps above sign-off, since the
kit's sequential Liberty gives the clock gates' arc the condition ``(ENA) + (!ENA * SE)``, under which
OpenSTA passes no clock through a gate with ``scan_en`` held at 1, and the registers behind the gates
went untimed. Sign-off and the flow read the library without it. Commit f4fa313 reads it so in the
views' constraints session and in the check (``flow/kit_liberty.tcl``); ``make views`` then wrote
every view again on the same build, and the views' checks were run again (below). ``make signoff``
itself ended with exit status 2 for that failure, after the whole sign-off and the own checks had
passed.

The reference registers of the views' SDC, chosen on the final layout with SS, TT and FF in one
session:

.. code-block:: text

   func:  clk_core u_butterfly.operand_digits[217]$_DFF_P_/CLK, hclk u_ahb_regs.u_core_cfg_link.held_q[87]$_DFFE_PP_/CLK,
          rx_clk0 u_lane_rx0.header_errors[15]$_SDFFE_PN0P_/CLK, rx_clk1 u_lane_rx1.wptr_q[3]$_SDFFE_PN0P_/CLK,
          rx_clk2 u_lane_rx2.block_q[27]$_DFF_P_/CLK, rx_clk3 u_ahb_regs.u_lane_cfg_link3.data_q[10]$_SDFFE_PN0P_/CLK

No hand-off file names a path (``check-hand-off-paths``: 0 in the GDS, LEF, netlist, SPEF, six
Liberty files, two SDC files and the pin table), and neither do ``1_synth.v`` nor ``6_final.def``.

The ECO stage against sign-off
------------------------------

The ECO stage's report after its round (one hold buffer, 69 nets routed again) against sign-off's
figures of ``func`` on the final database of the same round:

.. code-block:: text

   ECO stage  SS setup +12.85  SS hold +23.24  FF setup +322.77  FF hold +7.34 ps
   sign-off   SS setup +12.848 SS hold +23.241 FF setup +322.766 FF hold +7.335 ps

They agree within 0.01 ps. ``scripts/stage_timing.tcl`` timed the ECO stage's database
(``5_3_eco.odb`` with ``5_3_eco.spef``, both corners in one session) twice, once with the parasitics
read before the constraints and once after them, as the stages did up to release 1.0: both chose the
same reference registers and gave the same four figures. On this database the reading order
therefore made no difference. Run 21's 4.0 ps (ECO stage +12.0 ps at FF hold, sign-off +7.99 ps) was
read in the ECO session after the round had edited the netlist, with the new parasitics read after
constraints chosen on the old ones; the stage now reads both again after a change, and on run 24's
changed round it agrees with sign-off. The old stage was not run again on a changed round, so that
cause is inferred, not reproduced.

Release run and checks at the release commit
--------------------------------------------

At commit 2b98c5d, on run 24's build (every flow stage up to date, views written at f4fa313):

- ``signoff run signoff/renfrew_eq.toml --release -j 8 --out build/signoff/release`` ended in
  SIGNOFF PASS with nothing open: 29 passed (record 17 of 17 against ``runs/signoff.csv``; frozen,
  antenna, rebuilt, levels and faults not applicable), in 1,408 s beside two DRC draws. Its figures
  equal the whole run's.
- ``make -k views-checks`` passed every check: pin table (433 signal pins, 148 straps; 0 nm against
  the final DEF, 24 nm against the placed database), abstract (435 pins, 2,588,381 shapes), models
  (860 figures a corner, 0 misses, worst difference 0.00 ps), the SDC of each mode read alone
  (within 0.01 ps of sign-off at every corner) and hand-off paths (0).
- ``make -k views-checks-bad`` saw each check fail on its planted view: pin table 4 misses,
  abstract 1, FF model 432, the func SDC with sign-off's helper sourced again (``sources a file``,
  not timed) and the netlist with a path in a net's name (1 path).
- The own checks had passed inside ``make signoff`` at commit e1404ae on this build; their inputs
  are unchanged at the release commit.

``make signoff`` was not run again from an empty folder at the release commit: the commits after
the flow's start change the global-route stage (before it ran again), the extraction and ECO stages'
reports (before they ran) and the views and their check, and ``make gds`` at the release commit
finds every stage up to date.

CI
--

``.ci/run`` from a clean clone of commit 3de2545 with an empty HOME passed in 748 s (12.5 minutes),
beside the ECO trial's route and two DRC draws, so not on an idle machine; from a clean clone of commit
0eeb860 on the idle machine it passed in 687 s (11.5 minutes).

ECO trial
---------

``make eco-trial`` at a 13 ps hold margin on a copy of run 24's routed database: the first two
attempts were killed by the machine's memory limit in the trial's route (about 30 GB), beside the
whole sign-off and then the release run; the third ran alone beside DRC draws and a CI rehearsal. Its
sign-off step was started by hand with the command that the target runs (``signoff run
signoff/renfrew_eq_eco_trial.toml -j 8 --record --out build/signoff/eco_trial``) once the layout
step had ended.

.. code-block:: text

   eco: 23 cells added, 0 resized or removed, 46 nets to route
   eco: untouched nets routed again: 36 cut on their own pins, 31 with a non-default rule; 92130 keep their wires
   eco: 92129 of 92130 kept wires unchanged after the route, 1 changed by the router
   ECO stage  SS setup +12.85  SS hold +26.67  FF setup +322.80  FF hold +8.71 ps
   sign-off   SS setup +12.854                                   FF hold +8.71 ps
   SIGNOFF PASS renfrew_eq_eco_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen     5 of 5 items passed: logic, placement, pins, pin_order, outline, 0 changes each;
              cells_added 23, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 104

The hold repair found 34 endpoints under the margin and left the worst at +8.71 ps at FF. The
``[frozen]`` table needed no ``except`` entry: added buffers are allowed under ``logic``, and
``placement`` counts only moved or removed start cells. The trial's rows of ``runs/signoff.csv`` were
recorded again with its figures.

DRC draws
---------

Each draw is ``signoff run signoff/renfrew_eq.toml --only drc --seed N -j 2`` or ``-j 3`` with its own
``--out`` on run 24's GDS, besides the whole run's and the release run's draw (the default, the same
windows). Seeds 1 to 4, 6, 7, 15, 18, 22 and 31 ran; every draw passed (drc 3 of 3 items, 991 to
1,551 s each). Seeds 6, 7, 15, 18, 22 and 31 were chosen by their windows: each candidate seed from 5
to 39 was started, stopped once it had cut its 85 window files (about 20 s), and its windows were read;
a stopped draw counts for nothing here. The windows that a seed cuts do not change between runs (seed
3's preview and its whole draw cut the same 85).

``scripts/drc_windows.py`` on the twelve output folders, with the final GDS (``--gds``), 11 minutes:

.. code-block:: text

   windows of 9.640 x 9.450 um, 25 x 17 = 425
   held by at least one of 12 draws: 281 of 425
   FIGURE drc_windows_held 281
   FIGURE drc_windows_not_drawn 144
   FIGURE drc_windows_ambiguous 18
   PASS

Eighteen window files hold too few shapes to settle their window (a lone tap or stack beside the
notch or a macro) and are counted in none. The draws favour windows with standard cells: in the
candidates' windows those over the macros and along the die's south and north edges came up seldom
or never. No draw held the following windows, given as column,row; window c,r spans
(9.640 c, 9.450 r) to (9.640 (c + 1), 9.450 (r + 1)) um. 88 of them hold layout:

.. code-block:: text

   8,0 10,0 11,0 19,0 21,0 22,0 23,0 24,0 8,1 9,1 10,1 19,1 21,1 22,1 23,1 24,1 8,2 9,2 19,2 24,2
   8,3 19,3 22,3 23,3 24,3 8,4 19,4 21,4 22,4 23,4 24,4 8,5 10,5 12,5 19,5 23,5 24,5 8,6 10,6 12,6
   18,6 19,6 20,6 23,6 24,6 0,7 1,7 2,7 3,7 4,7 5,7 6,7 7,7 8,7 10,7 12,7 19,7 23,7 5,8 7,8 19,8
   23,8 5,9 6,9 7,9 5,10 6,10 7,10 0,13 4,13 8,13 0,14 4,14 8,14 0,15 4,15 8,15 1,16 2,16 5,16
   12,16 15,16 17,16 19,16 20,16 21,16 22,16 24,16

The other 56 hold no shape of the layout (the notch):

.. code-block:: text

   0,0 1,0 2,0 3,0 4,0 5,0 6,0 7,0 0,1 1,1 2,1 3,1 4,1 5,1 6,1 7,1 0,2 1,2 2,2 3,2 4,2 5,2 6,2 7,2
   0,3 1,3 2,3 3,3 4,3 5,3 6,3 7,3 0,4 1,4 2,4 3,4 4,4 5,4 6,4 7,4 0,5 1,5 2,5 3,5 4,5 5,5 6,5 7,5
   0,6 1,6 2,6 3,6 4,6 5,6 6,6 7,6

Those 88 windows are unchecked by sign-off's deck. Most lie over the snapshot RAMs (columns 19 and
21 to 24, rows 0 to 8), the elastic RAMs (columns 5, 7, 10 and 12) and the histogram RAMs (columns 0,
4 and 8, rows 13 to 15), where the layout is the macro grids' straps and stacks, or along the die's
south and north edges and the notch's border.

Sums
----

``make sums`` on run 24's build (views of commit f4fa313), for the next clean run to compare with. No
file among them names the build's folder, so a build in another checkout folder should give the same
sums; that was not tried. The LEF equals run 23's byte for byte (same sum), as the pins did not move.

.. code-block:: text

   2fe40e09f23538b2dc4fccdd38b8b9ed  1_synth.v
   e6bf5033cc645a797b9c5498d8add816  2_2_pdn.odb
   576269ed0397fe0a485685e1fa37c2b8  3_4_placed.odb
   759eabd9eebffc89c46f0e3ccafe5b9e  4_1_cts.odb
   1c986b2306c0e168492c8468550835c0  5_1_global_route.odb
   a725bf1b2daac2d0a4423d2911eb496c  5_2_route.odb
   e067c3efc4f8b900b9e3c9632a5f4607  5_2_route.spef
   40ae2a589b4d8e098c01574e38a0a1e9  6_final.odb
   2b03e225a061803198a4ac19a0a301d3  6_final.def
   d3c9867c4439245315c3215552fe1b74  6_final.gds
   d3c9867c4439245315c3215552fe1b74  views/renfrew_eq.gds
   13d5a9ed5f4fefdfe905381d573f059e  views/renfrew_eq.lef
   1c03c591d40e6e216964f4849445d4f3  views/renfrew_eq_pins.csv
   19d2390cc528d8c353caac5d1c241d8a  views/renfrew_eq.v
   5a4b764c8e2b1d74035652a42df05029  views/renfrew_eq.spef
   3c821a6224e9e3197f56cbb98bb2259c  views/renfrew_eq_SS.lib
   f7fadc1106c0e5b5a3eb8c9eaeee577f  views/renfrew_eq_TT.lib
   b4d54c426522a9d5b8caac4137234932  views/renfrew_eq_FF.lib
   885596667efcd2e97ad08bdb3fdb013c  views/renfrew_eq_SS_early.lib
   17fd47e9c2b38bec37fb7721ec29d5cd  views/renfrew_eq_TT_early.lib
   782c053317f6b8a81e476e8332663d07  views/renfrew_eq_FF_early.lib
   ea24456ca584b2575f52024de3faeb9a  views/renfrew_eq_func.sdc
   2c406b5dba0193db3aa38a11791614fb  views/renfrew_eq_shift.sdc
