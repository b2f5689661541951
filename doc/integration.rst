Renfrew-EQ integration notes
============================

Renfrew-EQ is delivered as one flat hard block, ``renfrew_eq``, with an L-shaped outline that leaves
the southwest corner to the SerDes PHY. ``make views`` builds the hand-off views from the final
database into ``build/flow/views/``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``renfrew_eq.gds``
     - the layout, streamed with the layer map of the platform's KLayout technology file. The ten
       register-file and RAM cells are empty, because the kit has no layout for them.
   * - ``renfrew_eq.lef``
     - the abstract. ``SIZE`` is the bounding box, and the obstructions on every layer up to M9 are
       cut to the L, so the notch is free for the PHY on all layers. The Pad layer carries nothing of
       the block and is not obstructed.
   * - ``renfrew_eq_SS.lib``, ``renfrew_eq_TT.lib``, ``renfrew_eq_FF.lib``
     - timing models of the functional mode, one corner each, written from the extracted layout.
       They carry no OCV derate and no driving cell, so the top applies its own. The macros' views
       are typical only, so every arc through a macro is an estimate.
   * - ``renfrew_eq_SS_early.lib``, ``renfrew_eq_TT_early.lib``, ``renfrew_eq_FF_early.lib``
     - the same models with the earliest clock-to-output of each output, for hold analysis at the
       top (``read_liberty -min``)
   * - ``renfrew_eq.v``
     - the final netlist, without tap, fill and decap cells
   * - ``renfrew_eq.spef``
     - parasitics extracted with the platform's rules, which have one corner
   * - ``renfrew_eq_func.sdc``, ``renfrew_eq_shift.sdc``
     - the block's constraints of both modes
   * - ``renfrew_eq_pins.csv``
     - every signal pin with its edge, layer and position, in the order of each edge. The committed
       pin order is ``doc/pins.rst``.

Pins and supplies
-----------------

The lane pins sit on the two inner edges of the notch in the PHY's lane order: lanes 0 and 1 on the
notch's north edge on M5, lanes 2 and 3 on its east edge on M4, each lane's clock in the middle of
its group. The AHB group, ``clk_core``, ``core_rst_n`` and the test pins are on the north edge on M5,
and ``eq_data`` and ``eq_valid`` on the east edge on M4. Every input is driven at the boundary by the
equivalent of ``BUFx2_ASAP7_75t_R`` and every output sees 10 fF, as the constraints state.

VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um, and the macro grids' M9
straps, 0.4 um wide at a pitch of 2 um over each macro. The top's grid joins them from above. With
every one of these pins an ideal source, sign-off read a static drop of 12.1 mV (1.92%) on VDD and
13.6 mV (2.16%) on VSS in run 16, so the top's grid and bumps may take 3.7 mV on VDD and 2.2 mV on VSS
at the block's pins before the block's 2.5% at SS is spent.

Clocks and crossings
--------------------

The six clocks are asynchronous to each other, and the block's SDC times no path between them except
through ``set_max_delay`` bounds of 700 ps with ``-ignore_clock_latency``. The top needs no exception
for the block's ports beyond the port budgets of the specification. Each port's delay counts from the
mean clock arrival at the registers that it meets, so the timing models include the insertion delay
of each tree.

What the timing models leave out
--------------------------------

Each model holds the port timing of the functional mode at one corner, as ``write_timing_model``
gives it from the final database with the constraints' clocks, uncertainties, case analysis, bounds
and loads. Its clock-to-output tables are set to the arrival that the same session times at the
constraints' 10 fF. A model holds one clock-to-output table per output and transition, which a timer
also reads for hold, so the latest arrival is in ``renfrew_eq_CORNER.lib`` and the earliest in
``renfrew_eq_CORNER_early.lib``. The top reads the early copy as the corner's minimum library
(``read_liberty -min``). On run 17's database they differ by up to 497 ps at SS, on ``hreadyout``
(793.5 ps and 296.5 ps).

The following are not in the models, and the top times them as described.

- OCV. ``write_timing_model`` sets the constraints' derates aside, so every arc is nominal. The top
  derates the block's clock-to-output arcs with ``set_timing_derate -cell_delay`` on its instance.
  The setup and hold constraints take no such derate, so the top keeps margin on the block's inputs
  for it. On run 17's final database the block's own 5% derates moved the flat setup and hold
  figures of the inputs by up to 21.6 ps at SS, 17.0 ps at TT and 14.2 ps at FF, and those of the
  reset inputs, timed as clocked inputs, by up to 26.8 ps, 19.2 ps and 15.1 ps (on ``core_rst_n``).
- The input drivers' slew. The constraints drive every input with ``BUFx2_ASAP7_75t_R``, but the
  models are written without it, since ``write_timing_model`` would count the driver's delay into
  every arc. Their setup and hold constraints are single values at a sharp input edge. With the
  driving cell, the flat figures of run 17 moved by up to 41.3 ps at SS (the hold figure of
  ``scan_in[5]``), 23.2 ps at TT and 14.4 ps at FF (that of ``scan_in[3]``). A top whose drivers are
  slower than ``BUFx2_ASAP7_75t_R`` times the block's inputs on the netlist and parasitics instead.
- The shift mode. The models hold ``scan_en`` and ``test_mode`` low. Shift is timed at the top on
  ``renfrew_eq.v`` and ``renfrew_eq.spef`` with ``renfrew_eq_shift.sdc``.
- The bounds of the crossings and the resets. The 700 ps bounds between the block's clocks lie inside
  the block, are met at its sign-off and have no arc in the models. The block's SDC bounds each reset
  input by 700 ps with ``-ignore_clock_latency``, and the block's sign-off checks that bound, but a
  Liberty constraint counts from the clock at the block's pin. The models therefore hold each reset
  input as a ``setup_rising`` constraint on its release (rising) edge against every clock that its
  synchronizers use. The constraint is the latest arrival at a synchronizer's recovery check plus the
  recovery time, less that tree's insertion delay at the synchronizer. Removal has no arc, since the
  SDC sets hold from the resets false. Read under the block's own bound, the models are optimistic by
  the insertion delay: in run 17 by up to 209 ps against ``clk_core`` at SS, 166 ps at TT and 142 ps
  at FF. The top times the reset inputs as clocked inputs against these constraints, or keeps the
  700 ps bound on the block's netlist and parasitics.

Checks of the views
-------------------

``make views-checks``, which ``make signoff`` runs after the whole sign-off, holds the views to the
final database. ``make views-checks-bad`` shows each check failing on a planted bad view from
``tests/cases/``. CI runs the pin-order check alone (``make pin-order``) on the placed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what is compared
   * - ``check-pin-order``, ``check-pin-order-final``
     - ``doc/pins.rst`` against the placed database (in CI) and against the final DEF: the same
       signal pins, each on the same edge and layer and in the same order along it, within 24 nm of
       its place, and the same supply straps, unmoved. The straps are made by the power grid stage,
       which comes before placement, so the placed database has them; an earlier database fails.
   * - ``check-abstract``
     - ``renfrew_eq.lef`` against the final database: the size of the die's bounding box, no pin
       or obstruction in the notch on any layer, every pin with its shapes, layer, edge and
       direction, VDD and VSS on M9 as in the database, every wire and via of every net on M1 to M7
       inside the obstructions of its layer, and no obstruction on a layer where the block has
       nothing
   * - ``check-timing-models``
     - each corner's model and early copy against flat timing of the final database with sign-off's
       parasitics of that corner and ``renfrew_eq_func.sdc``, in sessions of their own: every port
       with its direction, its related clocks and clock pins marked as clocks, and for every port
       and clock the setup and hold figures of the inputs and the latest and earliest clock-to-output
       of the outputs, within 2% of the flat figure or 5 ps. Both sides read the SDC as the views
       do, with the driving cells left out, and the flat side leaves out the derates, which the
       models do not carry. The figures are times against the clock edge at the block's pin, so the
       input delays do not enter them. Both sides time the reset inputs without their 700 ps bound,
       as inputs at 0 ps against each clock that their synchronizers use, so that the flat figure is
       the recovery check that the model's constraint holds.

The checks were run on run 17's final database, its views and its sign-off parasitics. The pin table,
generated from run 17's final DEF, matched it exactly and the placed database within 24 nm (433 signal
pins, 148 straps). Run 17's abstract failed on its Pad obstruction, which covers the whole L with
nothing of the block beneath. The abstract that the ``flow/views.tcl`` of commit deb5d38 writes from the
same database passed, with 435 pins and 2,591,915 wire and via shapes on M1 to M7, all inside the
obstructions.

The timing check of commit 9a0deb6 compared 860 figures per corner, 24 of them the reset inputs' setup
figures. The table gives the worst difference of the model from the flat figure, for run 17's models as
delivered (which had no early copy, so hold at the top read their latest clock-to-output) and for the
models that the ``flow/views.tcl`` of commit deb5d38 writes from the same database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - setup, reset inputs (both)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - setup of the other inputs, hold (both)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - latest clock-to-output, run 17
     - -9.0 ps
     - -10.9 ps
     - -12.8 ps
   * - earliest clock-to-output, run 17
     - +483.9 ps
     - +334.1 ps
     - +245.8 ps
   * - latest and earliest clock-to-output, deb5d38
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - figures outside the limit, run 17
     - 76
     - 75
     - 74
   * - figures outside the limit, deb5d38
     - 0
     - 0
     - 0

Each reset figure, flat and in the model, is the model's constraint plus the clock's setup
uncertainty, within 0.01 ps. The worst latest clock-to-output of run 17 is on ``eq_data[1]``, and the
worst earliest on ``hreadyout``. Every figure of run 17's models left outside the limit is a
clock-to-output figure, and the models of deb5d38 pass at every corner. The planted bad views are a
pin table with lane 1's clock and reset pins exchanged (4 misses), an abstract whose M5 obstruction
covers the bounding box (6,103 um2 in the notch) and the SS model in place of the FF one (431 misses,
83 of them latest clock-to-output figures).

Gray-bus and deskew figures
---------------------------

Each elastic buffer's write and read pointers cross as 7-bit Gray counts through two-flop
synchronizers that sit beside the buffer, so no Gray bus crosses the bend of the L. The specification
holds each bus to 700 ps of delay and 100 ps of spread across its bits. ``checks/gray_buses.tcl``
measures them at the slow corner. On the final database of run 16, with sign-off's extracted SS
parasitics, the longest bus delay is 128.5 ps and the widest spread 47.5 ps, both on lane 2's write
pointer.

The bench's ``deskew_ahead`` and ``deskew_behind`` runs apply 24 blocks of lane-to-lane skew each way
(27 lane cycles, 96 ns) with idle slots after the markers, and the output matches the reference model
bit for bit over 3,000 symbols or more. ``checks/deskew.py`` reads these figures from the bench logs.

Test
----

Sixteen scan chains, each within one clock domain, run from ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 10 on ``clk_core``, 11 to 14 on the lane clocks and 15 on ``hclk``. In shift mode ``scan_en`` and
``test_mode`` are held high and one clock, ``scan_clk``, drives all six clock ports at 100 MHz. Every
chain inverts at each stage, since the scan flops have only an inverted output. ``checks/scan_shift.py``
shifts a pattern through every chain of the database's netlist.
