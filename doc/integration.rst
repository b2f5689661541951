Renfrew-EQ integration notes
============================

Renfrew-EQ is delivered as one flat hard block, ``renfrew_eq``, with an L-shaped outline that leaves
the southwest corner to the SerDes PHY. ``make views`` builds the hand-off views from the final
database into ``build/flow/views/``. The figures below are those of run 29, ``make signoff`` from an
empty build folder in a clean clone of release 1.1, unless another run is named. Release 1.1.3's
views come from run 33, whose figures are in ``runs/r33_release_1_1_3.rst``.

Release 1.1 changes the tap update's engine and derives the outline again from its own netlist. For
integration that changes the outline and the notch, every pin's position (not its order, edge or
layer), the LEF, the timing models, the power and the IR share. The PHY's size is not given in the
block's specification, so whether it fits the smaller notch is for integration to confirm.

Release 1.1.1 mends faults of release 1.1's RTL and keeps its outline, notch, pins and grid. For
integration it adds the path from ``hresetn`` to ``hreadyout`` (`What the timing models leave out`_)
and new timing models, LEF and netlist from run 31's layout.

Release 1.1.2 mends the deskew search and keeps release 1.1.1's outline, notch, pins, grid,
constraints and port behaviour. After a lane's reset the alignment returns within 216 + 18I core
cycles of that lane's relock (*Renfrew-EQ specification*, Search and release). Its timing models,
LEF, netlist and SPEF come from run 32's layout, with 130.0 mW at SS with the workload and a static
IR drop of 11.7 mV on VDD and 11.9 mV on VSS, within the block's share.

Release 1.1.3 mends the re-centre of the timing loop at lock and keeps release 1.1.2's outline,
notch, pins, grid, constraints and port behaviour. A locked loop at 1.125 GBd no longer drops a
symbol after a lock that comes while the acquisition loop is still moving, so ``DROPS`` stays at 0
there (*Renfrew-EQ specification*, Acquisition to tracking). Its timing models, LEF, netlist and SPEF
come from run 33's layout, with 129.8 mW at SS with the workload and a static IR drop of 11.0 mV on
VDD and 11.8 mV on VSS, within the block's share.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die, bounding box
     - 240.192 x 160.110 um (38,457.1 um2); release 1.0.1: 241.002 x 160.650 um (38,717.0 um2)
   * - notch at the southwest corner, left to the PHY
     - 84.078 x 72.090 um, free on every layer; release 1.0.1: 84.348 x 72.360 um
   * - core margin inside the die
     - 2.16 um
   * - top metal of the block
     - M9 (supply straps only); signals on M2 to M7

The PHY's four lanes face the notch in its lane order around the inner corner. Lanes 0 (XI) and 1
(XQ) are on the notch's north edge, lane 0 at the west end and lane 1 next to the corner. Lanes 2
(YI) and 3 (YQ) are on the notch's east edge, lane 2 at the north end and lane 3 south of it.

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
     - the block's constraints of both modes, which read alone: no file is sourced and no path is
       named (below, Constraints at the top)
   * - ``renfrew_eq_pins.csv``
     - every signal pin with its edge, layer and position, in the order of each edge. The committed
       pin order is ``doc/pins.rst``.

Pins and supplies
-----------------

``doc/pins.rst`` lists every pin with its edge, layer, position and order along its edge, generated
from run 29's final DEF (release 1.1). Each pin keeps release 1.0.1's edge, layer and order, and its
position scales with the edge. Every input is driven at the boundary by the equivalent of
``BUFx2_ASAP7_75t_R`` and every output sees 10 fF, as the constraints state.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 22 10 68

   * - edge
     - layer
     - pins
   * - notch, north edge
     - M5
     - lanes 0 and 1, each ``rx_validN``, ``rx_dataN[0:32]``, ``rx_clkN``, ``rx_rst_nN``,
       ``rx_dataN[33:65]``
   * - notch, east edge
     - M4
     - lanes 2 and 3, in the same order from north to south
   * - north edge
     - M5
     - the AHB group over the west half of the main body, split around ``clk_core`` and
       ``core_rst_n`` at the middle of the edge, and the test pins (``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``) at its east end
   * - east edge
     - M4
     - ``eq_valid`` and ``eq_data`` above the snapshot column
   * - top face
     - M9
     - ``VDD`` and ``VSS`` straps

VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch of 7.2 um, and the macro grids' M9
straps, 0.4 um wide at a pitch of 2 um over each macro, 168 straps in all. The top's grid joins them
from above. With every one of these pins an ideal source, sign-off read a static drop at SS of
11.2 mV (1.78%) on VDD and 11.8 mV (1.88%) on VSS in run 29. Release 1.0.1's note gave the top's grid
and bumps 3.6 mV on VDD and 2.5 mV on VSS at the block's pins, built on its 12.1 and 13.2 mV. That
share stands, and ``make check-ir-share`` holds the block to 12.1 and 13.2 mV. The power with the
bench's workload is 129.8 mW at SS, 90.8 mW of it in the macros.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 22 24

   * - clock
     - period
     - registers
     - insertion, SS (run 29)
     - relation
   * - ``clk_core``
     - 0.888889 ns
     - DSP, read sides, AHB links' core ends
     - 286.9 ps, 42.0 ps skew
     - asynchronous to all others
   * - ``rx_clk0`` to ``rx_clk3``
     - 3.555556 ns
     - one lane's write side each
     - 138.6, 126.1, 123.5, 148.4 ps
     - asynchronous to all others
   * - ``hclk``
     - 2.5 ns
     - AHB slave and register file
     - 200.9 ps
     - asynchronous to all others
   * - ``scan_clk``
     - 10 ns
     - every register, shift mode only
     - on all six clock ports
     - the only clock in ``shift``

``clk_core`` is frequency-locked to the lanes by the modem PLL, but its phase is unknown, so the
block treats it as asynchronous. The block's SDC times no path between the functional clocks except
through ``set_max_delay`` bounds of 700 ps with ``-ignore_clock_latency``, which sign-off checks inside
the block. The top needs no exception for the block's ports beyond the port budgets below.

Resets
------

Every reset is active low, asserted asynchronously and released through a two-flop synchronizer in
each domain that it reaches. A reset of one domain alone does the following at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - at the ports while asserted
     - afterwards
   * - ``core_rst_n``
     - ``eq_valid`` low. The lanes keep lock and the register file keeps its values.
     - the register file resends its configuration, the lanes realign on the next markers and
       ``eq_valid`` rises once the loop locks
   * - ``rx_rst_nN``
     - lane N's status clears. The alignment of all lanes drops, so ``eq_valid`` falls.
     - ``MARKER`` is resent to lane N, and the DSP restarts in acquisition at the next alignment
   * - ``hresetn``
     - ``hreadyout`` is high and ``hresp`` low at once, and a transfer completes with OKAY and no
       effect. The registers take their reset values, and the core and lanes keep running.
     - every link resends the configuration, so the core and lanes run on the reset values

Port budgets
------------

Each port's delay counts from the mean clock arrival at the registers that it meets, so the timing
models include the insertion delay of each tree.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - ``func``
     - ``shift`` (against ``scan_clk``)
   * - ``rx_dataN``, ``rx_validN``
     - 1.60 ns max, 0.10 ns min against ``rx_clkN``
     - 1.60 ns max, 0.10 ns min
   * - ``eq_data``, ``eq_valid``
     - 0.40 ns max, 0 min against ``clk_core``
     - 1.25 ns max, 0 min
   * - AHB inputs
     - 1.25 ns max, 0 min against ``hclk``
     - 1.60 ns max, 0.10 ns min
   * - AHB outputs
     - 1.25 ns max, 0 min against ``hclk``
     - 1.25 ns max, 0 min
   * - ``scan_in``, ``scan_out``
     - a quarter of the chain clock's period, 0 min
     - 3.0 ns max, 0 min
   * - resets
     - 700 ps to the synchronizers, latency ignored, no hold check
     - 3.0 ns max, 0 min (synchronizers bypassed)

Constraints at the top
----------------------

The committed constraints (``constraints/``) take each port budget from the sign-off tool's helper,
which finds, on the layout being timed, the register clock pin nearest the mean clock arrival of the
budget's clock at every corner. The hand-off SDC of each mode (``make views``) is the committed text
with that helper replaced by the pins that it chose on the final layout, in one session with the
final parasitics at SS, TT and FF, and with ``set_propagated_clock [all_clocks]``, which the
helper set. It sources no file and names no path, so it reads alone in a bare OpenSTA session or any
timer that reads Tcl SDC. ``make views-checks`` reads it so with the views' netlist and parasitics
and the kit's Liberty of each corner, and holds its worst setup and hold slack to sign-off's on the
same layout within 1 ps, per mode and corner (below, Checks of the views).

Each budget is a ``set_input_delay`` or ``set_output_delay`` with ``-clock CLOCK -reference_pin PIN``,
where ``PIN`` is the clock pin of the chosen register. The timer counts the delay from the arrival of
``CLOCK``'s edge at ``PIN``, which is the clock's latency through the block's tree to that register at
the corner being timed, so each budget already holds the tree's insertion delay, and the top adds
no latency of its own for the block's registers.

.. list-table:: Budgets by port and clock
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - ``func``
     - ``shift``
   * - ``rx_dataN``, ``rx_validN``
     - inputs against ``rx_clkN``
     - inputs against ``scan_clk``
   * - ``eq_data``, ``eq_valid``
     - outputs against ``clk_core``
     - outputs against ``scan_clk``
   * - AHB inputs and outputs
     - against ``hclk``
     - against ``scan_clk``
   * - ``scan_in[i]``, ``scan_out[i]``
     - chains 0 to 10 against ``clk_core``, 11 to 14 against ``rx_clk0`` to ``rx_clk3``, 15 against
       ``hclk``
     - against ``scan_clk``
   * - resets
     - no clock: ``set_max_delay 700 -ignore_clock_latency`` to the synchronizers, hold false
     - inputs against ``scan_clk``

The clocks are created on their ports, ``scan_clk`` on all six clock ports in ``shift``. The
reference pins are chosen anew with each layout, so the hand-off SDC goes with the netlist and
parasitics of the same release and no other.

The kit's sequential Liberty gives the clock gates' falling CLK to GCLK arc the condition ``(ENA) +
(!ENA * SE)``. With ``scan_en`` held at 1 in ``shift``, OpenSTA then passes no clock through a gate,
and the registers behind the gates go untimed: on run 24 a bare session so read ``shift`` hold 11.81
ps (SS) and 4.68 ps (TT) above sign-off. The block's sign-off, its flow and the views' check read the
library with that condition taken out (``flow/kit_liberty.tcl``), and the top times ``shift`` the same
way. ``func`` holds ``scan_en`` at 0 and is not affected.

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
- The timing of the path from ``hresetn`` to ``hreadyout``. A falling ``hresetn`` drives
  ``hreadyout`` high through logic alone, as AMBA 3 AHB-Lite allows during reset. The constraints
  set that path false, and each model carries it as a combinational arc, so a top that ties
  ``hready`` to ``hreadyout`` holds its masters in the same reset rather than time it.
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
   * - ``check-views-sdc``
     - ``renfrew_eq_func.sdc`` and ``renfrew_eq_shift.sdc``, each read alone in a bare OpenSTA
       session (``sta``) with ``renfrew_eq.v``, ``renfrew_eq.spef`` and the kit's Liberty of one
       corner, against sign-off's worst setup and hold slack of that mode and corner on the same
       layout (``report.json`` of the whole run): within 1 ps, at SS, TT and FF. The clock gates'
       Liberty is read without its ``SE`` condition, as sign-off reads it. An SDC that sources a file
       or names a path fails before it is timed.
   * - ``check-hand-off-paths``
     - every view file, the GDS and the gzip-free Liberty, SPEF and netlist included, read whole for
       an absolute path (a ``/`` after no name character, leading a folder name and another ``/``):
       none may name one.

On run 29's final database and views (release 1.1), with run 29's sign-off parasitics and report,
every check passed. The pin table matched the final DEF exactly (433 signal pins, 168 straps), the
abstract passed with 435 pins and 2,652,542 wire and via shapes on M1 to M7 inside its
obstructions, each corner's model and early copy matched flat timing with a worst difference of
0.00 ps, and each mode's SDC, read alone, gave sign-off's worst setup and hold within 0.42 ps
(``func``: +11.93 and +25.44 ps at SS, +230.51 and +16.56 ps at TT, +341.83 and +10.42 ps at FF).
No view named a path.

On run 24's final database and views (written at commit f4fa313), with run 24's sign-off parasitics
and report, every check passed. The pin table matched the final DEF exactly and the placed database
within 24 nm (433 signal pins, 148 straps). The abstract passed with 435 pins and 2,588,381 wire and
via shapes on M1 to M7 inside its obstructions. Each corner's model and early copy matched flat timing
in all 860 figures, 24 of them the reset inputs', with a worst difference of 0.00 ps at SS, TT and FF.
Each mode's SDC, read alone, gave sign-off's worst setup and hold within 0.01 ps at every corner
(``func``: +12.85 and +23.24 ps at SS, +221.47 and +16.29 ps at TT, +322.77 and +7.34 ps at FF;
``shift``: +4,664.50 ps setup at SS, +4,970.37 ps at TT, +5,141.04 ps at FF, hold as in ``func``), and
no view named a path. Release 1.0's views (run 23) were never held to the last two checks, which
came with release 1.0.1.

The checks were first run on run 17's final database, its views and its sign-off parasitics. The pin table,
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
measures them on run 29's final database with sign-off's extracted SS parasitics.

.. list-table:: Gray buses, run 29, SS (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - bus
     - longest bit
     - shortest bit
     - spread
   * - lane 0 write pointer
     - 86.3
     - 83.2
     - 7.2
   * - lane 1 write pointer
     - 101.3
     - 81.0
     - 28.4
   * - lane 2 write pointer
     - 90.3
     - 81.9
     - 5.4
   * - lane 3 write pointer
     - 86.7
     - 81.3
     - 18.4
   * - lane 0 read pointer
     - 109.3
     - 88.6
     - 17.3
   * - lane 1 read pointer
     - 99.6
     - 85.9
     - 7.9
   * - lane 2 read pointer
     - 109.5
     - 87.5
     - 22.1
   * - lane 3 read pointer
     - 105.6
     - 87.6
     - 35.2

Each elastic buffer holds 64 words. The PHY may deliver up to 3 data blocks fewer than 8/9 per lane
cycle over any interval, and the alignment releases the lanes with a lead of 6 data blocks on the
latest lane, which covers the 4.5 blocks that it can fall behind. The earliest lane then peaks at 36
words with 24 blocks of lane-to-lane skew, below the search limit of 48. The bench's
``deskew_ahead`` and ``deskew_behind`` runs apply 24 blocks of skew each way (27 lane cycles, 96 ns)
with idle slots after the markers, and in run 29 the output matched the reference model bit for bit
over 9,064 and 3,024 symbols. ``checks/deskew.py`` reads these figures from the bench logs.

Test
----

Sixteen scan chains, each within one clock domain, run from ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 10 on ``clk_core`` (738 or 739 flops each in run 29), 11 to 14 on the lane clocks (311 each)
and 15 on ``hclk`` (829). In shift mode ``scan_en`` and ``test_mode`` are held high and one clock,
``scan_clk``, drives all six clock ports at 100 MHz. Every chain inverts at each stage, since the
scan flops have only an inverted output. ``checks/scan_shift.py`` shifts a pattern through every
chain of the database's netlist, and all 16 passed in run 29.

What is open
------------

- The timing models hold ``func`` only, and the reset inputs' latency-ignoring bound has no arc in
  them, as described above.
- The macros' Liberty is typical only, so every arc through a macro is an estimate with a 10%
  derate.
- An ECO round routes only the nets that it changed, and keeps the wires of the others (the default
  since commit cd1a649). That route has gone through fill and sign-off three times: run 21's trial (three
  hold buffers, 5 of 91,885 kept wires changed by the router) and run 24's own round (one hold
  buffer, 69 nets routed again, 2 of 92,162 kept wires changed); release 1.0.1's trial of 23 cells
  (1 of 92,130 kept wires changed) passed its own sign-off with the layout frozen.
- Sign-off's DRC runs on a draw of the die's windows. Release 1.1's GDS passed the default draw in
  run 29 (85 of 425 windows); the draws at record 25's seeds were not all run on it (record 29
  gives how many), so its windows that no draw held are not yet listed. On release 1.0.1's layout
  47 draws passed and held 374 of 425 windows (record 25).
- Release 1.1 gained its run 29 ECO round (two buffers on one net); the ECO trial's configuration
  was not run on release 1.1's database.
- Release 1.1's static IR drop is within the block's share (11.2 and 11.8 mV against 12.1 and 13.2
  mV) but its worst point is at clock cells that the tree gathers on one rail of the west arm, so
  another layout of the block can read a different drop there.
