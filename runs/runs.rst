Runs
====

Each row is a run that decided something. Timing is at SS in ``func`` with scan flops, clock gates,
5% derates (10% on the macros) and the specification's uncertainty, with ideal clocks before the tree.

====  =======  ==========  ===============  ========  ===========  ==========  ========  =====  =========  ==========================
run   commit   stage       cells placed     WNS (ps)  TNS (ns)     hold (ps)   overflow  DRC    area um2   record
====  =======  ==========  ===============  ========  ===========  ==========  ========  =====  =========  ==========================
01    0111ffc  synthesis   137,329 synth    \-        \-           \-          \-        \-     21,701     r01_first_synthesis.rst
02    0111ffc  placement   135,344          -970.1    -1,174.2     not run     not run   no     41,262     r02_first_placement.rst
03    ebd795f  placement   87,999           -162.5    -53.7        not run     not run   no     30,897     r03_serialized_engine_placement.rst
04    ebd795f  placement   88,187           -151.7    -39.1        not run     not run   no     30,897     r04_repair_passes.rst
05    6bd55b4  placement   86,669           -191.7    -33.0        not run     not run   no     30,685     r05_loop_and_bus_fixes.rst
06    1440362  placement   86,687           -206.6    -99.0        not run     not run   no     30,474     r06_loop_rework_placement.rst
07    1440362  global rt   91,400           -193.4    -64.1        met         0         \-     30,474     r07_first_tree_and_route.rst
08    5272085  placement   87,176           -79.2     -0.74        not run     not run   no     31,012     r08_first_full_pass.rst
08    5272085  clock tree  91,025           -17.6     -0.06        met         not run   no     31,012     r08_first_full_pass.rst
08    5272085  global rt   91,258           -30.4     -0.33        met         0         no     31,012     r08_first_full_pass.rst
08    77309fb  detail rt   91,258           \-        \-           \-          0         16962  31,012     r08_first_full_pass.rst
09    5272085  placement   86,239           -112.3    -1.49        not run     not run   no     30,800     r09_step_path_trial.rst
10    c5635da  placement   86,910           -112.5    -1.88        not run     not run   no     30,897     r10_tap_update_fix_placement.rst
11    12dcc65  clock tree  90,758           -16.8     -0.03        met         not run   no     30,897     r11_first_route.rst
11    12dcc65  global rt   91,021           -25.1     -0.17        met         0         no     30,897     r11_first_route.rst
11    12dcc65  detail rt   91,021           +1.8      0            -2.6        0         0      30,897     r11_first_route.rst
11    67de2ae  sign-off    91,021           +1.9      0            -133.4      0         165    30,897     r11_first_route.rst
12    c5611ac  placement   86,932           -6.6      -0.08        not run     not run   no     30,897     r12_repair_all_endpoints.rst
12    c5611ac  global rt   91,091           -25.4     -0.17        met         0         no     30,897     r12_repair_all_endpoints.rst
13    a2783da  placement   86,932           -6.6      -0.08        not run     not run   no     30,897     r13_shift_hold_and_macro_grid.rst
13    a2783da  clock tree  90,807           -16.4     -0.03        met         not run   no     30,897     r13_shift_hold_and_macro_grid.rst
13    a2783da  global rt   92,281           -22.0     -0.14        met         0         no     30,897     r13_shift_hold_and_macro_grid.rst
13    a2783da  detail rt   92,281           +2.6      0            +3.5        0         0      30,897     r13_shift_hold_and_macro_grid.rst
13    a2783da  sign-off    92,281           cut off   \-           -1.4        0         \-     30,897     r13_shift_hold_and_macro_grid.rst
14    d133d45  placement   86,932           -6.6      -0.08        not run     not run   no     30,897     r14_scan_input_margin_second_route_repair.rst
14    d133d45  clock tree  90,807           -16.4     -0.03        met         not run   no     30,897     r14_scan_input_margin_second_route_repair.rst
14    d133d45  global rt   92,308           -6.7      -0.01        met         0         no     30,897     r14_scan_input_margin_second_route_repair.rst
14    d133d45  detail rt   92,308           +3.4      0            +3.1        0         0      30,897     r14_scan_input_margin_second_route_repair.rst
14    d133d45  sign-off    92,308           +3.4      0            +3.1        0         2      30,897     r14_scan_input_margin_second_route_repair.rst
15    2a26f4f  placement   86,932           -6.6      -0.08        not run     not run   no     30,897     r15_grid_pitch.rst
15    2a26f4f  global rt   92,310           -0.5      -0.001       met         0         no     30,897     r15_grid_pitch.rst
15    2a26f4f  detail rt   92,310           +11.8     0            +4.0        0         0      30,897     r15_grid_pitch.rst
15    2a26f4f  sign-off    92,310           +11.8     0            +1.7        0         0      30,897     r15_grid_pitch.rst
16    b338003  placement   86,932           -6.6      -0.08        not run     not run   no     30,897     r16_macro_grid_stacks.rst
16    b338003  clock tree  90,807           -16.4     -0.03        met         not run   no     30,897     r16_macro_grid_stacks.rst
16    b338003  global rt   92,287           -1.1      -0.002       met         0         no     30,897     r16_macro_grid_stacks.rst
16    b338003  detail rt   92,287           +13.1     0            +7.8        0         0      30,897     r16_macro_grid_stacks.rst
16    b338003  sign-off    92,287           +13.1     0            +1.8        0         0      30,897     r16_macro_grid_stacks.rst
17    58338bc  sign-off    92,287           +13.1     0            +1.8        0         0      30,897     r17_eco_stage.rst
18    7d4a63b  placement   86,635           -7.5      -0.07        not run     not run   no     30,897     r18_clean_run.rst
18    7d4a63b  clock tree  90,463           -22.3     -0.20        met         not run   no     30,897     r18_clean_run.rst
18    7d4a63b  global rt   92,017           -22.4     -0.27        met         0         no     30,897     r18_clean_run.rst
18    7d4a63b  detail rt   92,017           +8.3      0            +7.4        0         0      30,897     r18_clean_run.rst
18    7d4a63b  sign-off    92,017           +8.3      0            +7.4        0         4      30,897     r18_clean_run.rst
18    73867bd  sign-off    92,017           +8.3      0            +7.4        0         0      30,897     r18_clean_run.rst
19    5e91ff3  ECO trial   92,305           \-        \-           \-          \-        \-     30,897     r19_eco_trial.rst
20    1ea858f  placement   86,635           -7.5      -0.07        not run     not run   no     30,897     r20_clean_signoff.rst
20    1ea858f  clock tree  90,463           -22.3     -0.20        met         not run   no     30,897     r20_clean_signoff.rst
20    1ea858f  global rt   92,017           -22.4     -0.27        met         0         no     30,897     r20_clean_signoff.rst
20    1ea858f  detail rt   92,017           +8.3      0            +7.4        0         0      30,897     r20_clean_signoff.rst
20    1ea858f  sign-off    92,017           +8.3      0            +7.4        0         0      30,897     r20_clean_signoff.rst
24    e1404ae  placement   86,887           -7.6      -0.11        not run     not run   no     30,897     r24_release_1_0_1.rst
24    e1404ae  clock tree  90,772           -16.8     -0.10        met         not run   no     30,897     r24_release_1_0_1.rst
24    e1404ae  global rt   92,303           -119.0    -1.08        met         0         no     30,897     r24_release_1_0_1.rst
24    0895cf5  global rt   92,302           -15.2     -0.03        met         0         no     30,897     r24_release_1_0_1.rst
24    0895cf5  detail rt   92,302           +12.8     0            +4.2        0         0      30,897     r24_release_1_0_1.rst
24    0895cf5  sign-off    92,303           +12.8     0            +7.3        0         0      30,897     r24_release_1_0_1.rst
25    af84979  sign-off    92,303           +12.8     0            +7.3        0         0      30,897     r25_release_1_0_1_from_empty.rst
26    84dc7f9  synthesis   85,462 synth     \-        \-           \-          \-        \-     15,744     r26_engine_trials.rst
26    84dc7f9  synthesis   88,689 synth     \-        \-           \-          \-        \-     16,158     r26_engine_trials.rst
26    84dc7f9  placement   81,395           -8.8      -0.10        not run     not run   no     30,897     r26_engine_trials.rst
26    84dc7f9  sign-off    90,640           +7.6      0            +9.4        0         0      30,897     r26_engine_trials.rst
27    034fbf2  sign-off    92,303           +12.8     0            +7.3        0         0      30,897     r27_cma_change.rst
28    e7aef95  placement   86,012           -11.2     -0.06        not run     not run   no     30,589     r28_release_1_1_rehearsal.rst
28    e7aef95  clock tree  89,453           -20.4     -0.04        met         not run   no     30,589     r28_release_1_1_rehearsal.rst
28    e7aef95  global rt   90,737           -18.2     -0.17        met         0         no     30,589     r28_release_1_1_rehearsal.rst
28    e7aef95  detail rt   90,737           +9.7      0            +10.5       0         0      30,589     r28_release_1_1_rehearsal.rst
28    e7aef95  sign-off    90,737           +9.1      0            +5.8        0         0      30,589     r28_release_1_1_rehearsal.rst
29    a2c091f  placement   86,737           -5.1      -0.04        not run     not run   no     30,685     r29_release_1_1.rst
29    a2c091f  clock tree  90,126           -1.8      -0.002       met         not run   no     30,685     r29_release_1_1.rst
29    a2c091f  global rt   91,231           -6.9      -0.008       met         0         no     30,685     r29_release_1_1.rst
29    a2c091f  detail rt   91,231           +12.4     0            +10.4       0         0      30,685     r29_release_1_1.rst
29    a2c091f  sign-off    91,233           +11.9     0            +10.4       0         0      30,685     r29_release_1_1.rst
30    fdfa44a  placement   \-               -51.8     -0.24        not run     not run   no     30,685     r30_fault_fixes_first_route.rst
30    fdfa44a  clock tree  89,489           -72.6     -0.26        met         not run   no     30,685     r30_fault_fixes_first_route.rst
30    fdfa44a  global rt   \-               -73.7     -0.26        met         0         no     30,685     r30_fault_fixes_first_route.rst
31    5f1d12e  placement   86,062           -7.2      -0.07        not run     not run   no     30,685     r31_release_1_1_1.rst
31    5f1d12e  clock tree  89,497           -6.4      -0.01        met         not run   no     30,685     r31_release_1_1_1.rst
31    5f1d12e  global rt   90,821           -10.0     -0.03        met         0         no     30,685     r31_release_1_1_1.rst
31    5f1d12e  detail rt   90,821           +9.4      0            +4.9        0         0      30,685     r31_release_1_1_1.rst
31    5f1d12e  sign-off    90,824           +9.4      0            +5.0        0         0      30,685     r31_release_1_1_1.rst
32    73aa6e9  placement   86,174           -4.3      -0.03        not run     not run   no     30,685     r32_release_1_1_2.rst
32    73aa6e9  clock tree  89,553           -19.4     -0.03        met         not run   no     30,685     r32_release_1_1_2.rst
32    73aa6e9  global rt   90,712           -5.0      -0.01        met         0         no     30,685     r32_release_1_1_2.rst
32    73aa6e9  detail rt   90,712           +13.6     0            +4.7        0         0      30,685     r32_release_1_1_2.rst
32    73aa6e9  sign-off    90,718           +13.7     0            +6.2        0         0      30,685     r32_release_1_1_2.rst
33    79ce626  placement   85,964           -3.9      -0.03        not run     not run   no     30,685     r33_release_1_1_3.rst
33    79ce626  clock tree  89,344           -12.1     -0.02        met         not run   no     30,685     r33_release_1_1_3.rst
33    79ce626  global rt   90,564           -5.7      -0.01        met         0         no     30,685     r33_release_1_1_3.rst
33    79ce626  detail rt   90,564           +11.7     0            +6.6        0         0      30,685     r33_release_1_1_3.rst
33    79ce626  sign-off    90,567           +11.4     0            +6.6        0         0      30,685     r33_release_1_1_3.rst
20    cc92d9a  DRC seed 2  92,017           \-        \-           \-          \-        2      30,897     r22_m8_width_patch.rst
21    977ce5f  ECO trial   92,024           +8.3      0            +8.0        \-        0      30,897     r21_eco_trial_route.rst
22    c0320a2  sign-off    92,017           +8.3      0            +7.4        0         0      30,897     r22_m8_width_patch.rst
23    cd1a649  placement   86,635           -7.5      -0.07        not run     not run   no     30,897     r23_clean_signoff.rst
23    cd1a649  clock tree  90,463           -22.3     -0.20        met         not run   no     30,897     r23_clean_signoff.rst
23    cd1a649  global rt   92,017           -22.4     -0.27        met         0         no     30,897     r23_clean_signoff.rst
23    cd1a649  detail rt   92,017           +8.3      0            +7.4        0         0      30,897     r23_clean_signoff.rst
23    cd1a649  sign-off    92,017           +8.3      0            +7.4        0         0      30,897     r23_clean_signoff.rst
====  =======  ==========  ===============  ========  ===========  ==========  ========  =====  =========  ==========================

Cells placed include the tap cells and leave out fill. Area is the L-shaped core area; synthesis rows give the cell and
macro area. Hold is the worst of the slow and fast corners once the trees are built. DRC on run
08's detailed-route row is the router's count of violations when that route was stopped, in its second
iteration.

Run 11's placement is run 10's database, and its detailed-route row has extracted parasitics (SS setup,
FF hold). Its sign-off row gives the worst of every mode and corner: setup in ``func`` at SS, hold in
``shift`` at SS, and the deck's DRC markers (the router's own count was 0). ``signoff.csv`` holds the
figures of the last whole sign-off run (now run 20's, which equal run 18's), written by ``signoff run --record``.

Run 13's sign-off was cut off by a machine stop before its verdict; its row gives the hold miss in
``shift`` at TT (-1.37 ps; -1.26 at SS) that the slack check had reported, at a scan input's first flop.

Run 14's sign-off row gives the worst of every mode and corner (setup in ``func`` at SS, hold at FF
in both modes) and the deck's two M8.L.1 markers; its global-route row is the route after the second
setup repair, the first one (-30.0 ps) having been stopped.

Run 15's sign-off row gives hold as the worst of every mode and corner, which is the removal check of
a reset synchronizer in ``shift`` at FF; its trees repeat run 14's.

Run 16's sign-off row is the first SIGNOFF PASS; as in run 15, its hold figure is the removal check of
lane 3's read-side reset synchronizer in ``shift`` at FF. Run 17 adds the ECO stage, which changed
nothing, so its sign-off row repeats run 16's; ``signoff.csv`` holds run 17's figures, which equal run
16's.

Run 18 is ``make signoff`` from an empty build folder. Its first sign-off row (commit 7d4a63b) failed
DRC on 4 M8.L.1 markers at the snapshot RAM's grid, the rule of run 14's markers, which runs 15 to 17
had not met because the deck runs on a sample of the die's windows. A scan of the whole GDS found 68
such edges in run 16's GDS and in run 18's. Its second row is the same database with the finish
stage's M8 patch (commit 73867bd): finish, GDS, views and a whole sign-off run again, every earlier
stage unchanged. Run 19 is the ECO stage's changed-nets route on a copy of run 17's database, stopped
in its second pass; its cell count includes the 18 cells that the ECO added.

Run 20 is ``make signoff`` from an empty build folder at commit 1ea858f, which carries the M8 patch.
Every stage repeated run 18's result byte for byte (netlist, routed database, final DEF), and the
whole sign-off run passed, as did a release run on its build. Its row ``DRC seed 2`` is the DRC check
alone on its GDS with another draw of windows, which found two M8.W.1 markers of the macro grids' narrow
columns. Run 21 is an ECO round with three hold buffers on a copy of run 20's database, routed with
the changed nets only, through fill and a sign-off run of its own; its row gives that run's figures.
Run 22 is run 20's build with the finish stage's patch of those columns (commit c0320a2) and is the
build of release 1.0; its sign-off row is the release run, and the DRC draws of seeds 1 to 5 on it
passed.

Run 23 is ``make signoff`` from an empty build folder at commit cd1a649, on a machine set up anew,
and is the build of release 1.0. Every stage reported run 20's figures, the whole sign-off run passed
and recorded run 20's figures, and the release run on its build passed (record 23).

Run 24 is ``make signoff`` from an empty build folder for release 1.0.1 (record 24): synthesis that
names no path and a grid stage that draws the M8 straps clear of the macro stacks, so every stage was
built again. Its first global route (commit e1404ae) ended at -119.0 ps, a hold buffer on the worst
setup path, and was stopped; the second, with the hold repair keeping setup (commit 0895cf5), ended at
-15.2 ps, and the run went on from there. Its sign-off row is the whole sign-off run; the release
commit is 2b98c5d, at which every stage of the build is up to date.

Run 25 is ``make signoff`` from an empty build folder at commit af84979, which keeps 2b98c5d's RTL,
constraints, flow and sign-off configuration (record 25). It gave run 24's databases, DEF and views
byte for byte, but the global-route database (one internal list one entry shorter, the detailed
route after it equal) and the write dates in the SPEF and GDS files; its sign-off row is the whole
sign-off run, and the release run on its build passed. af84979 is release 1.0.1. The DRC draws of
records 24 and 25 ran on run 24's GDS, whose layout equals run 25's.

Run 26 is the engine trials of release 1.1 at commit 84dc7f9 (record 26), each a patch on the sources.
Its first row is the sign-of-the-sample engine at twice the rate (50.96% starting utilization) and its
second the one at four times the rate (52.30%), both below the band of 53 +- 0.5%, with the
synthesized cells and macros in the area column. Its third row is the four-filter trial's placement,
whose worst path is in ``tap_update``, and its fourth that trial's own sign-off run, which met timing
and failed the IR drop on both rails.

Run 27 is ``make signoff`` at commit 034fbf2 on a copy of run 25's build folder (record 27). The
bench's ``modes`` run now changes ``CMA`` in tracking in the order that the interface gives, against
the model, and the RTL, constraints and flow are release 1.0.1's, so every flow stage was up to date.
The whole sign-off run passed with every recorded figure equal to run 25's.

Run 28 took release 1.1's engine as first promoted (commit e7aef95) through the whole flow on an
outline derived from its netlist, with no placement region and the M9 pitch of 7.2 um chosen from
grid trials on run 25's routed database (record 28). Its sign-off run failed only in the checks that
read its outdated ``modes`` run and in the record check.

Run 29 is ``make signoff`` from an empty build folder in a clean clone for release 1.1 (record 29).
The flow stages ran from commit 145ed17 and the sign-off from a2c091f, which changes no input of a
flow stage. Its sign-off row is the whole sign-off run, which passed and recorded its figures again.

Run 30 took the mended RTL of release 1.1's faults through the flow and was stopped in detailed
routing at -73.7 ps (record 30); its placed and routed cell counts were not kept. Run 31 is run 30's
build from the repair stage on, with the whole-sample index registers placed on their drivers, and
``make signoff`` at 5f1d12e (record 31). Its sign-off row is the whole sign-off run, which passed and
recorded its figures again.

Run 32 is ``make signoff`` from an empty build folder at commit 73aa6e9, which mends the deskew
search's hold-limit discard (record 32). Its sign-off row is the whole sign-off run, which passed and
recorded its figures again.

Run 33 is ``make signoff`` from an empty build folder at commit 79ce626, which mends the re-centre at
lock (record 33). Its sign-off row is the whole sign-off run, which passed and recorded its figures
again.
