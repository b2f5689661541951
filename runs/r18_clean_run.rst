Run 18: a clean make signoff on the frozen outline
==================================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` at commit 7d4a63b, with the
flow pinned at 8 threads. It carries every change since run 17 that touches the design or the flow:

- the frozen outline of the specification (241.002 x 160.650 um, notch 84.348 x 72.360 um), which the
  floorplan now takes as it stands instead of deriving it from each netlist's area
- ``lane_align``'s read-pointer assertion qualified by the first reset of the read side (review F1)
- eight copies of ``align_start``, one for each converter of the interpolator and one for each other
  unit that reads it (review F2)
- the shift-hold stage on sign-off's basis (the clock gates' library view without the arc condition
  that stops the clock with ``scan_en`` high, clock wires at M7's resistance and capacitance) and its
  margins derived in the specification, 35 ps at the reset synchronizers and 75 ps at the scan inputs'
  first flops
- the global-route stage's port budgets read again once the global route has estimated the wires

The flow took 115 minutes to the GDS. Detailed routing took 57 minutes (3,405 s, peak 29.4 GB) and
ended with no violation. The ECO stage found nothing to repair on the extracted parasitics, so its
database is the detailed route's.

Stages
------

.. code-block:: text

   synthesized area 16291.5 um2, die 241.002 x 160.650 um, notch 84.348 x 72.360 um
   starting utilization over the L 52.73% against 53%
   port budgets against u_lane_align.write_enable_q[4]$_DFF_P_/CLK, mean arrival 156.3 ps
   port paths: 48 reset synchronizer pins, 16 scan-in endpoints
   eco: 0 cells added, 0 resized or removed, 0 nets to route

.. list-table:: Worst setup slack in ``func`` at SS, run 16 against run 18 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - run 16
     - run 18
     - cells, run 18
   * - placement (taps aside)
     - -6.6 (TNS -79.2)
     - -7.5 (TNS -65.4)
     - 82,043
   * - clock trees
     - -16.4 (TNS -28.5)
     - -22.3 (TNS -198.2)
     - 85,871
   * - global route, before repair
     - -40.8 (TNS -6,929.6)
     - -51.5 (TNS -5,541.8)
     -
   * - global route, repaired
     - -1.1 (TNS -1.7)
     - -22.4 (TNS -272.6)
     - 87,425
   * - detailed route, extracted
     - +13.1
     - +8.3
     - 87,425

Cells are counted without the 4,592 taps. The global route used 18.5% of its resources with no
overflow (M2 45.7%, M3 34.6%). Its repair ended at -22.4 ps where run 16's ended at -1.1 ps, on
``timing_loop``'s step (``u_timing_loop.symbol_step_q[19]``), and the global-route estimate read the
worst setup 30.7 ps short of the extracted route (14.1 ps on run 16). The launch
registers of the worst path after the tree are clocked 59 ps after the capture register
(``u_detector_hist.error_value`` behind the histogram's evaluation gate at 342.0 ps, against 283.0 ps
at ``u_timing_loop.symbol_step_q``).

The shift-hold stage read -2.44 ps of hold in ``shift`` before its repair and +10.01 ps after it, with
13 delay cells on the port paths (3 on reset synchronizer inputs, 10 on scan inputs). With the
clock gates' view, the stage times the registers behind the clock gates in ``shift``, which it left
untimed in run 16 (2,433 registers).

Global route against extraction
-------------------------------

On run 18 the global route read the worst setup at SS as -22.4 ps and the extracted route +8.3 ps, and
the worst hold at FF as +14.8 ps against +7.4 ps at sign-off. The comparison below was made on run 16's
databases when the stage was changed, timing run 16's global-route database as the changed stage
times it.

The global-route stage read the ``func`` constraints in ``load_routed_stage``, right after the
database and before any wire was estimated, so ``at_mean_arrival`` chose each clock's reference
register on a tree without wires. The stage now estimates parasitics from the global route and reads
the constraints again before its repair, and once more after the incremental route, before the
database is written. On run 16's ``5_1_global_route.odb`` this moved the reference registers of every
clock (``clk_core`` from ``u_detector_hist.window_count[10]`` to ``u_butterfly.products[136]``), and
left the worst figures as they were, since no port path is the worst at either corner. The changed
stage, run on run 16's shift-hold database on four cores, repeated run 16's global route exactly:
92,287 cells, 1,195 hold buffers, -40.8 ps before repair and -1.1 ps (TNS -1.7 ps) after, in 2,196 s.

Run 16's global-route database was timed as the changed stage times it, with both corners loaded and
the global-route estimate, once with each mode's constraints. Sign-off timed the final database of
the same netlist (detailed route and fill only) with extracted parasitics, one corner a session.

.. list-table:: Worst slack at global route and at sign-off, run 16 (ps)
   :header-rows: 1
   :widths: 10 14 12 12 14 38

   * - mode
     - check
     - global route
     - sign-off
     - difference
     - endpoints
   * - ``func``
     - setup, SS
     - -1.08
     - 13.05
     - -14.1
     - ``u_butterfly.products[58]`` D at global route, ``u_timing_loop.energy_rows_q[10]`` D at sign-off
   * - ``func``
     - hold, FF
     - 12.73
     - 7.84
     - 4.9
     - ``u_elastic_ram2`` ``wdata_in[10]``, ``u_detector_hist.u_hist_ram0`` ``ren_in``
   * - ``shift``
     - setup, SS
     - 4,727.3
     - 4,770.8
     - -43.5
     - ``hreadyout`` at both
   * - ``shift``
     - hold, FF
     - 9.64
     - 1.77
     - 7.9
     - removal at ``u_reset_sync_bufrd3.stage2_q`` at both

The worst endpoints differ between the two, so each was also read in the other timing.

.. list-table:: One endpoint in both timings, run 16 (ps)
   :header-rows: 1
   :widths: 48 12 14 12 14

   * - endpoint
     - check
     - global route
     - sign-off
     - difference
   * - ``u_butterfly.products[58]`` D
     - setup, SS
     - -1.08
     - 26.69
     - -27.8
   * - ``u_timing_loop.energy_rows_q[10]`` D
     - setup, SS
     - 2.64
     - 13.05
     - -10.4
   * - ``u_elastic_ram2`` ``wdata_in[10]``
     - hold, FF
     - 12.73
     - 13.59
     - -0.9
   * - ``u_detector_hist.u_hist_ram0`` ``ren_in``
     - hold, FF
     - 16.67
     - 7.84
     - 8.8
   * - ``u_ahb_regs.u_core_status_link.data_q[93]`` SI, from ``scan_in[15]``
     - hold, FF
     - 35.17
     - 9.41
     - 25.8

Global route therefore reads setup 10 to 28 ps short of the extracted route, and hold between 1 ps
short and 9 ps long on register paths, which the stage's hold margin of 15 ps covers. The port path
from ``scan_in[15]`` in ``func`` reads 25.8 ps long, more than that margin, for the same reason as in
the shift-hold stage: the estimate puts more capacitance on the long port nets than extraction finds.
In ``shift`` the reset synchronizers read 7.9 ps long. This stage times ``func`` only. The scan
inputs' first flops and the reset synchronizers get their delay cells in the shift-hold stage, whose
margins are derived from the same kind of comparison in the specification.

Both corners in one session
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``read_corner_libraries`` gives each corner its own Liberty files. Two things still differ from
sign-off, which loads one corner a session:

- ``at_mean_arrival`` picks one register for both corners, the one whose larger offset from the two
  corners' means is least. In ``func`` the references lie within 1.6 ps of each corner's mean. In
  ``shift`` the reference lies 8.0 ps after the slow mean, as in a slow session alone, and 1.3 ps
  before the fast mean, where a fast session alone finds one at the mean. Hold at FF in ``shift`` was
  9.64 ps with both corners and 10.85 ps with the fast corner alone.
- The kit's fast ``SIMPLE_RVT`` file of 211120 is a link to the 250407 release. Its ``XOR2``,
  ``XNOR2`` (``x1``, ``x2``, ``xp5``) and ``HAxp5`` carry an unconditional arc beside the two
  conditional ones, which the slow release lacks, and with both corners loaded OpenSTA drops it from
  the fast corner (28 lines of STA-1111). Run 16 has 9,170 ``XNOR2x2`` and 3,587 ``XOR2x2`` cells. The
  dropped arc is up to 4.4 ps faster at FF on one ``XNOR2x2`` (``A`` rising to ``Y`` falling, 28.5
  against 32.9 ps), but on this database the worst hold at FF was the same (12.73 ps) and the 8,555
  hold endpoints under 30 ps had the same mean slack with either session. Setup at FF moved from
  334.3 to 329.5 ps.

The clock gates' library condition, which left the gated registers untimed in ``shift``, does not
touch this stage, whose constraints are ``func``'s, in which ``scan_en`` is low.

Sign-off
--------

The whole ``signoff`` run of ``make signoff`` (1,476 s at ``-j 8``) passed 27 checks and failed DRC on
one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1326 s
           fail rule/M8.L.1: 4 of 'Minimum feature length of M8 : 40nm' at (182.74, 52.51) in renfrew_eq,
           (182.55, 52.51) in renfrew_eq, (180.55, 52.51) in renfrew_eq and 1 more; stock blocks have none
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   SIGNOFF FAIL renfrew_eq (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The markers lie on the snapshot RAM's macro grid, where pdngen lands the M7-to-M9 stacks on the
edges of the core grid's M8 straps. The fill that it puts around each stack stands 37 nm above a
strap's top edge (y = 52.495 um) or 35 nm below a bottom edge (y = 72.495 um), under the deck's 40 nm,
and where it cuts a VSS strap around the VDD stacks it leaves a 12 nm column the height of the strap
beside the cut pieces. The layer's edges were then listed over the whole GDS with KLayout, outside the
deck: 68 edges under 40 nm, 32 of 37 nm, 32 of 35 nm and 4 of 12 nm, every one over the two snapshot
RAMs, and the same 68 in run 16's GDS. Run 14's sign-off had met two of them, and runs 15 to 17 passed
because the deck's sample of windows missed them.

The finish stage now patches the routed database before fill (``flow/grid_patch.tcl``, commit
73867bd). Each such fill is extended to stand 42 nm beyond its strap, and each column is trimmed to
the pieces on either side of it:

.. code-block:: text

   grid patch: VSS column at x 192.948 trimmed from 83.295-84.895 to 83.295-84.698
   grid patch: VSS column at x 192.948 trimmed from 61.695-63.295 to 61.798-63.194
   grid patch: VSS column at x 192.948 trimmed from 40.095-41.695 to 40.294-41.695
   grid patch: 32 M8 fills extended, 3 narrow M8 columns trimmed

The same listing over the patched GDS finds no M8 edge under 40 nm, and the deck's M8 rules, run on
the M8 layer of the whole GDS outside sign-off, gave no marker in a rule that the patch added (M8.W.1
12 to 8, M8.S.7 327 to 323, M8.W.2 25,620 to 25,612, the others unchanged; all of them rules that stock
blocks also break). That reading of M8.W.1 was wrong: the deck judges it, and the 8 edges left
were real markers, which record 22 found with another draw of windows and removed. With the patch, ``make gds views`` at commit 73867bd redid the ECO stage (its
script had changed; it again found nothing), finish, the GDS and the views, and every earlier stage
was kept. The release run ``signoff run signoff/renfrew_eq.toml --release -j 8`` on that build then
passed (1,759 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1426 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run, the timing, IR drop and power included, and the record
check held them to the ``signoff.csv`` that the first run wrote.

.. list-table:: Worst slack per mode and corner, run 18, extracted (ps)
   :header-rows: 1
   :widths: 12 10 14 64

   * - mode
     - corner
     - slack
     - check and path
   * - ``func``
     - SS
     - +8.3
     - setup, ``u_butterfly.y_valid`` to ``u_butterfly.operand_inverted[261]``
   * - ``func``
     - SS
     - +16.5
     - hold, ``scan_in[15]`` to ``u_ahb_regs.u_core_status_link.data_q[65]`` SI
   * - ``func``
     - TT
     - +191.8
     - setup, the same path as at SS
   * - ``func``
     - TT
     - +12.7
     - hold, the same path as at SS
   * - ``func``
     - FF
     - +284.9
     - setup, the same path as at SS
   * - ``func``
     - FF
     - +7.4
     - hold, ``u_tap_update.ring[668]`` to ``u_ahb_regs.u_core_cfg_link.data_q[73]`` SI
   * - ``shift``
     - SS
     - +4,755.6
     - setup
   * - ``shift``
     - SS
     - +21.8
     - hold (removal +78.3 at ``u_reset_sync_core_link_c``)
   * - ``shift``
     - TT
     - +5,031.2
     - setup
   * - ``shift``
     - TT
     - +15.2
     - hold (removal +46.8 at ``u_reset_sync_bufrd0``)
   * - ``shift``
     - FF
     - +5,185.2
     - setup
   * - ``shift``
     - FF
     - +7.4
     - hold, the same path as in ``func``; removal +24.8 at ``u_reset_sync_bufrd0.stage1_q`` from
       ``rx_rst_n0``

.. list-table:: Sign-off and own checks, run 16 against run 18
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 16
     - run 18
   * - worst removal in ``shift``, FF
     - +1.8 ps
     - +24.8 ps
   * - ``clk_core`` insertion and skew, SS
     - 292.9 ps, 42.6 ps
     - 292.0 ps, 51.0 ps
   * - lane trees, ``hclk`` tree, SS
     - 126.1 to 148.2 ps, 161.9 ps
     - 119.7 to 150.2 ps, 170.3 ps
   * - Gray buses, longest bit and widest spread
     - 128.5 ps, 47.5 ps
     - 121.2 ps, 36.6 ps
   * - static IR drop at SS, VDD and VSS
     - 1.92%, 2.16%
     - 2.31% (14.5 mV), 2.08% (13.1 mV)
   * - power with the workload
     - 131.1 mW
     - 131.1 mW
   * - utilization over the L, routed
     - 58.29%
     - 58.18%
   * - SLVT share of cells
     - 14.33%
     - 15.27%
   * - die
     - 241.002 x 160.650 um
     - 241.002 x 160.650 um (38,717.0 um2)

The removal margin at the reset synchronizers in ``shift`` rose from +1.8 to +24.8 ps at FF with the
derived 35 ps margin of the shift-hold stage, against 25 ps before. The scan inputs' first flops
ended at +16.5 ps of hold at SS in ``func`` (``scan_in[15]``), with the 75 ps margin in ``shift``. The
own checks of ``make signoff`` (scan shift, reset outputs, Gray buses, clock trees, utilization, SLVT
share, deskew, the shift exception) passed on the first final database, whose signal wiring the
patch does not touch. On the patched database, ``make own-checks views-checks`` passed every check (15
passes, no failure), and the Gray-bus and clock-tree checks, run again with the release run's SS
parasitics, gave the figures above. Without a sign-off SPEF as new as the database, those two checks
extract the wires themselves without via resistance, and read 105.8 ps of Gray-bus delay and 195.3
ps of ``clk_core`` insertion, so only the figures on sign-off's parasitics are quoted.

What was not checked: the deck's other 340 windows, and any ECO round with changes (record 19).
