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
     - the abstract. ``SIZE`` is the bounding box, and the obstructions on every layer are cut to the
       L, so the notch is free for the PHY on all layers.
   * - ``renfrew_eq_SS.lib``, ``renfrew_eq_TT.lib``, ``renfrew_eq_FF.lib``
     - timing models of the functional mode, one corner each, written from the extracted layout.
       They carry no OCV derate and no driving cell, so the top applies its own. The macros' views
       are typical only, so every arc through a macro is an estimate.
   * - ``renfrew_eq.v``
     - the final netlist, without tap, fill and decap cells
   * - ``renfrew_eq.spef``
     - parasitics extracted with the platform's rules, which have one corner
   * - ``renfrew_eq_func.sdc``, ``renfrew_eq_shift.sdc``
     - the block's constraints of both modes
   * - ``renfrew_eq_pins.csv``
     - every signal pin with its edge, layer and position, in the order of each edge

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
