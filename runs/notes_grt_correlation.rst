Global route against extraction
-------------------------------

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
