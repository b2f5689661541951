Run 19: the ECO stage routes only what changed
==============================================

Run 17's ECO stage removes every signal wire once a round has changed anything, because routing only
the changed nets had stopped on DRT-1231 in run 11 and in a trial on run 16's database. This run
found the cause of that stop, and the stage of commit 5e91ff3 routes the changed nets again together
with two kinds of untouched net that the router cannot take over as they are. The trials ran the
stage with ``ECO_HOLD_MARGIN=12`` (ps) on a copy of run 17's routed database and parasitics, which
are run 16's, with 8 threads (``make eco-trial-layout`` with run 17's build folder as
``ECO_TRIAL_FROM``). The trial's detailed route was stopped in its second pass, so no changed layout
reached fill, GDS or sign-off. The released stage keeps its margin of 5 ps, and routes only the changed nets when ``ECO_ROUTE=changed``
is set, as ``make eco-trial`` does. Until such a route has been followed to the end, a released round that
changes anything removes every signal wire and routes all of them again.

Cause of DRT-1231
-----------------

The stage as it was before commit 58338bc (changed nets only), with the margin raised to 12 ps, was
run again on the copy of run 17's database. The repair and the legalization were those of the run 17
trial, and the router stopped at the same pin at the start of its third pass:

.. code-block:: text

   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 18 cells added, 0 resized or removed, 36 nets to route
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_interpolator.sum_ontime_q\[178\]$_DFF_P_/SE does not have access point

The session took 47 minutes (2,821 s, peak 31.6 GB), of which the two passes took 16.6 and 19.6
minutes. The flop is an ``SDFHx1`` at (123.606, 100.980), R0, in the place that it had before the
ECO, and no new or moved cell lies within 5 um of it (the nearest new hold buffer is about 27 um
away, and the nearest top-level signal pin, ``rx_valid2``, 50.5 um). Its scan enable is two M1
shapes joined by an M2 bar, from x = 123.817 to 124.835 um on the M2 track at y = 101.025, and the
pin's stored access point is at x = 124.821. The wire of its net (``net3166``, 62 pins) runs on the
bar's track from the access point to a via at x = 124.929, and run 16's detailed route left it cut
in two at x = 124.830 um, which is gcell line 219 (the gcells are 0.570 um):

.. code-block:: text

   NEW M2 ( 124821 101025 0 ) ( 124830 * )
   NEW M2 ( 124830 101025 0 ) ( 124929 * )
   NEW M2 ( 124821 101025 ) VIA23

The router's workers cut the wires that cross their edges, and the edges lie on gcell lines. In a
repair pass a worker takes a pin into a net when an end of that net's wire inside its box (an end
cut to zero extension, or a via) lies on the pin's metal, and it stops on DRT-1231 when none of the
pin's access points lies in its box (the worker's net initialization in OpenROAD's source). A worker
whose box begins at x = 124.830 holds the cut end but not the access point 9 nm to its left. The
markers left for the third pass included one 2.2 um to the right of the cut (``clknet_0_hclk``
against VSS on M2, at (127.07, 103.69)), well within a worker's width of 3.99 um.

Pin access matched the routing session's. The ECO's router found 646 unique instances and
17,407 access points, against 645 and 17,395 in run 16's detailed route, the difference being the
hold buffers' class, and no standard-cell pin without one. The 133,907 stored access points of the
first 40,000 instances all lie on their pins. No top-level pin is among the cut pins found below, so
the move of the pins onto tracks before detailed routing plays no part. OpenROAD has a similar
report ("DRT: [ERROR DRT-1231] Pin _22197_/B does not have access point"), in which pin access had
given the pin an access point and the detailed route still stopped.

On run 17's routed database 37 nets are cut so on their own pins: 10 on standard-cell pins with an
M2 bar (seven scan enables, one scan input and two data inputs of ``SDFHx1`` flops), the pin above
among them, and 27 on macro pins, which have no stored access point and are counted as cut.

Kept clock roots
----------------

A first trial (commit ad2dc49) removed the cut nets as well as the changed ones. Its first pass left
327 markers, 36 of them M1 spacing, the class that also made up the 97 markers of the reproduction
after two passes. Every one of those 97 is on one of the 31 clock-root nets, which carry the tree's
non-default rule (``CTS_NDR_*``, double spacing), and 91 of them lie against a rail. These nets' pin
vias are tapered in the database, such as ``clk_core``'s ``NEW M1 TAPER ( 103185 92385 ) VIA12``,
whose M1 lies 18 nm above the VSS rail, and the router appears to read them back at the rule's
spacing. Run 16's detailed route and the full reroute of the run 17 trial, which laid these vias in
their own session, left none of them. The first trial was stopped in its second pass.

Change
------

``flow/eco.tcl`` removes the wires of the nets whose pins changed, as before, and then those of
every untouched net that

- has a wire end (a zero extension or a via) on its own pin's metal on a gcell line, away from the
  pin's stored access point, or on a pin with no stored access point, or
- carries a non-default rule.

The other wires are kept. After the route the stage compares each kept wire with its state before,
entry by entry (opcode and value), and prints how many the router changed. The hold margin is
``ECO_HOLD_MARGIN``, 5 ps unless set. ``make eco-trial`` copies ``1_synth.v``, ``5_2_route.odb`` and
``5_2_route.spef`` from ``ECO_TRIAL_FROM`` (default ``build/flow``) to ``build/eco_trial``, runs the
ECO, finish and GDS stages there with a margin of 12 ps, and then ``signoff run
signoff/renfrew_eq_eco_trial.toml -j 4`` into ``build/signoff/eco_trial``. That configuration equals
``signoff/renfrew_eq.toml`` except for its ``[files]``, which name the trial's netlist, database and
GDS.

Trial
-----

.. code-block:: text

   eco: 18 cells added, 0 resized or removed, 36 nets to route
   eco: untouched nets routed again: 37 cut on their own pins, 31 with a non-default rule; 92113 keep their wires
   [INFO DRT-0199]   Number of violations = 306.
       Completing 60% with 167 violations.

The first pass left 306 markers and none on M1. The session was stopped 9 minutes into the second
pass, at 60% with 167 markers, because another detailed route of the same size needed the memory
(2,054 s into the stage, peak 31.4 GB; the first pass took 13.4 minutes at a peak of 30.4 GB). The
hold repair's own estimate on the old parasitics was +12.0 ps, against +7.8 ps at FF from run 17's
extraction.

======================  ==============  ==============  ==============  ===================
                        changed only    first trial     trial           run 17 trial
======================  ==============  ==============  ==============  ===================
commit                  before 58338bc  ad2dc49         5e91ff3         58338bc
nets routed again       36              73              104             92,181 (all)
wires kept              92,181          92,144          92,113          none
pass 0                  137, 16.6 min   327, 16.0 min   306, 13.4 min   20,316
pass 1                  97, 19.6 min    stopped         167 at 60%      2,103
M1 markers after 0      36              36              0               \-
outcome                 DRT-1231        stopped         stopped         0 after 7 passes,
                        in pass 2                                       45 min
======================  ==============  ==============  ==============  ===================

Each of the ECO's passes covered the whole die, however few nets were open, and took 13 to 20
minutes.

Dry run of the target
---------------------

``make eco-trial`` with ``ECO_TRIAL_MARGIN=5`` on the same copy ran the released stage, which found
nothing to repair, so no detailed route ran:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 resized or removed, 0 nets to route
   stage 5_3_eco
   worst slack 13.1 ps, tns 0.0 ps

The ECO stage took 276 s (peak 4.3 GB), finish 182 s and the GDS 16 s, and ``6_final.def`` equals
run 17's byte for byte. The sign-off run with ``signoff/renfrew_eq_eco_trial.toml`` at ``-j 4`` was
stopped after 260 s, because its own process had grown to 6.8 GB (10 GB with its tools) beside
another full detailed route. By then:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  crossings    5 of 5 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 260 s

The lock check was not applicable, since this checkout holds no locked copy to compare with. frozen,
rebuilt and antenna were not applicable, as in run 17, and the configuration was read under its own
name (``renfrew_eq_eco_trial``).

What was not checked
--------------------

- No detailed route of the changed stage has finished, so its third pass, where DRT-1231 struck,
  was never reached with the cut nets removed. The fix rests on the geometry above and on the scan
  finding the failing pin.
- The comparison of the kept wires has run only without a route in between (92,163 of 92,163
  equal on run 17's routed database). Whether the router alters kept wires is not known.
- No changed layout was extracted, filled, streamed or signed off: the setup and hold of the trial
  after the ECO, its DRC, LVS and IR drop are not known.
- The 27 macro pins have no stored access point and are counted as cut, which may route some of
  those nets again needlessly. Pins on the die's edge with the same kind of cut are found by the
  same test, but none occurred.
- The cause of the clock roots' markers is read from their geometry and from the full reroute being
  clean; the router's handling of tapered vias was not traced in its source.
