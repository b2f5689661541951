Run 17: the ECO stage in the chain to the GDS
=============================================

Commit 58338bc: run 16's flow with the ECO stage (``flow/eco.tcl``) between extraction and fill, so
that ``finish`` reads the ECO's database. ``make gds`` with 8 threads from a copy of run 16's build
folder in the same checkout path, so every stage up to extraction was up to date and ``eco``,
``finish`` and ``gds`` ran again.

Cause and fix
-------------

Run 11's ECO routed only the nets whose pins had changed, and its detailed route stopped on
DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane_align.store_q\[102\]$_SDFF_PN0_/SE does not have access point

A trial on run 16's routed database, with the stage's hold margin raised to 12 ps so that the
repair had work to do, took the same path further: 17 hold buffers (18 cells), 36 changed nets and
782 nets on the pins of every cell within 1 um of a new cell routed again. The router's first passes
left 1,135 and then 147 violations, and the third pass stopped on the same error at a pin of a net
that the ECO had not touched:

.. code-block:: text

   eco: 18 cells added, 0 resized or removed, 36 nets to route, 782 more beside them
   [INFO DRT-0199]   Number of violations = 1135.
   [INFO DRT-0199]   Number of violations = 147.
   [ERROR DRT-1231] Pin u_interpolator.sum_ontime_q\[178\]$_DFF_P_/SE does not have access point

The router's passes cover the whole die however few nets are open (13 minutes a pass here, 30 GB),
so each restart costs as much as a plain detailed route. The stage now removes every signal wire
once a round has changed anything and routes again on the guides, which the incremental global
route has updated for the changed nets. A round that changes nothing keeps the detailed route's
database and parasitics.

Run 17
------

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 resized or removed, 0 nets to route
   stage 6_final
   cells 92287 (taps 4592)
   worst slack 13.1 ps, tns 0.0 ps

The ECO stage took 286 s (peak 4.3 GB) and changed nothing: run 16's extracted hold slack at FF is
+7.8 ps, above the stage's 5 ps margin. ``6_final.def`` is byte for byte that of run 16, and the
GDS differs from run 16's only in the dates of its library and structure records (13,014,787
records compared).

Trial of the stage's routing
----------------------------

Since run 17's round changed nothing, the new routing path was tried on a copy of run 16's routed
database and parasitics with a copy of ``flow/eco.tcl`` whose hold margin was 12 ps instead of 5 ps
(outside the repository; the committed stage keeps 5 ps):

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 18 cells added, 0 resized or removed, 36 nets to route
   eco: every signal wire removed (92181 nets) for the detailed route
   [INFO DRT-0199]   Number of violations = 20316.     (then 2103, 1100, 26, 1, 1, 0)
   stage 5_3_eco
   cells 92305 (taps 4592)
   worst slack 9.7 ps, tns 0.0 ps

The stage took 55 minutes (3,315 s, 45 of them in the detailed route, peak 31.3 GB): 429,362 um of
wire, 882,395 vias, no violation left. Setup at SS with the stage's own extraction fell from +13.1
to +9.7 ps, and hold at FF rose from +7.8 to +11.4 ps (``clk_core``, the scan input of a shadow-tap
flop), the other clocks' worst hold being 12.0 to 13.9 ps. The trial's database went through neither
fill nor sign-off.

Sign-off
--------

``signoff run signoff/renfrew_eq.toml -j 8 --record`` on run 17's final database and GDS, with an
empty pending list, 1,463 s (beside a CI run):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 506 s
   PASS  ir           2 of 2 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1335 s
   PASS  rtl          7 of 7 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1463 s
   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals run 16's (``signoff.csv`` is unchanged), so the per-mode and per-corner
table of the run 16 record stands for run 17.
