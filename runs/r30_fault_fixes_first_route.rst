Run 30: release 1.1's fault fixes, first placement and route
=============================================================

Run 30 took the mended RTL of commit fdfa44a (the bus outputs at link resets and in the bus reset,
the write waits, ``eq_data`` at a core reset, the tap-update load rule and the deskew search) through
the flow at 8 threads on release 1.1's outline, with release 1.1's flow scripts. It was stopped in
detailed routing, because global route had left the worst setup slack at -73.7 ps.

The mended RTL synthesizes to 16,031.9 um2 by Yosys's count and gives 52.57% starting utilization in
the floorplan check (release 1.1: 52.84%), within the specification's 53 +- 0.5%. The outline stays
release 1.1's, as the specification fixes it at the RTL freeze.

=================  ========  ==========  ==========  ========
stage              cells     WNS (ps)    TNS (ps)    overflow
=================  ========  ==========  ==========  ========
placement          not kept  -51.8       -239.2      not run
clock tree         89,489    -72.6       -258.6      not run
global route       not kept  -73.7       -260.6      0
=================  ========  ==========  ==========  ========

Cause
-----

Every failing endpoint was a bit of ``u_interpolator.select_int1_q``, the whole-sample index of the
mid sample, at the end of the NCO's longest path from ``u_timing_loop.symbol_step_q``. The path at
global route, read with ``report_checks`` on the stage's database:

.. code-block:: text

   u_timing_loop.symbol_step_q[6]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)              426.1
   ... 19 cells of the NCO's adders ...
   _124905_/Y (XOR2x2_ASAP7_75t_SL)     fanout 1  21.3 fF  124.0 ps slew       1175.8
   u_interpolator.select_int1_q[3]$_DFF_P_/D  wire 27.2 ps                     1203.0
   library setup time                                                          -41.4
   slack (VIOLATED)                                                            -73.7

The last gate drives 21.3 fF: the register stood at (87.4, 28.4) um and its driver at (50.1, 108.5)
um. The index is held in two copies, and the bits of ``select_int1_q[5:3]``, which select for the
Y-polarization converters, had been pulled to those converters. The same registers' outputs had 250
to 395 ps of slack. Bits 0 to 2, placed beside the logic, read -10 to -26 ps, so the logic alone is
close to the period and the wire decides.

Fix
---

The repair stage now moves each ``select_int[01]_q`` register onto its driver's place before
``repair_design``, and the stage's detailed placement legalizes it (``flow/repair.tcl``). The long
wire is then on the path out of the register, which has the slack for it. Run 31 is the flow from the
repair stage on with that change.
