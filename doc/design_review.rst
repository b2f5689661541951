=========================
Renfrew-EQ design review
=========================

The plan of Renfrew-EQ was reviewed before any design work, from *Renfrew-EQ block implementation
specification* and the plan alone. The review worked concrete cases through the plan, recomputed its
budgets and kept only faults that it could show with a failing case (R1 to R14). The plan was then
fixed. A second review of the same kind found five more cases that held for the plan (S1 to S5).
Every fix below is in *Renfrew-EQ specification* and *Renfrew-EQ interface*. Bench runs are named by
their ``+test`` value in the top-level testbench, and ``selftest`` names a check of the reference
model's self-test. All twelve bench runs pass at commit ebd795f. Each of them compares every valid
output word with the reference model, bit for bit and at its cycle, up to the first event that the
model does not simulate, and checks every later output against the sent symbols. A row is marked
passed when every test and run that it names has passed, and it stays open while one of them is
missing.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Deskew released the lanes as soon as their markers lined up. The marker carries no samples and
       the read side has no flow control, while the latest lane's next block is written at least one
       lane cycle later and seen 2 to 3 core cycles after that, so the reader took stale words for the
       rest of the run.
     - serious
     - Release only when every lane shows its marker and a lead of data blocks, six since S5. Every
       read checks occupancy, and an empty read drops the alignment.
     - ``deskew_ahead`` and ``deskew_behind``, with skews of (0, 1, 24, 0) and (24, 23, 0, 24)
       blocks, two idle slots after every marker and the lane clock phase chosen per run, match the
       model bit for bit. In ``deskew_ahead`` lane 1 leaves reset after its first marker, so the
       lanes release on the second. The assertion in ``lane_align`` that no word is read before its
       write pointer has been seen never fires. The testbench's probes (``renfrew_eq_tb_probes``, a
       second top level built for RTL runs only, because the sign-off bench also runs on netlists)
       check at the ports of every ``elastic_ram`` that words are written and read in order, that a
       word is read only when the synchronized write pointer covers it, and that a word is written
       only when the synchronized read pointer shows the word it replaces read. They pass in all
       twelve runs.
     - passed
   * - R2
     - A reset of one domain alone broke a buffer's pointer pair. With ``rx_rst_n2`` asserted at
       write pointer 45 and read pointer 43, the Gray bus jumped five bits at once and the read side
       then saw 85 words in a 64-word buffer. A core reset alone overflowed the writers about 76 ns
       later.
     - serious
     - Each buffer resets as a whole, through reset synchronizers on the AND of both resets, and
       both pointers stay at zero until both sides are out of reset. A lane reset, loss of lock,
       marker mismatch, overflow or empty read drops the alignment, with ``eq_valid`` low.
     - ``resets``: each reset alone (core, each lane, AHB) in mid-traffic, with a block or an access
       in the first cycle after the release, followed through realignment and lock. ``lane_errors``
       for a lost marker, a corrupted marker, a loss of lock and a marker with a wrong sequence
       number. The probes check in all twelve runs that each of the eight Gray pointer buses changes
       one bit per edge of its launching clock, always one step forward, and returns to zero only in
       a reset that also holds its receiving side.
     - passed
   * - R3
     - Updates issued in the two cycles before a histogram bank swap wrote the old bank while its
       evaluation already cleared it, so a write port had two writers and a count was lost or carried
       into the next window. After a core reset the banks held old counts.
     - serious
     - The bank select travels with each update, and evaluation starts after the last update in
       flight is written. Both banks are cleared after a core reset before the lanes are released.
       Counts saturate at 65,535.
     - ``histogram``, whose tone puts updates into one bin in consecutive cycles and across every
       swap, with 12 values of e\ :sub:`hist` equal to the model's. ``resets`` with a core reset in
       mid-window, with 311 updates in the open window. The probes check in all twelve runs, at the
       ports of the four ``hist_ram`` macros, that every update writes one 16-bit count back to the
       word it read within four cycles, that every sweep writes zeros to words 0 to 127 in
       consecutive cycles without losing its port, that every acquisition symbol at the detector
       gives exactly one update, and that all four macros are clear at every release. They also
       add up the counts that each evaluation sweep reads and expect exactly the updates written to
       that bank since its last sweep, never more than the longest window set in the run.
     - passed
   * - R4
     - Switching taps, detector and ``eq_valid`` in one cycle ignored the butterfly's pipeline. Two
       prefilter outputs were marked valid and two false gradients fed the loop, and a snapshot that
       started at the load held two outputs of the old taps.
     - serious
     - Each symbol carries its mode tag from the NCO, and taps, detector and ``eq_valid`` act on the
       tag. A snapshot starts with the first output of the newly loaded set.
     - ``modes``, with tap loads against snapshots in tracking and each mode switch in both
       directions. ``centroid`` for the load at the entry to tracking. Every run that reaches
       tracking matches the model across its tap loads, 20 in ``workload``. The probes check in all
       twelve runs every snapshot word against the output that it holds. A snapshot is a run of
       consecutive outputs of one tap set, where an output belongs to the set of the last
       ``tap_load`` at least four cycles before it, and it starts with the first output of its set
       or right after a complete snapshot of the same set. The load at a re-entry after
       ``CTRL.force_acq`` is checked against the sent symbols only, because the model loads there
       differently.
     - passed
   * - R5
     - An AHB transfer in the first cycle after ``hresetn`` rose completed with OKAY while the slave
       was still held by its reset synchronizer, so the write was lost.
     - serious
     - The slave captures the address phase from the first edge after ``hresetn`` rises and inserts
       wait states until its logic is out of reset.
     - ``resets``: a write in the first cycle after ``hresetn`` rises completes after one wait state
       and reads back, a ``TAP`` write in the first ``hclk`` cycle after the core reset completes
       and loads, and lane registers read 0 in the first cycle after each lane reset. ``registers``
       for accesses while the core and a lane are in reset.
     - passed
   * - R6
     - Lane error counters crossed to ``hclk`` bit by bit, so a read during a carry from 0x00FF to
       0x0100 could return 0x01FF.
     - minor
     - Lane status and counters cross as one held snapshot under a handshake.
     - ``lane_errors``: ``LANE_ERRORS`` read throughout 260 header errors, past the carry into bit
       8, never below an earlier read or above the errors sent, and exact at the end for all four
       lanes.
     - passed
   * - R7
     - In acquisition the butterfly added co- and cross-filter sums in one register. With taps
       (+1, -1, +1) the result was s0 + s3, the band-pass was lost, and only two of the four values
       the detector needs existed.
     - serious
     - The four filter sums are registered before the sum over polarizations and reach the histogram
       detector separately in acquisition.
     - ``histogram``, with a tone at half the symbol rate, equal to the model. ``selftest``
       ``curves``: the histogram error over 64 phases has one restoring zero.
     - passed
   * - R8
     - The dispersion-minimization gradient had no second timing phase after the butterfly. With a
       static phase error of 16/64 sample the difference term was zero, and only the slow
       tap-centroid path acted.
     - serious
     - The tracking detector works on the interpolator's T/2 samples ahead of the butterfly and uses
       the difference of the on-time sample's two T/2 neighbours.
     - ``selftest`` ``curves`` and ``curves_dispersive``: the detector's S-curve over 64 phases has
       one restoring zero. ``phase_step``: a step of 16/64 sample in tracking with ``adapt`` clear
       matches the model, and the output spread rises from 12.7 to 17.2 and is back at 12.5 within
       512 symbols.
     - passed
   * - R9
     - At 1.125 GBd there is no rate headroom. A locked position near the edge of the window let loop
       jitter cause a skip, and the throughput figure fell below 1,125. A position running out at the
       other end was undefined.
     - serious
     - At lock the NCO re-centres its position by whole symbols into [2.5, 4.5), which leaves room for
       the tracking loop's pull after lock (*Renfrew-EQ specification*, Acquisition to tracking). A
       position out at the old end loses one symbol, produces the next one in the same cycle
       so that the position recovers at once, and counts the loss in ``DROPS``.
     - ``workload`` at 1.125 GBd, no skip or drop, ``DROPS`` at 0, at one timing offset. The
       ``phase_step`` run goes on to a lock after four windows at 72/128 symbol, whose tracking loop
       falls by more than one sample, with no gap and ``DROPS`` at 0; the self-test's ``early_lock``
       runs eleven such cases and ``scripts/model_scan.sh`` the model over seeds and offsets.
       ``scripts/sweep_offsets.sh`` runs the same workload at each of the 128 timing positions of a
       symbol. Every position locks after 2 to 10 windows, delivers 1,125.000 MBd over the 8,100
       symbols after lock with ``DROPS`` at 0, matches the model bit for bit and passes the probes.
       ``ppm_plus`` and ``ppm_minus`` at 1.10 GBd with 200 ppm each way, where the phase passes
       every one of the 128 positions, deliver the input rate within one symbol. ``selftest``
       ``lock`` over 64 offsets and ``rate``.
     - passed
   * - R10
     - "Alternating-sign taps" read as (+1, -1, +1) centre the prefilter at the symbol rate instead
       of half of it.
     - minor
     - The even taps and the odd taps each alternate (+1, +1, -1, -1 and so on).
     - The R7 runs.
     - passed
   * - R11
     - The stage budget took 60 ps of flop overhead. SS Liberty gives 103 to 125 ps of clock-to-output
       for RVT scan flops and 20 to 33 ps of setup, which leaves about 700 ps. At ``TAPS`` = 5 the
       butterfly's sums grow by about 200 ps, and the loop had one spare cycle.
     - serious
     - The budget uses 110 to 150 ps of overhead. The butterfly is outside the loop, and its sums take
       as many registers as ``TAPS`` = 5 needs. The detector takes four stages since S1, so the loop
       uses all 11 registers and a loop stage that misses timing is fixed within its stage.
     - Run 08 placed the frozen RTL at ``TAPS`` = 3 and lists each unit's worst slack at the slow
       corner with scan flops: every loop stage is within 8 ps but the loop filter's step register,
       which misses by 79 ps at placement (-17.6 ps once the trees are built and repaired). Run 04
       synthesized ``TAPS`` = 5. The loop latency is not visible at the ports. The probes compare the decision on the ``nco_*`` wires
       (produce, tag, whole sample and phase of both samples) with the model's in every DSP cycle
       that the model times, 3,200 to 29,500 cycles per run, so an error reaches phase select after
       the model's 11 registers and no later. In ``phase_step`` they hold for 12,933 cycles through
       the step of 16/64 sample and its recovery. Run 16 (commit b338003) placed every loop stage
       within 6.1 ps at the slow corner (interpolator -6.1, ``detector_dm`` -2.4, ``timing_loop``
       -3.7 ps) and met setup at every corner after routing (+13.1 ps at SS); sign-off passed.
     - passed
   * - R12
     - The throughput figure was measured in time, so a perfect design gave 1,124.9999 and failed.
       Rounded to 1 ps, the core period (888 ps) and the lane period (3,556 ps) are not 4:1, so a
       simulated lane underflowed after about 11 us.
     - serious
     - The figure is the symbols delivered over the core cycles of the tracking window, times 1,125.
       The bench derives each lane clock from ``clk_core`` divided by four, with a phase of its own.
     - ``workload`` prints ``FIGURE symbol_rate_mbd`` 1125.000, 21,166 symbols in 21,166 cycles, and
       checks the fill level of every buffer from the blocks sent and the stream consumed.
     - passed
   * - R13
     - The limits judged IR drop at the typical corner (2.5% of 0.70 V) while the targets stand at
       SS and 0.63 V. They also set ``cells`` to 100,000 and left clock insertion and skew out.
     - serious
     - IR drop is judged at SS. ``cells`` stays at twice the estimate, because synthesis settings
       alone move the count by half and ``TAPS`` brings the design to its 50,000. Insertion and skew
       stay out of the limits, because the sign-off figures count one level's registers and neither
       each tree nor the macros' clock pins, so a project script measures every tree against 350 ps
       and 80 ps.
     - ``checks/clock_trees.tcl`` measures every tree over all register and macro clock pins against
       350 ps and 80 ps. On run 08's trees, with the placement estimate, ``clk_core`` read 399.5 ps
       and 94.0 ps, which missed. On run 16's final database with sign-off's extracted SS
       parasitics, ``clk_core`` reads 292.9 ps and 42.6 ps over its 18 macro clock pins and its
       registers, the lane trees 126.1 to 148.2 ps and ``hclk`` 161.9 ps. The full sign-off run of
       run 16 read IR drop at SS of 1.92% on VDD and 2.16% on VSS, and passed.
     - passed
   * - R14
     - The 84 um snapshot RAMs do not fit in the 55 um south arm. Flush with the south edge they rise
       29 um into the main body and take about a fifth of its area beside the butterfly.
     - serious
     - A snapshot column of its own at the east edge, about 60 um wide and 88 um tall, with
       ``output_stage`` above it. The free area of each region is measured at the first floorplan.
     - The floorplan check of CI (``make check``) finds every macro in its region and orientation on
       the first placement, and reports each region's free area (its core less the macros and their
       2.16 um keep-outs) with the placed cells over it. On run 16's placed database: west arm 4,656
       um2 at 52.9%, south arm 5,760 um2 at 49.2%, snapshot column 1,914 um2 at 41.6%, main body
       11,802 um2 at 53.9%.
     - passed
   * - S1
     - The tracking detector multiplied the dispersion term by the bare difference of the T/2
       neighbours. QPSK symbols are equally likely with either sign, and negating them negates that
       difference but not the power, so the error averaged to zero at every phase and the tracking
       loop had no restoring force.
     - serious
     - The difference term is weighted by the on-time sample, I0 (I+ - I-) + Q0 (Q+ - Q-), which is
       the timing gradient of the squared dispersion. The detector needs four stages for its products
       within the stage budget, so the loop has 11 registers, the most allowed.
     - The R8 runs.
     - passed
   * - S2
     - Holding the loop's state across an alignment drop resumed tracking on a sample stream that
       restarts at the release marker, with the old phase, mode and delay-line samples. The first
       outputs after realignment were marked valid while wrong.
     - serious
     - Every ``align_start`` returns the DSP to acquisition at p = 3.0 with ``kick``, bias, delay line
       and detector history cleared. Only the loop filter's frequency state is kept.
     - ``resets`` and ``registers``: lane resets in mid-tracking, followed through realignment,
       acquisition and tracking with the output checked against the sent symbols. ``lane_errors``: a
       lost marker, a corrupted marker and a loss of lock, each followed through recovery. The model
       is not rerun after an alignment drop.
     - passed
   * - S3
     - Each tap load stepped the NCO phase towards the tap centroid, bypassing the loop filter and
       with no bound. Where the centroid and the detector's zero crossing disagree, every load
       stepped the phase and the loop pulled it back, a sawtooth of jitter at the load rate that can
       push a locked position out of the window at 1.125 GBd.
     - serious
     - The centroid acts as a bias on the tracking error just ahead of the loop filter, one step per
       load and bounded to 64 steps. It is cleared without alignment and at a core reset, and the
       reset step of 4 bounds it to +-256, about 1/64 symbol of error.
     - ``centroid``, with off-centre taps preset, ``CENTROID.step`` at 32 and adaptation on, matches
       the model including the bias, and the late-minus-early tap energy falls from 1,024 to 201.
       ``selftest`` ``centroid_sign`` and ``centroid``.
     - passed
   * - S4
     - An AHB reset alone reset the ``hclk`` half of each handshake and not the other. The request
       and acknowledge toggles then disagreed, so the far end could take a stale held word as new
       data or the near end could wait for an acknowledge that never came. The core also went on
       with a configuration that the reset registers no longer showed.
     - serious
     - Both ends of every handshake reset together, through synchronizers on the AND of both resets.
       A link's receiving end holds the reset values while in reset, and the register file resends
       the whole configuration when the link leaves reset.
     - ``resets``: after ``hresetn`` alone the registers read their reset values, ``eq_valid`` has
       no gap, and the lanes run on the reset marker interval until ``MARKER`` is written again.
       After a core reset alone the core runs on the configuration written before it. ``registers``
       for configuration writes during a core reset.
     - passed
   * - S5
     - The plan bounded one gap in the PHY's valid pattern (three slots) and released with a lead of
       four data blocks. Gaps that follow one another add up, and with the synchronizer delay and the
       4/5-cycle read pattern the latest lane could be read empty and drop the alignment.
     - serious
     - The PHY's requirement is a cumulative shortfall of at most 3 data blocks against 8/9 per lane
       cycle over any interval. The release lead is six data blocks, which covers the shortfall, the
       synchronizer and the read pattern with 1.5 blocks to spare. The earliest lane then peaks at 36
       of its 64 words.
     - ``workload``, ``deskew_ahead`` and ``deskew_behind``, whose lanes leave bursts of one to
       three idle slots and check their own shortfall against 3 blocks at every slot, with the
       fill-level check. At 24 blocks of skew the early lanes peak at 35 to 37 blocks.
     - passed

The model's self-test passes 23 of its 24 checks at commit ebd795f. The check that fails belongs to
no row above. It asks for a constant-modulus EVM below 15% at the end of a 90,000-cycle run on a
dispersive channel and reads 15.5%. That run makes 75 tap loads now that the engine takes 1,040
cycles per set. The self-test now has 27 checks, and the two added for row T1 below fail on release
1.0.1's engine as well.

Mutants
=======

The sign-off command's mutation run at commit ed15de6 caught 26 of 30 mutants over all modules and
17 of 20 in the control logic. Each of its seven survivors was then answered with a directed check in
an existing run, and each check was seen to fail with its mutant injected by hand.

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 10 20

   * - mutant
     - place
     - change
     - row
     - caught by
   * - 8
     - ``timing_loop``
     - bit 0 of the positive saturation value of the DM ``kick`` stuck at 0
     - none
     - histogram (saturated kicks both ways with trk_kp = 1)
   * - 10
     - ``cdc_bus``
     - ``update_q`` of the status link of lane 3 stuck at 1
     - R5
     - resets (first-cycle status reads after an AHB reset)
   * - 16
     - ``tap_update``
     - bit 28 of the write data of snapshot RAM 1 stuck at 1
     - R4
     - histogram (a snapshot whose RAM 1 words move the gradient)
   * - 25
     - ``detector_hist``
     - bit 1 of a bound in the clamp of ``log2_window`` inverted
     - R3
     - histogram (log2_window 7 and 15 against the model)
   * - 92
     - ``cdc_bus``
     - the send condition of the configuration link of lane 2 stuck at 1
     - S4
     - registers (no wait state on a write to an idle link)
   * - 95
     - ``ahb_regs``
     - the ``DROPS`` term of the core status decode inverted
     - R5, S4
     - registers (exact wait states of status reads in a core reset)
   * - 104
     - ``ahb_regs``
     - the resend flag of lane 2's configuration inverted
     - S4
     - registers (no wait state on a write to an idle link)

The run at commit 17d73df caught 28 of 30 and 18 of 20 (one proved equivalent). A second run on the
same text of ``timing_loop`` and ``lane_align`` drew the same four survivors. Two of them are now
caught by directed checks in existing runs, each seen to fail on the mutation run's own netlist with
its mutant switched on. The two in ``lane_align`` are still open.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - mutant
     - place
     - change
     - caught by, or why no run catches it
   * - 20
     - ``timing_loop``
     - bit 2 of the imaginary part of hyy tap 0 inverted in one partial product of its square in the
       centroid energies
     - ``phase_step``, whose preset outer taps have equal early and late energy and a negative part,
       with ``CENTROID.step`` at 255, so the bias must stay 0 (model mismatch from symbol 20)
   * - 24
     - ``timing_loop``
     - bit 11 of the mid-sample position after a drop
     - ``centroid``, whose symbols come 1,000 ppm faster than 1.125 GBd and give 21 drops, each
       compared with the model (mismatch from symbol 2,443)
   * - 90
     - ``lane_align``
     - the equal-sequence flag of the marker check in a cycle without a take
     - open. Markers reach the heads with a take, so this flag acts only on a marker that arrives
       late in a lane's queue, which the release lead prevents while the PHY keeps to its shortfall
       of 3 blocks. ``deskew_behind`` and ``lane_errors`` send a wrong sequence number while aligned
       and count the drops that follow.
   * - 107
     - ``lane_align``
     - the sequence compare of lanes 0 and 1 during the search
     - open. A lane whose sequence is behind discards its marker at the first decision, which comes
       when the last marker reaches its head with a lead of one word, and after a drop the
       histogram clear holds the release. A release can only see unequal sequences when lane 1
       reaches the hold limit during that clear and finds its next marker just after it.
       ``deskew_ahead`` brings lane 1 out of reset after the first marker.

A run during the timing changes to ``timing_loop``, ``interpolator`` and ``butterfly``, with the
checks above, caught 28 of 30 (one proved equivalent, one set aside) and 17 of 20, with the five
survivors below. The run on the RTL of commit 117267c, which run 08 placed and routed, caught 28 of
30 (one proved equivalent, one set aside) and 18 of 20 (one proved equivalent). Its survivors are
26, 31, 90 and 107, all open; 106 was proved equivalent again. The run after the ``tap_update`` fix
and the bench's reset gate caught 28 of 30 and 17 of 20, with one more survivor, 95 in
``ahb_regs`` (``hready`` stuck at 0 in the address-phase capture of the marker flag), which is open
and has not been analysed.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - mutant
     - place
     - change
     - why no run catches it yet
   * - 26
     - ``timing_loop``
     - one select bit of the shift that forms the tracking integral's term inverted
     - no run changes the term with it, although the tracking errors in ``histogram`` reach
       -867,328. Which bit of the term it feeds was not traced.
   * - 31
     - ``timing_loop``
     - a bound in the overflow mask of the acquisition kick
     - it differs only for ``acq_kp`` = 3 and \|e\ :sub:`hist`\| of at least 2\ :sup:`18`, which only
       windows of 16,384 symbols with nearly all counts at q1 - q2 = 31 reach
   * - 90
     - ``lane_align``
     - as above
     - as above
   * - 106
     - ``lane_align``
     - ``need_q`` stuck at 1 while aligned
     - proved equivalent in the run before, not proved within the time limit in this one
   * - 107
     - ``lane_align``
     - as above
     - as above

The run on the bench of commit b939198 caught 29 of 30 and 19 of 20. Three of the survivors above
are caught by checks in existing runs, each seen to fail on the mutation run's own netlist with its
mutant switched on. The bench also sets ``CTRL.adapt`` in the middle of a tap-update run, a check
that fails on the RTL of commit 117267c.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - mutant
     - place
     - change
     - caught by, or why no run catches it
   * - 26
     - ``timing_loop``
     - as above
     - ``modes``, with trk_ki 12, whose shift uses the inverted select bit (model mismatch from
       symbol 45)
   * - 31
     - ``timing_loop``
     - as above
     - proved equivalent at every output of ``timing_loop`` while \|e\ :sub:`hist`\| <= 507,904
       (``make overflow-mask``, below). For ``acq_kp`` = 3 the mutant drops the overflow test of bit
       19 of e\ :sub:`hist`, which differs from the sign only from 2\ :sup:`19` (524,288) on. The
       threshold given above, 2\ :sup:`18`, is wrong.
   * - 90
     - ``lane_align``
     - as above
     - ``deskew_behind``. All four heads hold markers in a cycle without a take only if one lane's
       marker is not yet in its queue when the block ahead of it is taken. After its first sequence
       fault the run holds a marker with the next sequence number back by 10 to 13 slots, past the
       PHY's shortfall limit, on lanes 0, 3 and 1 in turn, and expects two alignment losses each time.
       With the mutant the marker is consumed in the first drop and the lanes realign on the next
       markers (23 losses at cycle 19,996, 24 expected). The mutation run on this bench catches it
       there. The late marker must land in a gap shorter than a lane cycle, so only some of the
       attempts reach it (one of twelve at the bench's seed, and 29 of 30 seeds caught the mutant
       applied by hand), and a change to the run's stimulus can move that.
   * - 95
     - ``ahb_regs``
     - ``hready`` stuck at 0 in the address-phase capture of the marker flag
     - ``registers``, which writes ``CENTROID`` straight after ``MARKER`` and expects no wait state,
       the core link being idle (6 wait states with the mutant)
   * - 107
     - ``lane_align``
     - as above
     - ``modes``, which runs lane 1 24 blocks ahead with markers 33 blocks apart and drops
       ``CTRL.enable`` 112 cycles before lane 1 reaches the hold limit, then expects exactly one
       alignment loss

The run on the bench with the late-marker check in ``deskew_behind`` caught 29 of 30 mutants over all
modules (31 survives, one proved equivalent, one set aside) and 20 of 20 in the control logic (one
more proved equivalent).

The mutation run at commit edf25e2 (``--only mutants -j 3``, 529 s) gave the same figures, with 31 the
only survivor. Its own proof of mutant 31 covers the whole design and did not finish within the
command's limit. In that mutant the constant 3 of bit 3 of the mask in ``acq_kp_mask_q`` becomes 2, so
bit 3 is set only for ``acq_kp`` of 2 or less. With ``acq_kp`` = 3 and e\ :sub:`hist` from 2\ :sup:`19`
to 2\ :sup:`20` - 1 in magnitude the kick would then take the 17 wrapped bits of e\ :sub:`hist` >>> 3 in
place of the saturated value.

``make overflow-mask`` proves the mutant equivalent on ``timing_loop`` alone. The mutation is applied
by ``tests/cases/timing_loop_mutant31.sed`` to a copy of the RTL, and a miter of both copies asserts
that every output is equal in every cycle. Both copies start from zeros, as in the command's own
proofs, and every input is free in every cycle, with one assumption. Whenever ``hist_error_valid`` is
high, \|e\ :sub:`hist`\| <= 31 x 16,384 = 507,904. This is the bound in *Renfrew-EQ specification*,
section Histogram detector. It holds because a window is at most 16,384 acquisition symbols, each
symbol gives exactly one update to the bank of its window, and a bank is cleared before its next
window. The probes of R3 check in all twelve runs that every acquisition symbol gives exactly one
update, that every sweep clears words 0 to 127, and that every evaluated bank holds exactly the
updates written to it since its last sweep. They also hold every e\ :sub:`hist` at the loop filter to
31 counts of the longest window set in the run. The largest \|e\ :sub:`hist`\| in the twelve runs is
4,784, so no run reaches the range in which the mutant acts, and the proof answers the survivor
instead. SymbiYosys with ABC's PDR after signal correspondence proves the property in 45 s, model
building included. The proof does not cover ``detector_hist`` itself, so the bound rests on that
argument and on the R3 probes. ``make probes-bad`` runs the ``histogram`` run with the probes on a
``detector_hist`` that counts every update twice (``tests/cases/detector_hist_double_count.sed``), and
the bank check fails at the first evaluation, with 512 counts after 256 updates.

``make overflow-mask-bad`` runs the same proof on two bad inputs and expects a counterexample from
each (31 s and 40 s). The first relaxes the assumption to the range of the 21-bit total that
``detector_hist`` holds. Its counterexample has ``acq_kp`` = 3 and an e\ :sub:`hist` of -817,783, for
which the two kicks differ and the phase-select outputs two cycles later. The second keeps the bound
and changes bit 2 of the same mask alike, from 2 to 1 (``tests/cases/timing_loop_mask_bit2.sed``), and
its counterexample has ``acq_kp`` = 2 and an e\ :sub:`hist` of 436,224, inside the bound.
Counterexamples differ from run to run, and these are from the run at commit ed0578e. Both targets are
in ``make ci``, and ``make probes-bad`` (about a minute) is not.

Findings after the freeze
-------------------------

Two faults found in the frozen RTL were fixed there, each with the failing check or report as the
reason (F1 and F2). A third, found by an engine trial of release 1.1, cannot arise in release 1.0.1
and is fixed in the trials' RTL (F3). A fourth was a rule missing from the interface, which the
documents, the model and the bench now give, with the RTL unchanged (F4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 27 8

   * - id
     - failing case
     - fix
     - test or run
     - status
   * - F1
     - ``lane_align``'s assertion that no word is read before its write pointer has been seen fired
       at time 0 when the RTL started from random values. At the first clock edge, before
       ``core_rst_n`` is asserted, the read side's pointers, occupancy and ``active_q`` still hold
       their power-up values, so a read can issue on random pointers (from all ones, 85 - 127 = 86
       words ahead, over the 64 allowed).
     - Each lane's assertion waits for the first cycle with its read side in reset, which is the reset
       that clears those registers. After it, the assertion checks exactly as before. The flag has no
       logic in the netlist.
     - ``make align-assert``: the ``deskew_behind`` run from three random starts (seeds 1 to 3) and
       from all ones passes with no assertion. On the RTL before the fix, seeds 2 and 3 and all ones
       fired it at time 0. ``make align-assert-bad`` issues reads one word early
       (``tests/cases/lane_align_early_read.sed``), and the assertion fires in all four starts at
       41 ns.
     - passed
   * - F2
     - Run 16's worst path at TT and FF began at ``align_start``, one flop whose net reached 264 gates
       in six units (168 of them the interpolator's window selects) through a buffer tree. Its deepest
       chain ended in ``butterfly``'s operand-select net, which ``load_now`` drives to 535 loads.
     - ``lane_align`` keeps eight copies of ``align_start``, one for each converter of the
       interpolator and one for each other unit that reads it, each behind its own copy of
       ``first_q``. The ports are cycle-exact.
     - The bench's twelve runs and the probes pass. In run 18's placement the deepest chain of
       buffers and inverters on a copy is 8 (the butterfly's, 61 loads), and 5 or fewer on the others.
       Run 18's worst setup path at every corner starts at ``butterfly``'s ``y_valid``, not at
       ``align_start``. ``load_now`` still drives the 535 operand selects through a chain 12 deep at
       run 18's placement, and that path ends the worst setup path (+8.3 ps at SS). Release 1.1
       splits it into four kept copies, one a filter, each under 140 loads in the netlist.
     - passed
   * - F3
     - The four-filter engine trial's ``histogram`` run mismatched the model from the fourth load on
       (2,426 symbols). A snapshot that completed with the engine busy, in the cycle of the load
       request that it raised while an earlier written set was still unloaded, also survived that
       load's clear, so the set written two cycles later loaded at once. In release 1.0.1 every
       snapshot after the entry to tracking completes with the engine busy and each written set is
       loaded first, so the case cannot arise there.
     - A completion in the request cycle survives the clear only if it did not raise the request.
       The fix is in both trials' RTL, and release 1.0.1's RTL keeps its rule.
     - ``make engine-trial-bench`` for both trials: 20 of 20, with no mismatch in ``histogram``.
     - passed
   * - F4
     - A ``CMA`` write that changed ``mu_shift`` during an engine run made the RTL and the model
       disagree, since the RTL takes the rounding constant early in the run and the shift in its last
       pass, while the model took both at the slot. It showed as a survivor of the four-filter
       trial's mutation run. *Renfrew-EQ interface* gave no rule for a ``CMA`` write in tracking, and
       the bench wrote ``CMA`` once a stream.
     - The specification says when a run reads ``r2`` and ``mu_shift`` and that a run during which
       ``adapt`` clears writes no set. The interface gives the order that changes ``CMA`` in tracking
       (``adapt`` cleared, ``CMA`` written, ``adapt`` set) and states that a write during a run that
       computes is not covered by the reference model. Release 1.1 replaces this rule (row U5). The model applies configuration writes within
       a stream and follows the run rule.
     - ``modes`` clears ``adapt`` in its first tracking episode in engine run 1, writes ``CMA`` =
       0x00110C00 in run 2 and sets ``adapt`` in run 3, each write about 520 cycles from any first
       read or slot, and matches the model over 13,911 symbols, four loads after the first set with the
       new values included. 3,422 of the 3,422 symbols after that set differ from the model without
       the writes. ``make cma-change-bad`` runs ``modes`` on a ``tap_update`` whose run goes on
       computing when ``adapt`` clears (``tests/cases/tap_update_adapt_kept.sed``), and it fails at
       symbol 2,342, just after run 1's slot.
     - passed

Release 1.1 derivative
======================

The derivative plan (the four-filter sign engine, and the outline derived again from its netlist) was
reviewed against the requirements and release 1.0.1 (rows U1 to U5). Rows T1 to T5 below are
carried to it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 27 8

   * - id
     - failing case
     - fix
     - test or run
     - status
   * - U1
     - The west-arm point at about (28 to 31, 105) um read 14.5, 12.1 and 16.5 mV on VDD in runs 23,
       24 and the four-filter trial. A fix that passed 2.5% alone could still spend the top level's
       share of release 1.0.1's note (3.6 mV on VDD, 2.5 mV on VSS).
     - The drop at that point is mostly that of the via stacks that feed a rail segment crowded
       with clock leaves. The M9 pitch is 7.2 um (was 10.8), so each segment has more stacks.
       ``make check-ir-share``, in ``make signoff``, holds the drop to 12.1 mV on VDD and 13.2 mV on
       VSS beside sign-off's 2.5%.
     - Record 28: on run 25's placement the grid at 7.2 um reads 7.4 and 10.2 mV (west arm 7.1 and
       8.5, from 12.1 and 13.2). Run 28's own layout reads 10.40 and 10.74 mV, again at clock
       leaves in the west arm. Run 29 (release 1.1) reads 11.2 and 11.8 mV and passes ``make
       check-ir-share``; its worst VDD point is again at clock cells gathered on one rail of the
       west arm, so the drop still follows the tree's placement.
     - open
   * - U2
     - A die goal below the rule's box for the frozen netlist could not be met by a netlist that
       grows with late RTL changes.
     - The outline is derived from the netlist of the frozen RTL by ``scripts/outline.py``.
     - Commit dbfccb0 synthesizes to 16,213.1 um2 of cells and macros, which gives 240.192 x 160.110
       um (38,457.1 um2), a notch of 84.078 x 72.090 um and 52.84% starting utilization. The
       floorplan check holds the die to that table.
     - passed
   * - U3
     - The trial's placed slack was measured with a placement region that global placement did not
       hold.
     - No placement region.
     - Run 28's placement on the outline of its own netlist: ``tap_update`` -3.6 ps at SS against
       the bar of -44 ps, ``func`` -11.2 ps. Run 29's placement: ``tap_update`` -5.1 ps.
     - passed
   * - U4
     - 48 of the snapshot word's 56 sample bits, about 240 registers, are written and never read by
       the sign engine.
     - Only the eight sign bits and the output word are carried and written (*Renfrew-EQ
       specification*, Snapshot word).
     - An equivalence proof of ``tap_update`` with the RAMs cut out (every engine output equal, the
       written word the compacted old one) and of ``butterfly``'s sign bits, and the bench's twelve
       runs. Synthesis is 55 um2 larger than e7aef95's (16,114.1 against 16,059.1 um2 in Yosys), not
       70 um2 smaller: the 205 registers removed are worth about 60 um2, within the mapper's swing
       between the two netlists.
     - passed
   * - U5
     - A bus-domain reset alone in tracking returns ``CMA`` to its reset value while ``adapt`` stays
       set, and no order of writes avoids it, so a run could compute with two values of
       ``mu_shift``.
     - The engine takes ``r2`` and ``mu_shift`` at cycle r - 1 and holds them for the run, so a
       ``CMA`` write or a bus reset acts from the next run. The specification, the interface and
       the model follow.
     - ``modes`` writes ``CMA`` back in a computing run and ``resets`` pulses ``hresetn`` alone in
       tracking with ``CMA`` at 0x00110C00. Both match the model, and 1,108 of 1,113 symbols after
       the next set differ from the model without the event. ``make cma-held-bad`` (the last pass
       shifting by ``mu_shift`` as it stands) fails ``modes`` at symbol 2,428.
     - passed

Release 1.1 plan
================

The plan for a tap update at twice its rate was reviewed against the requirements and release
1.0.1 (rows T1 to T5). Its trials stopped at T2, so release 1.0.1 stood and rows T3 to T5 were not
reached then (*Renfrew-EQ specification*, Tap-update convergence). The ``engine-trial`` targets named
below were removed with the trials' patches once the four-filter engine entered the RTL, and record
26 keeps their figures. The rows are carried to the release 1.1 derivative above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 27 8

   * - id
     - failing case
     - fix
     - test or run
     - status
   * - T1
     - The self-test's seeds lock early (3 windows at 0.3 symbol). A lock after 11 windows, which the
       specification allows for, leaves an engine at twice the rate about 85 loads by 90,000 cycles.
     - The rate is judged at the latest lock of the 128-position sweep at seed 1. Seven offsets lock
       after 11 windows there, and the self-test runs at 76/128 symbol, one of them, and at all 128.
     - ``make model-selftest``: ``test=cma_slowest`` and ``test=cma_sweep``. On release 1.0.1's
       engine they fail (17.0% and 106 misses), as ``test=cma`` does. With ``MODEL_PARAMS`` set to
       a sign engine all 27 checks pass. The trials were also read at the seven offsets with seeds 1
       to 6.
       Release 1.1 (the four-filter sign engine): ``make model-selftest`` passes 27 of 27, and
       ``make check-convergence`` reads 10.88% on the RTL at 76/128 symbol.
     - passed
   * - T2
     - Twice the multiply-accumulates would leave the band of 53 +- 0.5% on the frozen outline.
     - Trial synthesis first, each engine with its EVM from the model.
     - ``make engine-trial``: the sign engine at twice the rate reads 50.96% and the one at four
       times the rate 52.30%, below the band (52.50% before the fix of row F3, within the variation
       of synthesis). The whole sample and its top three bits miss 15% at the latest lock (15.7% and
       15.1%). No trial meets both.
       Release 1.1 derives its outline from its own netlist (row U2): 52.84%.
     - passed
   * - T3
     - The added multiply-accumulates would spill north beside ``output_stage`` and the butterfly.
     - A placement region for the second filter pair beside snapshot RAM 0.
     - Not reached for a release. ``make engine-trial-placed`` on the four-filter trial gives
       ``tap_update`` -8.8 ps of placed slack at SS against -44 ps, and the floorplan check reports
       296 of the region's 396 members outside it, because global placement does not hold the region.
       Release 1.1 has no region (row U3).
     - passed
   * - T4
     - The added current switches beside snapshot RAM 0, where the top's IR share is built on
       release 1.0.1's drop.
     - Hold the drop to that share and to 2.5%.
     - Not reached for a release. The four-filter trial's own sign-off run (``make
       engine-trial-signoff``) fails the IR drop, 16.5 mV (2.62%) on VDD and 19.8 mV (3.14%) on VSS,
       at release 1.0.1's own worst point in the west arm, where its clock tree placed leaf buffers.
       Beside the snapshot RAMs the drop is lower than release 1.0.1's.
       Carried as row U1.
     - open
   * - T5
     - A frozen-layout check against a release database cannot run in a clean build.
     - Hold pins and die with the pin-order and floorplan checks.
     - Release 1.1: run 29, ``make signoff`` from an empty build folder in a clean clone.
     - open
