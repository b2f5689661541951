Run 25: release 1.0.1 built again from an empty build folder
=============================================================

Run 25 is ``make signoff`` from an empty ``build/`` at commit af84979, with the flow pinned at 8
threads, on run 24's machine (OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d). Between commit 2b98c5d,
which run 24 built, and af84979 only documents, run records, the trial's rows of
``runs/signoff.csv``, a comment in the ECO trial's configuration and ``scripts/stage_timing.tcl`` (a
report script that no target runs) changed: the RTL, constraints, flow and sign-off configuration are
the same. Release 1.0.1 is therefore named by commit af84979, the commit that this run built from
empty and that the release run below judged.

``make signoff`` ran from 22:23 to 01:00 UTC (2 h 37 min) and exited 0. The flow's stages took 5,902
s (98 minutes: synthesis 208 s, floorplan to repair 247 s, clock trees and shift hold 337 s, global
route 980 s, detailed route 2,185 s at a peak of 29.1 GB, extraction 144 s, ECO 1,654 s at 31.3 GB,
finish and GDS 147 s). Window previews and DRC draws on run 24's GDS ran beside it (below), two to
four cores' worth, paused during the routes.

Against run 24
--------------

``make sums`` on run 25's build against run 24's sums (record 24):

- Equal byte for byte: the synthesized netlist, the grid, placed, clock-tree and detailed-route
  databases, the final database and DEF, and the views' LEF, pin table, netlist, the six Liberty
  models and both SDC files.
- ``5_1_global_route.odb`` differs: one list inside the database holds 2,747 entries against 2,748
  (20 bytes of 94.8 MB). The stage's log is the same line for line (times and memory aside), and
  the detailed route that reads it gives the same database byte for byte. Which list it is was not
  traced.
- ``5_2_route.spef``, the views' SPEF, ``6_final.gds`` and the views' GDS differ in their write
  dates alone: the SPEF files are equal but for their ``*DATE`` line, and the GDS files differ only
  in the time stamps of the library and of its 227 structures (KLayout's ``LayoutDiff`` finds the
  two layouts equal).

So every stage figure and every sign-off figure of run 24 stands for run 25 (record 24 gives them:
placement -7.6 ps, global route -15.2 ps, 0 router violations, one ECO hold buffer).

.. code-block:: text

   2fe40e09f23538b2dc4fccdd38b8b9ed  1_synth.v
   e6bf5033cc645a797b9c5498d8add816  2_2_pdn.odb
   576269ed0397fe0a485685e1fa37c2b8  3_4_placed.odb
   759eabd9eebffc89c46f0e3ccafe5b9e  4_1_cts.odb
   74384ab14eaac6609e4f62d23b0bc9d0  5_1_global_route.odb
   a725bf1b2daac2d0a4423d2911eb496c  5_2_route.odb
   e5ffc344ec84a733a245196c54d67005  5_2_route.spef
   40ae2a589b4d8e098c01574e38a0a1e9  6_final.odb
   2b03e225a061803198a4ac19a0a301d3  6_final.def
   46639bf3844fb5bab83ec2d7b7f02d07  6_final.gds
   46639bf3844fb5bab83ec2d7b7f02d07  views/renfrew_eq.gds
   13d5a9ed5f4fefdfe905381d573f059e  views/renfrew_eq.lef
   1c03c591d40e6e216964f4849445d4f3  views/renfrew_eq_pins.csv
   19d2390cc528d8c353caac5d1c241d8a  views/renfrew_eq.v
   fbfa6b45cbc83ac7e1771fc175d8eb00  views/renfrew_eq.spef
   3c821a6224e9e3197f56cbb98bb2259c  views/renfrew_eq_SS.lib
   f7fadc1106c0e5b5a3eb8c9eaeee577f  views/renfrew_eq_TT.lib
   b4d54c426522a9d5b8caac4137234932  views/renfrew_eq_FF.lib
   885596667efcd2e97ad08bdb3fdb013c  views/renfrew_eq_SS_early.lib
   17fd47e9c2b38bec37fb7721ec29d5cd  views/renfrew_eq_TT_early.lib
   782c053317f6b8a81e476e8332663d07  views/renfrew_eq_FF_early.lib
   ea24456ca584b2575f52024de3faeb9a  views/renfrew_eq_func.sdc
   2c406b5dba0193db3aa38a11791614fb  views/renfrew_eq_shift.sdc

The sums of the SPEF and GDS files change with every build through their dates; a later run is held
to these by content, as here.

Sign-off, own checks and views' checks
--------------------------------------

The whole ``signoff`` run inside ``make signoff`` ended in SIGNOFF PASS: 29 passed (record 17 of 17
against ``runs/signoff.csv``); frozen, antenna, rebuilt, levels and faults not applicable. Its
figures equal run 24's: func setup +12.848 ps (SS), hold +7.335 ps (FF), power 131.25 mW, IR drop
13.2 mV (2.10%), 92,303 placed cells. ``make sweep`` passed, every own check passed, the views'
checks passed (each mode's SDC within 0.01 ps of sign-off at SS, TT and FF; 0 paths in the 13 view
files).

Release run
-----------

``signoff run signoff/renfrew_eq.toml --release -j 8 --out build/signoff/release`` on run 25's build
at commit af84979, 01:01 to 01:27 UTC beside three DRC draws:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1387 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open. ``runs/signoff.csv`` was not recorded again, since no figure moved.

DRC draws
---------

Sign-off's deck runs on a draw of 85 of the die's 425 windows. Besides run 25's two default draws
(the whole run's and the release run's, the same windows), 45 seeded draws ran, each ``signoff run
signoff/renfrew_eq.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN`` on run 24's GDS,
whose layout equals run 25's (above): record 24's ten (seeds 1 to 4, 6, 7, 15, 18, 22 and 31) and 35
more, seeds 41, 43, 46, 51, 57, 62, 77, 83, 86, 92, 96, 99, 100, 102, 103, 108, 123, 124, 146, 149,
151, 154, 156, 161, 165, 167, 170, 189, 196, 203, 218, 239, 247, 273 and 281. Every draw passed (drc 3
of 3 items); the 35 new ones took 1,257 to 1,800 s each, up to six side by side.

How the seeds were chosen. Each seed from 40 to 289 was previewed: started with ``-j 1``, stopped
once the deck had begun on its first window, when all 85 window files are cut (about 85 s), its files
placed as below by a scratch reading, and the files discarded. A preview counts for nothing here.
Seeds were then taken one at a time, each the preview that held most of the windows with drawn shapes
that no draw yet held, until no preview added one. Record 24's previews (seeds 5 to 39) were read with
the old placement, which could not place the sparse files over the macros; that is the likely reason
why they seemed never to reach those windows (they were not previewed again).

How the files are placed. ``scripts/drc_windows.py`` (commits 4c7d6bc and bc1040d) now places a
window file in the one window that each of its shapes comes within 0.61 um of, the shapes of one tap
cell aside; the largest gap between a window and a shape of its file is 0.607 um on all 47 draws. A
file that several windows fit goes by record 24's median rule, and otherwise is listed. On record
24's twelve draws, without ``--gds``, this holds 292 windows against 281 and lists no file as
ambiguous, against 18 (its four files with a tap alone are counted apart). A file
that holds a tap cell alone comes from a window with no drawn shape; given the GDS, it holds each such
window whose centre lies nearest that tap, since their files are the same, and none where a window
lies as near to two taps. The script failed as it should on a planted folder whose one file joins two
windows' files (``no window fits its 143664 shapes``, exit 1).

``scripts/drc_windows.py --jobs 12 --gds build/flow/6_final.gds --list ...`` on the 47 folders, 266 s:

.. code-block:: text

   windows of 9.640 x 9.450 um, 25 x 17 = 425
   held by at least one of 47 draws: 374 of 425
   FIGURE drc_windows_held 374
   FIGURE drc_windows_not_drawn 51
   FIGURE drc_windows_ambiguous 0
   FIGURE drc_window_files_tap_alone 9
   FIGURE drc_windows_held_by_an_equal_file 11
   FIGURE drc_window_reach_um 0.607
   PASS

Nine files hold a tap alone. Five of them hold the same eleven notch windows (columns 2 and 3, rows 1
to 6), whose files are one tap at the notch's border; the other four come from windows as near to
two taps and are counted in none.

Six windows with drawn shapes were held by no draw, and none of the 250 previews cut them (window c,r
spans (9.640 c, 9.450 r) to (9.640 (c + 1), 9.450 (r + 1)) um):

.. code-block:: text

   11,0  10,1         rows of decap and tap cells at the south edge, beside the elastic RAMs
   19,2  19,5         over the snapshot RAMs' west column: the macro grid's straps and stacks
   24,2  24,3         over the snapshot RAMs at the east edge: the same

They hold decap cells or the macro grids' M4 to M9 straps and stacks, and no logic cell; the draw
favours windows that hold more wires, and none of the 250 previews cut them. They are unchecked by
sign-off's deck.

The other 45 windows that no draw held lie in the notch and hold no drawn shape, so the file of each
would be one tap cell and nothing else. Four of the nine tap files above may come from some of them,
but each from a window as near to two taps, which the script counts for neither; no other draw was
seen to reach them:

.. code-block:: text

   0,0 1,0 2,0 3,0 4,0 5,0 6,0 7,0 0,1 1,1 3,1 4,1 5,1 6,1 7,1 0,2 1,2 4,2 5,2 6,2 7,2 0,3 1,3
   4,3 5,3 6,3 7,3 0,4 1,4 4,4 5,4 6,4 7,4 0,5 1,5 4,5 5,5 6,5 7,5 0,6 1,6 4,6 5,6 6,6 7,6

Against record 24, the held windows rose from 281 to 374 and the unchecked windows with layout fell
from 88 to 6. 'Every window drawn at least once' was not reached.
