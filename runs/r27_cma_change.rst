Run 27: the CMA change in tracking, and run 25's build signed off at the head
=============================================================================

*Renfrew-EQ interface* gave no rule for a ``CMA`` write in tracking, and a write that changed
``mu_shift`` during an engine run made the RTL and the reference model disagree (record 26, README).
The RTL takes the rounding constant as the accumulators take their start values and the shift in the
last pass, and the model took both at the slot. Because a configuration write reaches the core at a
cycle that the bus cannot choose, no rule can make such a write exact, so the documents now give an
order of writes whose outcome does not depend on that cycle, and the bench runs it against the model.
The RTL, constraints, flow and sign-off configuration did not change.

Rule
----

*Renfrew-EQ specification*, Tap update, now says when a run reads ``r2`` (each symbol as it is
computed) and ``mu_shift`` (its rounding constant early, its shift and clamp in the last pass), and
that a run computes only with ``adapt`` set in every cycle from r - 1 to w - 2. A run during which
``adapt`` clears writes no set, and its slot passes as with ``adapt`` clear. These cycles were read
from ``tap_update``'s run register (``run_adapt``, taken from ``adapt`` at the run's start event and
cleared in any cycle with ``adapt`` low) and its registered shadow write at count 1,038.

*Renfrew-EQ interface*, Where requests meet, gives two rows: ``adapt`` cleared during a run, and a
``CMA`` write during a run that computes, whose set can rest on both values and is not covered by the
model. To change ``CMA`` in tracking, software clears ``adapt``, writes ``CMA`` and sets ``adapt``
again: the run in progress when ``adapt`` clears writes nothing, the taps keep the last set computed
with the old values, and the first run that starts with ``adapt`` set uses the new values alone.

Model and bench
---------------

The model applies whole-configuration writes at given cycles of a stream (``schedule_config``, up to
16, more stop the run) and follows the run rule at its cycles, and ``engine_run_start`` gives each
run's first read. The bench's ``modes`` run does the procedure in its first tracking episode: with the
run schedule from a first model run, ``adapt`` clears in the middle of engine run 1, ``CMA`` =
0x00110C00 (``r2`` 3,072, ``mu_shift`` 17, from 2,048 and 16) is written in the middle of run 2 and
``adapt`` is set in the middle of run 3, so run 4 is the first to compute with the new values. Each
write must complete at least 200 cycles from any first read or slot, or the run fails. The model is
given the same writes at their nominal cycles. A run of its own was tried first, but sign-off's design
check allows 12 bench runs (``fail bench/runs: 13 runs (at most 12)``), so the procedure went into
``modes``, whose stimulus grew from 24,000 to 31,000 cycles.

.. code-block:: text

   check: 3422 of 3422 symbols after the first set with the new CMA differ from the model without the writes, 3417 from the model with CMA unchanged
   check: CTRL adapt clear write completed at cycle 4690, stream cycle 4024 against 4024 in the model, 520 cycles from the nearest first read or slot
   check: CMA write completed at cycle 5729, stream cycle 5063 against 5065 in the model, 518 cycles from the nearest first read or slot
   check: CTRL adapt set write completed at cycle 6770, stream cycle 6104 against 6106 in the model, 518 cycles from the nearest first read or slot
   check: 2 loads before adapt cleared, 4 from the first set with the new CMA to stream cycle 11090
   check: 13911 symbols equal to the model (0 mismatches)
   BENCH PASS

The comparison runs to ``force_acq`` as before, now over 13,911 symbols against 5,017 (the run ends
at cycle 22,998 against 14,090). The other eleven runs' logs
equal run 25's line for line (times aside), and ``make model-selftest`` prints the same lines as
before the change (3 of 27 checks failed, the convergence checks, as listed). ``modes`` takes 1.7 s
against 1.4 s.

A check seen to fail. ``make cma-change-bad`` runs ``modes`` on a ``tap_update`` whose run goes on
computing when ``adapt`` clears (``tests/cases/tap_update_adapt_kept.sed``, two lines), and passes only
if that run fails with a model mismatch. It did, in 35 s:

.. code-block:: text

   probes: +test=modes: FAIL BENCH FAIL model mismatch at symbol 2342, cycle 5216: eq_data 23241f1e at stream cycle 4550, model 20211c1b at stream cycle 4550
   failed as it should

The mismatch comes just after run 1's slot, where the changed engine writes the set that the rule
drops. The target is in ``make ci``.

Not covered. The bench keeps about 500 cycles away from every run's first read and slot, so the
cycles r - 1 and w - 2 at which the rule turns are not tested, on the model or the RTL. A ``CMA``
write during a run that computes is outside the model, as the interface says, so the four-filter
trial's survivor that shows only with it (record 26) stays a survivor. A ``CMA`` value with a faster
step (``mu_shift`` 14, or 15 with ``r2`` 3,072) lets the bench channel's cross filters grow until
decisions fail, with the RTL still equal to the model; the run uses 17.

Sign-off at the head
--------------------

The bench, the model and ``design.json`` are inputs of sign-off but of no flow stage, so ``make
signoff`` ran at commit 034fbf2 on a copy of run 25's build folder, with the flow pinned at 8 threads,
from 09:10 to 09:59 UTC (2,923 s), and exited 0. Every flow stage from synthesis to the GDS was up to
date. The views were written again, since the copy gave them older dates than their inputs, and equal
run 25's byte for byte but for the SPEF's ``*DATE`` line. The sweep passed (all 128 positions deliver
1,125.000 MBd with no drop), as did every own check and every views' check.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals run 25's (setup +12.848 ps at SS, hold +7.335 ps at FF, power 131.25 mW,
IR drop 12.1 mV on VDD and 13.2 mV on VSS), so ``runs/signoff.csv`` was not recorded again. Mutants
caught 29 of 30 and 20 of 20 and coverage reached 99.59% of lines and 97.04% of branches, as in run 25.

``.ci/run`` from a clean clone of commit 034fbf2 with an empty ``HOME`` passed in 9 min 10 s, beside
the sign-off run.

``signoff run signoff/renfrew_eq.toml --release -j 6 --out build/signoff/release`` on the same build
then ended in SIGNOFF PASS (29 passed, record 17 of 17, drc 3 of 3 in 1,256 s) with nothing open.

Global-route database
---------------------

Record 25 found run 25's global-route database one list entry shorter than run 24's (2,747 against
2,748) and did not trace the list. Both databases were read with OpenROAD: every net's guides, wires
and tracks, the vias, GCell grid, properties, preferred access points and block pins' access points
are equal. The differing list, at byte 47,273,388 of the file, is the instance pins of one pin access
point (id 2698): the clock pins of 2,638 scan flip-flops (``SDFHx1_ASAP7_75t_L``), with repeats. Run
24 holds 110 repeats and run 25 109, the extra one ``u_timing_loop.threshold_q[9]``'s ``CLK``. Each
of those pins has the same preferred access point in both. The detailed route, which reads the
database, gives the same database byte for byte, so the repeat changes nothing that is routed. Why
the stage added one repeat more in run 24 was not traced.

A third global route, ``make do-global_route`` on a copy of run 25's shift-hold database at 8 threads
(15.6 minutes), wrote a third database, 94,841,146 bytes against run 25's 94,841,170. Its log equals
run 25's line for line, times aside, and its list above holds 2,747 entries with 109 repeats, as run
25's does. It departs from run 25's earlier, at byte 35,749,073, where one 4-byte value reads 178
against 104. The detailed route on it (34 minutes, 29.3 GB, 0 violations, its log equal to run 25's
line for line) wrote a database of the same size as run 25's, 6 bytes different, values of the same
kind (104, 145 and 178 exchanged). The DEF written from each of the two is the same byte for byte,
dates aside, so the routed layout is equal. The global-route stage therefore does not repeat its
database byte for byte at 8 threads, and the difference reaches internal lists of the routed database
but no component, net, wire or via.

Shift-hold margins
------------------

The shift-hold stage's margins (35 ps at the reset synchronizers' ``RESETN`` pins, 75 ps at the scan
inputs' first flops) are run 16's largest difference between the stage's slack and sign-off's, plus
10 ps for another run's wires (*Renfrew-EQ specification*, Hold at the ports in shift).
``scripts/shift_hold_margins.tcl``, a report script that no target runs, times the same 64 endpoints
in ``shift`` at FF as the stage reads them (``4_2_shift_hold.odb``, placement estimate, clock wires at
M7) and on the final database with sign-off's FF parasitics. On run 25's build:

========================  =====  ===========================  =======================
endpoints                 count  stage less final, largest    least slack, final
========================  =====  ===========================  =======================
reset synchronizers       48     19.1 ps (run 16: 20.2)       27.9 ps
scan-in first flops       16     63.0 ps (run 16: 61.4)       42.4 ps
========================  =====  ===========================  =======================

The medians are 10.1 and 32.1 ps. The least final slack at the reset synchronizers equals sign-off's
removal slack in ``shift`` at FF (+27.9 ps, record 24), so the script's final view times these paths
as sign-off does. Both differences stay within run 16's plus the 10 ps, which is measured for this
layout only.
