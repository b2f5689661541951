=========================
Renfrew-EQ specification
=========================

Renfrew-EQ is the joint timing-recovery and 2x2 butterfly equalizer of a coherent DP-QPSK
inter-satellite link modem. It receives one 64b/66b lane from the SerDes PHY for each converter of a
quad 2.25 GS/s ADC (XI, XQ, YI, YQ) and delivers one equalized dual-polarization symbol per valid
cycle to carrier recovery, at 1.10 GBd nominal and 1.125 GBd at most. The block is one flat design
in ASAP7 with the top module ``renfrew_eq``, a core clock of 1.125 GHz, ten SRAM macros and about
50,000 placed instances. Its ports, registers and bus behaviour are given in *Renfrew-EQ interface*.

Data flow
=========

Each lane checks its sync headers and alignment markers on its own recovered clock and writes its
blocks into an elastic buffer. The core side reads the four buffers in lockstep once their markers
line up, and a gearbox turns each block of nine samples into two samples per converter per core
cycle. The interpolator resamples this stream at the phase that the timing loop selects and gives,
for each symbol, an on-time sample and a mid sample half a symbol later for every converter. The
butterfly filters these into one symbol per polarization, which leaves the block at the east edge.

Timing recovery uses two detectors that drive one loop filter and NCO. In acquisition the butterfly
holds fixed prefilter taps, and the histogram detector turns its four filter sums into one timing
error per window. In tracking the dispersion-minimization detector forms one error per symbol from
the interpolator's output, ahead of the butterfly, and the butterfly uses taps that the tap-update
engine adapts from snapshots of its input and output.

.. list-table:: Rates
   :header-rows: 1
   :widths: 26 40 34

   * - point
     - rate
     - per core cycle
   * - ADC, each converter
     - 2.25 GS/s
     - 2 samples
   * - lane, each
     - 281.25 MHz, 66-bit blocks of 9 samples, 250 M data blocks/s (8 of 9 slots)
     - 2/9 of a block
   * - elastic buffer read, each lane
     - one word every 4 or 5 core cycles, 4.5 on average
     - 2/9 of a word
   * - gearbox output
     - 2.25 GS/s per converter
     - 2 samples per converter (56 bits)
   * - interpolator output
     - twice the symbol rate per converter
     - on-time and mid sample per converter, or none
   * - butterfly and ``eq_data``
     - 1.10 GBd nominal, 1.125 GBd at most
     - at most one symbol (32 bits)
   * - histogram update
     - one per acquisition symbol
     - at most one
   * - snapshot capture
     - one 128-bit word per tracking output
     - at most one

The core clock is exactly four times the lane clock and half the ADC rate. The read side therefore
takes a fixed two samples per converter in every cycle and needs no flow control. When the next
symbol is not yet covered by the sample window the NCO skips a cycle, and ``eq_valid`` is low in that
cycle. At 1.10 GBd this happens in one cycle of 45 (1.10/1.125 = 44/45). At 1.125 GBd there is
no rate headroom, so the NCO produces a symbol in every cycle once the loop has locked.

Units
=====

Each unit is one module in one file. SRAMs, clock gates, synchronizers and reset synchronizers are
used only through the wrappers ``elastic_ram``, ``hist_ram``, ``snapshot_ram``, ``clock_gate``,
``sync_bits``, ``reset_sync`` and ``cdc_bus``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - unit
     - instance
     - clock
     - function
   * - ``lane_rx``
     - ``u_lane_rx0`` to ``u_lane_rx3``
     - ``rx_clkN``
     - sync headers and block lock, marker checks, elastic buffer write side, error counters
   * - ``lane_align``
     - ``u_lane_align``
     - ``clk_core``
     - read sides of the four buffers, deskew on markers, gearbox
   * - ``interpolator``
     - ``u_interpolator``
     - ``clk_core``
     - sample window, phase select, 4-tap 64-phase coefficient table for four converters
   * - ``detector_dm``
     - ``u_detector_dm``
     - ``clk_core``
     - per-symbol dispersion-minimization error for tracking
   * - ``timing_loop``
     - ``u_timing_loop``
     - ``clk_core``
     - loop filter, NCO, tap-centroid bias, lock detection and mode control
   * - ``butterfly``
     - ``u_butterfly``
     - ``clk_core``
     - 2x2 complex T/2-spaced FIR with ``TAPS`` taps per filter, active and shadow tap sets,
       acquisition prefilter
   * - ``detector_hist``
     - ``u_detector_hist``
     - ``clk_core``
     - odd and even powers, 1,024-bin histogram in two ping-pong banks, error per window
   * - ``tap_update``
     - ``u_tap_update``
     - ``clk_core``
     - snapshot capture, constant-modulus gradient, shadow tap load
   * - ``ahb_regs``
     - ``u_ahb_regs``
     - ``hclk``
     - AHB-Lite slave, register file, handshakes to the core and lane domains
   * - ``output_stage``
     - ``u_output_stage``
     - ``clk_core``
     - ``eq_data`` and ``eq_valid`` registers at the east edge

The parameter ``TAPS`` sets the taps per butterfly filter and sizes the butterfly and the tap-update
engine. It is odd, and 3 or 5 were allowed, whichever brings the placed instance count nearest
50,000. It is 3, because the first synthesis at 3 already gives more than 50,000 instances and 5
would only move the count further away. The reset values of the loop registers are tuned for
``TAPS`` = 3 and must be tuned again for 5. Throughput does not depend on ``TAPS``, and the
butterfly's pipeline is built for ``TAPS`` = 5, so the choice moves no stage boundary. With
``TAPS`` = 3 the butterfly has twelve complex multipliers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 16 12 12

   * - use
     - count
     - macro
     - size (um)
     - write clock
     - read clock
   * - elastic buffer, one per lane
     - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``rx_clkN``
     - ``clk_core``
   * - histogram, two banks of two
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ``clk_core``
     - ``clk_core``
   * - snapshot, ping-pong
     - 2
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``clk_core``
     - ``clk_core``

The macros take 4,869 um2. The kit ships no usable simulation model for them, so the project has a
behavioural model of each. Enables are active high. A register file writes at the rising edge of its
write clock where both the write enable and the bit's mask are set, and registers its read data at
the rising edge of its read clock when the read enable is set, holding it otherwise. A read of the
word written at the same edge returns the old data. The 256x128 RAM either writes or reads at each
enabled edge, and its read data holds during a write. Every pin is on the macro's west edge on M4,
which runs horizontally, so a macro is placed R0 or MY and never turned by 90 degrees.

Floorplan and clocking
======================

Outline
-------

The die is L-shaped around the PHY. The bounding box is W by H with W:H = 1.5, and the PHY's notch
takes 0.35 W by 0.45 H at the southwest corner. Utilization is the standard-cell and macro area over
the area of the L-shaped core, which is inset by 2.16 um (eight rows, 45 M4 tracks) on every side of
the die. The L keeps 1 - 0.35 x 0.45 = 0.8425 of the box.

The outline is derived from the netlist of the frozen RTL at 53% starting utilization, and is fixed
from then on. The core area follows from the synthesized cell and macro area A\ :sub:`synth`, and W
and H from the core area with the margin:

.. math::

   A_{core} = \frac{A_{synth}}{0.53}, \qquad
   1.2638\,H^2 - 10.8\,H + 18.66 = A_{core}, \qquad
   W = 1.5\,H

H is then rounded up to a whole row (0.27 um), W up to a whole site (0.054 um), and the notch to the
nearest whole sites and rows. ``scripts/outline.py`` gives the figures for a synthesized area.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.0 and 1.0.1
   * - frozen RTL, run
     - commit dbfccb0, run 29
     - commit c5635da, run 16
   * - synthesized cell and macro area
     - 16,213.1 um2
     - 16,346.9 um2
   * - die W x H
     - 240.192 x 160.110 um
     - 241.002 x 160.650 um
   * - bounding box area
     - 38,457.1 um2
     - 38,717.0 um2
   * - notch W x H
     - 84.078 x 72.090 um
     - 84.348 x 72.360 um
   * - core margin
     - 2.16 um
     - 2.16 um
   * - area of the L-shaped core
     - 30,685.3 um2
     - 30,897.1 um2

Release 1.1 changed the tap update's engine, so its outline was derived again from its own netlist by
the same rule. Pins keep their order, sides and spacing rules, and only their positions scale with
the edges.

The floorplan takes these figures as they stand and reports the starting utilization over the L
against 53%. The floorplan check holds the die, the notch and the margin to this table and the
starting utilization to 53% +- 0.5%, so a netlist that has grown out of the outline stops the flow
before placement. The die is the six-point L polygon itself. Floorplan, power grid, detailed router
and stream-out all accept it, so the notch needs no blockage.

The first sizing, before any RTL, assumed 5,300 um2 of cells and gave a box of about 185 x 123 um.
At ``TAPS`` = 3, the smallest value allowed, the design has 82,340 placed cells (run 16) against the
50,000 planned.

Regions
-------

The lane clocks and elastic buffers sit at the notch's inner corner. The butterfly's multipliers and
the interpolator's fan-out take the middle of the L, so the eight Gray buses stay beside their
buffers and only the deskewed sample stream crosses the bend.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - west arm, west of 0.35 W and north of 0.45 H
     - lanes 0 and 1 with their buffers upright at the inner corner, and the histogram's four macros
       flush with the north edge as two pairs facing each other across ``detector_hist``
   * - south arm, east of 0.35 W and south of 0.45 H
     - lanes 2 and 3 with their buffers at the inner corner
   * - snapshot column, about 60 um wide at the east edge, from the south edge to about 88 um
     - the two snapshot RAMs upright and flush with the south edge, facing each other across
       ``tap_update``
   * - main body, east of 0.35 W and north of 0.45 H, less the snapshot column
     - ``lane_align`` at the inner corner, interpolator and ``detector_dm`` with ``timing_loop``
       beside them, butterfly at the centre, the front end of ``detector_hist`` after the butterfly,
       ``ahb_regs`` at the north edge, ``output_stage`` at the east edge above the snapshot column

The snapshot RAMs are 84 um tall and the south arm only about 55 um, so they get a column of their
own. Flush with the south edge they rise about 29 um above the south arm, into the column's share of
the main body's height. The free area of every region is measured at the first floorplan.

Macros
------

Every macro is placed R0 or MY with a keep-out of 2.16 um, in which rows are cut.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - instances
     - orientation
     - place
   * - ``u_elastic_ram0``, ``u_elastic_ram1``
     - MY
     - west arm on the notch's north edge, lane 1 next to the corner, 12 um channel in front
   * - ``u_elastic_ram2``, ``u_elastic_ram3``
     - R0
     - south arm beside the notch, 12 um channel in front
   * - ``u_hist_ram0`` to ``u_hist_ram3``
     - MY even, R0 odd
     - flush with the north edge of the west arm, each bank (0 and 1, 2 and 3) a facing pair across
       its channel
   * - ``u_snapshot_ram0``, ``u_snapshot_ram1``
     - MY, R0
     - flush with the south edge in the snapshot column, facing each other across ``tap_update``

Pins
----

Lane pins follow the PHY's lane order around the inner corner. Lanes 0 (XI) and 1 (XQ) are on the
notch's north edge on M5, lane 0 at the west end and lane 1 next to the corner. Lanes 2 (YI) and 3
(YQ) are on the notch's east edge on M4, lane 2 at the north end and lane 3 south of it. Within a
lane the order is ``rx_validN``, ``rx_dataN[0]`` to ``[32]``, ``rx_clkN``, ``rx_rst_nN``, then
``rx_dataN[33]`` to ``[65]``, so the clock pin is in the middle of its group. On the north edge (M5)
the AHB group sits over the west half of the main body, split around ``clk_core`` and ``core_rst_n``
at the middle of the edge, and the test pins are at its east end. ``eq_valid`` and ``eq_data`` are on
the east edge (M4) above the snapshot column.

.. list-table:: Pin count against edge length (first sizing)
   :header-rows: 1
   :widths: 36 14 26 24

   * - edge
     - pins
     - length (um)
     - pitch (um)
   * - notch, north edge (lanes 0 and 1)
     - 138
     - 65
     - 0.47
   * - notch, east edge (lanes 2 and 3)
     - 138
     - 55
     - 0.40
   * - north edge (AHB, core, test)
     - 124
     - 185
     - 1.5
   * - east edge above the snapshot column
     - 33
     - 35
     - 1.1

A lane has 69 pins (66 data, valid, clock and reset). The finest pitch is about eight M4 or M5
tracks, so the lanes fit on the notch's edges with room for spacing between groups.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 16 30

   * - clock
     - source
     - period
     - setup uncertainty
     - drives
   * - ``clk_core``
     - port ``clk_core``
     - 0.888889 ns (1.125 GHz)
     - 27 ps
     - read sides, datapath, histogram, tap update, output
   * - ``rx_clk0`` to ``rx_clk3``
     - ports of the same names
     - 3.555556 ns (281.25 MHz)
     - 100 ps
     - the write side of one lane each
   * - ``hclk``
     - port ``hclk``
     - 2.5 ns (400 MHz)
     - 75 ps
     - AHB slave and register file
   * - ``scan_clk``
     - all six clock ports, shift mode only
     - 10 ns (100 MHz)
     - 100 ps
     - every register

Hold uncertainty is 8 ps on every clock. The functional clocks are asynchronous to each other.
``clk_core`` is frequency-locked to the lanes by the modem PLL, but its phase is unknown, so it is
treated as asynchronous.

The ``clk_core`` tree starts at the middle of the north edge and reaches every sink within 350 ps of
insertion with 80 ps of skew or less. Its wire runs on the upper signal layers. The SRAM clock pins
are taken off before the tree is built and hung on the register tree afterwards. Each lane tree
starts at its pin in the notch and the ``hclk`` tree at the north edge, each within 350 ps of
insertion. Clock gates, used through ``clock_gate`` around ``ICGx1_ASAP7_75t_R`` with the test enable
on ``scan_en``, gate the tap-update engine, the histogram evaluation and the shadow taps.

The trees are built by ``clock_tree_synthesis`` from SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells,
with the root at the port and the wire estimated as M5 (19 ohm/um against the platform's default of
51). Clock nets route on M4 to M7. The tree builder would give the SRAMs a macro tree of their own,
clocked well before the registers, so each macro clock pin is taken off before the tree is built.
Afterwards it gets a buffer of its own beside the pin, driven from the same net as the leaf buffer
of the nearest register on its clock, so the macro sees the insertion delay of the register tree
without loading a leaf net. The insertion delay of every tree and the skew of the ``clk_core`` tree
are measured over all register and macro clock pins, without the OCV derates, by
``checks/clock_trees.tcl``.

Routing and finishing
---------------------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only the cells' pins and rails, and M8
and M9 carry the grid. Global routing must leave no overflow before detailed routing starts, and
timing is repaired once more on global-route parasitics with incremental routing of the nets that
move. Before detailed routing every pin is moved along its edge onto the nearest track of its layer,
because the router cannot reach a pin between tracks on the die's edge. After detailed routing every
free site is filled with ``FILLER`` and ``DECAP`` cells, which
carry only the rails, and the GDS is streamed by KLayout with the layer map of the platform's
technology file. The register files have no layout in the kit, so their cells are empty in the GDS.

Crossings
---------

Each elastic buffer is a two-clock FIFO on its register file. Its write and read pointers are 7-bit
Gray counts (six address bits and a wrap bit) held in ``u_lane_rxN.wr_gray_q`` and
``u_lane_align.rd_gray_q``, and each crosses through a two-flop ``sync_bits``. The lanes therefore
have eight Gray buses. Each is bounded by ``set_max_delay 700`` ps with ``-ignore_clock_latency`` and
``set_false_path -hold``, and its bits must arrive within 100 ps of each other, which a project
script measures. The synchronizers sit beside their macro, so no Gray bus crosses the bend.

Configuration from the AHB domain and status from the core and lanes cross as held data under a
toggle handshake (``cdc_bus``). The data is qualified by the synchronized request, so a read never
tears. Every crossing keeps a bound of 700 ps at most, and none uses ``set_clock_groups`` or a false
path without ``-hold``.

Power
-----

The cell rails run on M1 and M2. The block's straps are on M8 and M9 alone, and the M9 straps are the
block's supply pins. The M9 straps are 1.6 um wide at a pitch of 7.2 um, with VDD and VSS
alternating every half pitch, and a via stack joins each rail to each strap of its net where they
cross. A stack keeps two cuts on each via layer, so that its landings on M3 to M8 are about 0.14 um
wide. A stack as wide as the strap would close 15% of the M3, M5 and M7 tracks in columns, and the
pins of the cells beneath them. The M8 straps are 1.6 um wide at a pitch of 21.6 um and run
horizontally, parallel to the rails, so each is opened around the via stacks of the other net, and
each starts half a row above a rail, so that its edge does not fall on the line of a rail's stack (a
20 nm jog there is shorter than M8 allows); a slice between two stacks ends at the strap's edge or at
least 40 nm inside it. The M8 straps cross the macros, since they join each macro grid to the block's
grid: without them the grid of a supply net falls into pieces joined only through the pins outside
the block.

The macros' supply pins do not lie on the rows, so the stacks of a macro grid land on M8 at the pins'
own heights, each landing 40 nm high. Where a strap's edge crosses such a landing of its own net,
the landing stands 35 to 37 nm beyond the strap, under M8's 40 nm minimum length: at a quarter pitch
from the core's edge the VDD straps' edges at 52.495 and 72.495 um crossed the snapshot RAMs' VDD
landings at 52.512 and 72.480 um, 32 places in all. A landing nearer to a strap's edge than M8's
40 nm spacing, outside it, is as bad. The straps' offset is therefore a quarter pitch (VDD) or three
quarters (VSS), half a row above a rail, moved by the fewest whole rows for which no strap edge of
either net crosses or comes within 40 nm of a landing of its own net; whole rows keep the rails'
stacks half a row from every edge. The grid stage searches the shifts from 0 up and down and stops
at the first that is clear; on this floorplan that is 16 rows (8.64 um). Where two openings of a
strap around the other net's M9 straps come closer than 80 nm, or an opening comes that close to the
strap's end, they are one opening, so that no M8 column narrower than the layer's 40 nm minimum
width stands between them (the macro grids' 2 um straps had left 12 and 36 nm columns beside the
openings). The grid stage stops on any M8 shape of the grid under 40 nm and on any strap edge that
meets a landing of its net. The M8 straps carry no current that the static analysis counts, since
every M9 strap is a supply pin, so the offset does not enter the drop: run 24, placed anew with this
grid, read 12.1 mV (1.93%) on VDD and 13.2 mV (2.10%) on VSS. Each macro has its own grid of M9 straps, 0.4 um wide at a 2 um pitch, on via
stacks from its M4 supply pins with at most two cut columns, so that their M7 landings stay within the
layer's 640 nm width. The block's M9 straps stop short of the macros, so the macro grid's M9 straps are
supply pins of the block as well, fed from above like the others; joined to the block's grid only
through the M8 straps that cross them, a histogram RAM's grid dropped 127 mV. On every side of a macro
the block's straps end inside the 2.16 um placement halo (the macro grid's own halo is 0.5 um), so
that the first row outside it has its stacks. Signals and clocks route on M2 to M7.

Static IR drop must be 2.5% or less on each rail at the slow corner, which is 15.75 mV at 0.63 V. The
analysis takes 4 mW for each register file and 6 mW for each 256x128 RAM, and the workload run gives
the activity of the cells. The block's supply enters at its M9 straps, all of which are pins, so the
drop is that of the rails and the stacks.

A rail point lies at most half a net's pitch from the nearest stack of its net along the row where
the row is fed from both sides, and the drop grows with the square of that distance and with the
row's current density. Where the row ends, at the die's edge, the notch's edge or a macro's halo, the
rail beyond the last stack is fed from one side, which is worth a span of twice its length. The
sign-off analysis of run 14 (131 mW, a pitch of 21.6 um) gives 6 to 10 mV for the worst cell of each
20 um square where rows are fed from both sides 10.8 um apart. It gives 15 to 37 mV where a row's
end lies 15 to 20 um beyond its last stack, and 71 mV in the rows just outside a macro's placement
halo, whose straps ended 1 um outside the grid's halo and left those rows without a stack for up to
60 um. The pitch therefore follows from the longest one-sided end, not from the interior. At 10.8 um
a net's strap lies at most 8.1 um from a row's end at the die's and notch's edges (an equivalent
half-span of 8.1 um), and the interior half-span is 5.4 um; scaled by the square of the span from
run 14's interior figure, that gives at most (8.1 / 10.8)^2 x 10 = 5.6 mV on the rails, and the stack
current halves with twice the stacks. Both are within the 15.75 mV limit with the remainder for the
macros' neighbourhood, which sign-off measures.

Run 15 (10.8 um, the macro grids' halo still 2.16 um at the sides and their straps 0.8 um at 4 um)
bears this out in the cell regions: 2 to 5 mV for the worst cell of each 20 um square. It left two
places over the limit. A register file's pins read 13.5 to 15.9 mV, its current entering through two
stacks of each net, so the macro straps are now 0.4 um wide at 2 um, which doubles the stacks. A row
beside a snapshot RAM read 16.7 mV where the side halo had cut the block's strap 2.9 um from the
macro, so the macro grid's halo is now 0.5 um on every side. Run 16 took this grid through
placement, routing and the whole sign-off: 12.1 mV (1.92%) on VDD and 13.6 mV (2.16%) on VSS, the
worst at cells below the histogram RAMs, with the macros' pins at 3.9 to 7.4 mV. The remainder to
the limit is 3.7 mV on VDD and 2.2 mV on VSS.

That worst point, in the west arm at about (28 to 31, 105) um, read 14.5, 12.1 and 16.5 mV on VDD in
runs 23 and 24 and in the four-filter engine's trial, so its drop rested on where clock-tree synthesis
put its leaves. In run 25 (release 1.0.1) the two rows that share the VDD rail at y = 105.03 um hold
18 leaf buffers of the core clock's register tree and 10 of its load cells between x = 4 and 40 um.
Each leaf switches its whole net every cycle, so that rail segment draws about 280 uA. It enters
through the two stacks at x = 21.06 and 31.86 um (118 and 158 uA), and the stack of two cuts a layer
is about 50 ohm from M9 to the rail: 5.9 and 7.8 mV at the stacks' feet, and 4.3 mV more along the
rail to the cell at x = 28.70 um (12.1 mV). The drop is therefore mostly the stacks', and grows with
the current of the cells between two stacks of a net. In run 28 the grid was built again on run 25's routed
database with the same cell powers, and sign-off's own analysis read each net:

.. list-table:: Static IR drop on run 25's placement, by grid
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - M9 pitch, cuts per via layer
     - VDD worst (mV)
     - VSS worst (mV)
     - VDD at the west arm (mV)
     - VSS at the west arm (mV)
   * - 10.8 um, 2 (release 1.0.1)
     - 12.1
     - 13.2
     - 12.1
     - 13.2
   * - 10.8 um, 4
     - 9.5
     - 10.0
     - 9.5
     - 10.0
   * - 7.2 um, 2
     - 7.4
     - 10.2
     - 7.1
     - 8.5
   * - 7.2 um, 3
     - 7.4
     - 9.6
     - 5.9
     - 7.2

At 7.2 um the same rail segment is fed by three stacks of each net (74, 115 and 108 uA) and the west
arm reads 7.1 and 8.5 mV. The worst points move to the elastic buffers' pins (VDD) and to the macro
tree's buffers under the histogram RAMs at the north edge (VSS). Doubling the cuts at 10.8 um closes
more track columns (four cut columns every 5.4 um against two every 3.6 um) and leaves the west arm
the worst point. Release 1.1 therefore takes 7.2 um with two cuts. Sign-off's limit is 2.5%, and the
block is also held to 12.1 mV on VDD and 13.2 mV on VSS, the drops on which the integration note of
release 1.0.1 based the top level's share (``make check-ir-share``, in ``make signoff``). Run 29,
release 1.1's own layout, reads 11.2 mV on VDD and 11.8 mV on VSS. Its worst VDD point is again at
clock cells that the tree gathered on one rail of the west arm, 80 of them on the rail at y = 104.49
um west of x = 90 um.

Word and block formats
======================

Lane block
----------

``rx_dataN[1:0]`` is the sync header and ``rx_dataN[65:2]`` the payload. A header of 01 marks a data
block and 10 a control block. 00 and 11 are invalid.

.. list-table:: Data block
   :header-rows: 1
   :widths: 24 24 52

   * - payload bits
     - ``rx_dataN`` bits
     - contents
   * - 7k+6 : 7k (k = 0 to 8)
     - 7k+8 : 7k+2
     - sample k, 7-bit two's complement, sample 0 oldest
   * - 63
     - 65
     - 0, ignored

.. list-table:: Alignment marker (control block)
   :header-rows: 1
   :widths: 24 76

   * - payload bits
     - contents
   * - 31 : 0
     - 32'h5A96C34B
   * - 39 : 32
     - lane number, 0 to 3
   * - 47 : 40
     - sequence number, 8 bits
   * - 63 : 48
     - 0

Markers leave the source on all four lanes together. Between two markers a lane carries exactly
``MARKER.marker_interval`` data blocks.

Elastic-buffer word
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bit 63
     - bits 62 : 0
   * - data block
     - 0
     - payload bits 62 : 0, the nine samples
   * - marker
     - 1
     - sequence number in bits 7 : 0, other bits 0
   * - break
     - 1
     - bit 62 set, other bits 0

A break word marks the place where a lane lost blocks while locked. The read side treats it as a
control word that is not a marker.

Histogram word
--------------

A bin is 10 bits, ``{q1, q2}`` with q1 in bits 9 : 5. Bin bit 9 selects one of the bank's two
macros, bits 8 : 2 the word, and bits 1 : 0 the 16-bit field f at word bits 16f+15 : 16f. A word
therefore holds four counts, and each bank of two macros holds all 1,024 bins. The bank select
travels with every update.

Snapshot word
-------------

The engine takes each input sample by its sign alone (`Tap update`_), so a word holds only the sign
bit (bit 6) of each of the symbol's eight samples, and its output word.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - contents
   * - c (c = 0 to 3)
     - sign of the on-time sample z[2n] of converter c, 1 when negative
   * - 4+c
     - sign of the mid sample z[2n+1] of converter c
   * - 39 : 8
     - the symbol's output word, packed as ``eq_data``
   * - 127 : 40
     - 0

Converter c is 0 for XI, 1 for XQ, 2 for YI and 3 for YQ, and converter c comes from lane c.

Equalized output
----------------

``eq_data`` holds X in-phase, X quadrature, Y in-phase and Y quadrature, 8 bits each in two's
complement, from bit 31 down.

Lane receive and deskew
=======================

Block lock and checks
---------------------

After its reset a lane hunts for block lock. Sixteen consecutive blocks with a valid header (01 or
10) give lock, and the sixteenth block itself is not written. While locked the lane counts bad
headers in windows of 64 blocks, starting with the first block after lock. The eighth bad header in
one window drops the lock, and that block is still written as a data word. The good-header count then
restarts from zero. Every invalid header increments ``header_errors``, locked or not.

While locked the lane writes into its elastic buffer every data block, every block with an invalid
header as a data block, and every valid marker of its own lane number as a marker word. A marker is
valid when its pattern, lane number and zero bits 63 : 48 all match. The marker checks run only while
the lane is locked, and each of these counts one marker error:

- a control block that is not a valid marker of this lane, which is not written
- a marker whose sequence is not the previous one plus 1 (modulo 256), except the first after lock
- a data block that arrives when ``marker_interval`` data blocks have already passed since the last
  marker (a lost marker), after which the count restarts with that block

Blocks with an invalid header count as data blocks here, and an invalid control block does not
restart the count. One fault therefore gives a fixed number of marker errors:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - fault
     - marker errors
   * - marker missing
     - 2
   * - marker with a wrong pattern or lane number
     - 3
   * - marker with a wrong sequence number
     - 2
   * - marker with an invalid header
     - 3

A lane that is not locked writes nothing. When the buffer is full, which is when its write pointer
less the synchronized read pointer is 64, the block is dropped and ``overflow_count`` increments.
After a loss of lock or an overflow, the next word that the lane writes is a break word in place of
its block. The counters saturate at 16 bits (``header_errors``, ``marker_errors``) and 8 bits
(``overflow_count``). The write side writes nothing for two lane cycles after its buffer reset is
released, because the synchronized read pointer can still hold a value from before the reset.

Search and release
------------------

The read side keeps a binary read pointer per lane, a head pointer for the word at the head of the
lane, and a synchronized copy of the write pointer. It reads ahead into a queue of two words, issuing
a read whenever the queue and the reads in flight hold fewer than two words and an unread word has
been seen. A read that finds no unread word waits. Occupancy is the synchronized write pointer less
the head pointer, so it counts the head word.

While the lanes are not aligned, each lane discards words until a marker is at its head, and then
holds it. When all four hold markers whose sequences differ, every lane whose sequence is behind the
newest (compared as a signed 8-bit difference) discards its marker and searches again. When the
occupancy of a lane that holds a marker reaches 48, the hold limit, that marker is discarded in the
next cycle, together with every marker held in the same cycle whose sequence is not ahead of it. A
marker whose sequence is ahead stays, as does a marker that reaches its head only in the discard
cycle. The discard takes priority over a release.

A lane in search discards two words in every three core cycles while unread words are seen, so with
a marker interval of I blocks it moves from a discarded marker to the next in ceil(3I/2) + 1 core
cycles, and a decision follows two cycles after the last lane holds its marker. A lane receives at
most one word per lane cycle, so a lane that reaches the hold limit received its marker at least 47
lane cycles (188 core cycles) before. With the skew and shortfall of `Depth and release lead`_, the
same marker reaches every other lane at most 28 lane cycles after it reaches the earliest, so every
lane has received it by then. Two guarantees follow.

- Lanes that hold markers of one sequence at the hold limit are discarded together. No lane reaches
  the limit again within I + 1 lane cycles (4I + 4 core cycles), which covers two searches and their
  decision (3I + 5 core cycles), so they hold their next markers together, a lane behind the newest
  sequence gains one marker in every round, and lanes with equal sequences reach the release lead
  while the earliest is below 48.
- A lane that searches at its write pointer, such as a lane that restarts after its reset, finds
  its markers as they arrive. Every lane has received a marker that reaches the hold limit, so the
  marker that such a lane finds at that time is ahead of it and stays. The other lanes receive that
  marker at most 28 lane cycles after it, or have received it already, and a lane behind gains one
  marker in every decision, so the lanes hold it together and reach the release lead as in
  `Depth and release lead`_. From the lane's relock the alignment is found within 216 + 18I core
  cycles, the time to fill a buffer to the hold limit and four marker periods.

Within the PHY's limits the alignment is found on later markers for every marker interval of 8 or
more and any skew of up to 24 blocks.

The lanes are released when all four heads are markers with the same sequence number, each lane's
occupancy is at least 7 (its marker and at least six data blocks, the release lead), the word after
each marker is in the queue, ``CTRL.enable`` is set and both histogram banks are clear. The markers
are consumed at the release, and ``align_start`` and ``align_valid`` rise two cycles after the
release decision. From then on the gearbox delivers two samples per converter in every cycle. It
holds up to eight samples per lane and takes a block whenever fewer than two are left, nine cycles
per two blocks. Stream sample x\ :sub:`c`\ [n] is sample n of the data blocks after the release
marker, in order. A periodic marker that reaches the heads of all four lanes with equal sequences is
consumed in a cycle in which no block is taken, so the sample stream has no gap.

The DSP restarts at ``align_start``, as stated under `Restart at alignment`_. The signal is registered
in eight copies that are equal in every cycle, one for each converter of the interpolator and one for
each of ``detector_dm``, ``butterfly``, ``detector_hist`` and ``tap_update``, so that every load group
has a flop of its own.

Alignment drop
--------------

The alignment of all four lanes drops in any aligned cycle with one of these events:

- ``CTRL.enable`` cleared
- the read side of any lane in reset, or in its hold of 16 cycles after the reset
- a block needed while not all four heads hold a data word (an empty read)
- all four heads present, and some but not all of them control words (a marker or break word at
  different stream positions)
- markers at all four heads with unequal sequences

A loss of block lock or an overflow leaves a break word in the lane, so the alignment drops exactly
at that stream position. No word is consumed in the drop cycle, the gearbox content is discarded,
``align_valid`` is low from the next cycle, and ``align_loss_count`` (8 bits, saturating) increments
once. A faulty marker drops the alignment as soon as it reaches the heads, so up to eight samples
before it are not delivered. The search then starts again on the next markers. The read side asserts
that no word is read before the write pointer that covers it has been seen. The assertion holds from
the lane's first read-side reset on, since before it the pointers keep their power-up values.

The read side holds each lane for 16 core cycles after the lane's buffer reset is released, because
a reset pulse shorter than a lane cycle can release the read side before the write side has cleared
its pointer.

Depth and release lead
----------------------

The PHY must deliver, on each lane and over any interval, no fewer data blocks than 8/9 per lane
cycle less 3. Marker slots and empty slots count as empty. In the long run it delivers exactly 8 data
blocks per 9 lane cycles, and since it only delays what the source sends, a lane is never ahead of
its long-run count. The read side consumes exactly 8/9 of a block per lane cycle, taking blocks 4
and 5 core cycles apart.

The release lead must cover what the latest lane can fall behind after release.

.. list-table:: Release lead of the latest lane (blocks)
   :header-rows: 1
   :widths: 70 30

   * - item
     - blocks
   * - PHY shortfall over any interval
     - 3
   * - write pointer seen through the synchronizer, at most 3 core cycles late
     - under 1
   * - read pattern, blocks taken 4 and 5 cycles apart
     - 0.5
   * - needed
     - 4.5
   * - release lead
     - 6

The lead leaves 1.5 blocks of margin. The earliest lane sets the depth. *Renfrew-EQ block
implementation specification*, section Targets, allows a lane-to-lane skew of 24 block slots
(24 lane cycles, 85 ns), which is at most 24 blocks.

.. list-table:: Occupancy of the earliest lane (words)
   :header-rows: 1
   :widths: 70 30

   * - item
     - words
   * - marker at the head
     - 1
   * - release lead of the latest lane
     - 6
   * - latest lane's blocks not yet seen through the synchronizer
     - 1
   * - latest lane's shortfall at release
     - 3
   * - skew
     - 24
   * - read pattern
     - 0.5
   * - peak
     - 36
   * - buffer depth
     - 64

The peak stays below the search limit of 48 and leaves 28 words before overflow. Skew of up to about
35 blocks would still be absorbed. During search the limit of 48 discards a marker before any buffer
can fill.

Algorithms
==========

Numeric formats
---------------

Samples are 7-bit signed. Interpolator coefficients and taps are 8-bit signed per part, with 1.0 =
64. The NCO position p is unsigned Q3.16 (19 bits, 0 <= p < 8) in input samples. The step
S\ :sub:`0` is ``NCO_STEP``, Q4.16, with a reset value of 0x20000 (2.0 samples per symbol). The loop
filter's integral ``integ`` and one-shot phase term ``kick`` are signed, in units of 2\ :sup:`-16`
sample. Rounding is rnd(a, s) = (a + 2\ :sup:`s-1`) >>> s with an arithmetic shift, and
sat\ :sub:`n`\ (a) saturates to n-bit signed. All DSP state advances only in cycles with
``align_valid`` set. Stream cycle t counts from 0 at ``align_start``, and DSP cycle t is the cycle in
which R1 holds the window of stream cycle t (`Pipeline and loop latency`_).

Interpolator
------------

Window register R1 in cycle t holds w[j] = x[2t-6+j] for j = 0 to 7 per converter, with samples
before the stream's start taken as 0. The coefficients are cubic Lagrange weights on w[i-1] to w[i+2]
for 64 phases m, computed in integers with floor division:

.. math::

   c_{-1}(m) &= \left\lfloor \frac{-m(m-64)(m-128) + 12288}{24576} \right\rfloor \\
   c_{0}(m)  &= \left\lfloor \frac{(m+64)(m-64)(m-128) + 4096}{8192} \right\rfloor \\
   c_{1}(m)  &= \left\lfloor \frac{-(m+64)\,m\,(m-128) + 4096}{8192} \right\rfloor \\
   c_{2}(m)  &= \left\lfloor \frac{(m+64)\,m\,(m-64) + 12288}{24576} \right\rfloor

At m = 0 the weights are (0, 64, 0, 0). Rounding of exact halves makes the four weights of a phase
sum to 63 (four phases), 64 (52 phases), 65 (six) or 66 (two), so the gain varies by up to 3% over
the phases. On the reference model the table stays within 0.31 LSB rms (1.21 LSB at most) of exact
cubic Lagrange interpolation. The value at position
q = i + m/64, where i = floor(q) and m = q[15:10], is

.. math::

   y = \mathrm{sat}_7\left(\mathrm{rnd}\left(\sum_{k=-1}^{2} c_k(m)\, w[i+k],\ 6\right)\right)

NCO
---

The NCO register holds p for the window to which its decision will be applied. Each cycle it forms
S = S\ :sub:`0` - ``integ`` exactly, with the integral currently in the loop filter register, and
h = S >>> 1 rounded down, and takes one decision:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - condition
     - decision
     - next position p'
   * - floor(p) < 1
     - drop
     - p + 2S - 2 - ``kick``. The symbol at p is lost, and the next one is produced in the same cycle
       at q0 = p + S and q1 = p + S + h. ``drop_count`` (16 bits, saturating) increments.
   * - floor(p + h) > 5
     - skip
     - p - 2 - ``kick``
   * - otherwise
     - produce
     - p + S - 2 - ``kick``, with the on-time sample at q0 = p and the mid sample at q1 = p + h

p' is clamped to [0, 8 - 2\ :sup:`-16`]. ``kick`` is 0 in a cycle with no error. A produced decision
uses w[i-1] to w[i+2] with i from 1 to 5, so both samples lie inside the window. i stays within 1 to
5 while S lies between 1 and 10/3 samples, which holds for ``NCO_STEP`` from 1.5 to 2.83 samples per
symbol (0x18000 to 0x2D555) whatever ``integ`` holds. Outside that range the symbols and errors are
free.
``drop_count`` counts every drop in an aligned cycle, in both modes, and only a core reset clears it.
Each decision carries a tag with its mode.

In the update in which the mode changes from acquisition to tracking, the clamped p' is re-centred
by a whole number of symbols into [2.5, 4.5). With v = p' mod 2, the re-centred position is 2 + v
when v >= 0.5 and 4 + v when v < 0.5. This holds for every p' from 0 to 8. The first tracking
decision is already made from the re-centred position, so the output neither repeats nor omits a
symbol at lock. `Acquisition to tracking`_ shows that the tracking loop then stays inside the window.

Dispersion-minimization detector
--------------------------------

The tracking detector follows *Non-data Aided Timing Phase Recovery Scheme for Digital Equalization
of Chromatic Dispersion and Polarization Mode Dispersion*, section II.2 (Dispersion Minimization
Timing Phase Criterion), whose stochastic gradient multiplies the dispersion term by a difference of
the signal at two timing phases. For a complex QPSK field the timing derivative of the power needs
the on-time sample as well, so the detector uses the gradient of the squared dispersion directly.
For a produced symbol with on-time samples I\ :sub:`0`, Q\ :sub:`0` and mid samples I\ :sub:`+`,
Q\ :sub:`+` in polarization P, and the previous produced symbol's mid samples I\ :sub:`-`,
Q\ :sub:`-`:

.. math::

   A_P &= (I_0^2 + Q_0^2 - R) \ggg 4 \\
   B_P &= \bigl(I_0 (I_+ - I_-) + Q_0 (Q_+ - Q_-)\bigr) \ggg 4 \\
   e_{dm} &= A_X B_X + A_Y B_Y

R is ``DM_R`` (14 bits, unsigned). A\ :sub:`P` fits 11 bits signed, B\ :sub:`P` 12 bits and
e\ :sub:`dm` 24 bits. The previous mid samples are 0 after ``align_start``. Only tracking-tagged
symbols give an error, but every produced symbol updates the history. A positive error means that
the sampling is late, and the loop moves p down.

Loop filter
-----------

The loop is the second-order PLL of *Joint Equalization and Timing Recovery for Coherent Fiber Optic
Receivers*, section Joint Equalization and Timing Recovery. On an error e with gains (kp, ki) of its
kind, ``LOOP_GAIN.acq_kp`` and ``acq_ki`` for a histogram error and ``trk_kp`` and ``trk_ki`` for a
tracking error, the loop filter register takes

.. math::

   integ' &= \mathrm{sat}(integ + (e \ggg k_i)) \in [-2^{15},\ 2^{15}-1] \\
   kick'  &= \mathrm{sat}(e \ggg k_p) \in [-2^{16},\ 2^{16}-1]

In a cycle with no error ``integ`` holds and ``kick`` is 0. A tracking error is e\ :sub:`dm` plus
the centroid bias. The NCO uses ``kick`` and ``integ`` from the loop filter register of the previous
cycle. ``integ`` spans half a sample per symbol, far more than the 200 ppm (26 units) of frequency
offset that the loop must follow. A ``kick`` moves the phase by at most one sample.

Butterfly
---------

The butterfly keeps a delay line of T/2 samples per converter, shifted by two per produced symbol
(z[2n], then z[2n+1]). With c = (``TAPS`` - 1)/2, a\ :sub:`n` = 2n+1 when c is odd and
a\ :sub:`n` = 2n when c is even, the tracking output for symbol n is

.. math::

   y_X &= \sum_{k=0}^{TAPS-1} h_{xx,k}\, z_X[a_n - k] + h_{xy,k}\, z_Y[a_n - k] \\
   y_Y &= \sum_{k=0}^{TAPS-1} h_{yx,k}\, z_X[a_n - k] + h_{yy,k}\, z_Y[a_n - k]

with complex taps and z\ :sub:`X` = XI + j XQ. Tap c is the reference tap (z[2n] for ``TAPS`` = 3).
The four filter sums are registered before the sum over polarizations, and each output part is
sat\ :sub:`8`\ (rnd(acc\ :sub:`xx` + acc\ :sub:`xy`, 6)), and likewise for Y. The identity set has
h\ :sub:`xx,c` = h\ :sub:`yy,c` = 64 and all other taps 0. It is the core reset value of both the
active and the shadow set.

In acquisition the butterfly is the Nyquist band-pass prefilter of *Joint Equalization and Timing
Recovery for Coherent Fiber Optic Receivers*, section Joint Equalization and Timing Recovery, in
which the even taps and the odd taps each alternate in sign. All four filters use the real taps
p\ :sub:`k` = +64 for k mod 4 in {0, 1} and -64 for k mod 4 in {2, 3}, so the pass band is centred
on half the symbol rate. The cross filters read the co-polarized input one T/2 sample older, so one
cycle gives the prefiltered even and odd samples of both polarizations without more multipliers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - filter sum
     - input
   * - s\ :sub:`xx`
     - z\ :sub:`X`\ [a\ :sub:`n` - k]
   * - s\ :sub:`xy`
     - z\ :sub:`X`\ [a\ :sub:`n` - 1 - k]
   * - s\ :sub:`yx`
     - z\ :sub:`Y`\ [a\ :sub:`n` - 1 - k]
   * - s\ :sub:`yy`
     - z\ :sub:`Y`\ [a\ :sub:`n` - k]

Each sum is rounded to s\ :sub:`f` = sat\ :sub:`8`\ (rnd(acc\ :sub:`f`, 6)) per part and goes to the
histogram detector. The taps are chosen per symbol by its tag.

The load decision (``load_now``) is made in four copies, one for each filter. Each copy is formed
from its own copies of the ``last_tag`` and ``tap_load`` registers and drives only its filter's 48
active-set enables and 72 operand selects, about a quarter of the 535 loads that one net would carry.
The ``tap_load`` output is the register of the first copy. The copies are equal registers, which
synthesis merges (``opt_merge``), so their processes carry the ``keep`` attribute, and the
synthesized netlist holds all eight.

Histogram detector
------------------

The acquisition detector is the histogram detector of *Joint Equalization and Timing Recovery for
Coherent Fiber Optic Receivers*, section Timing Recovery Design and Performance. For each
acquisition symbol it forms the powers of the two T/2 phases summed over the polarizations:

.. math::

   P_1 = |s_{xx}|^2 + |s_{yy}|^2, \qquad P_2 = |s_{xy}|^2 + |s_{yx}|^2

Both are 17-bit unsigned. q1 = min(31, P\ :sub:`1` >> ``HIST.qshift``) and likewise q2, and the bin
{q1, q2} is incremented. One update is taken per cycle. The bin's word is read, and in the next
cycle the registered read data, or the count that a write in flight carries to the same word of the
same bank, is incremented and written. Counts saturate at 65,535.

A window is L\ :sub:`0` = 2\ :sup:`HIST.log2_window` acquisition symbols, with the value in force at
its first symbol and ``log2_window`` clamped to 8 to 14 (4,096 symbols at reset). At the end of a
window the bank swaps, and the old bank is evaluated as

.. math::

   e_{hist} = \sum_{q_1, q_2} H(q_1, q_2)\,(q_1 - q_2)

as a signed 32-bit saturating sum. The reference weights each bin by its distance to the bisector,
r = (x\ :sub:`1` - x\ :sub:`2`)/sqrt(2), and sums H(x\ :sub:`1`, x\ :sub:`2`) - H(x\ :sub:`2`,
x\ :sub:`1`) over one half of the plane. That equals e\ :sub:`hist`/sqrt(2), so the two differ only
by a constant factor.

A bin can count at most L\ :sub:`0` <= 16,384 updates, and \|e\ :sub:`hist`\| <= 31 L\ :sub:`0` =
507,904, so neither saturation is reached with the register in range.

Tap update
----------

The engine adapts the butterfly blindly with the constant-modulus gradient. A snapshot is 256
consecutive tracking outputs made with one tap set, starting with the first output made with a newly
loaded set. Each word holds the symbol's input and output (`Snapshot word`_) and is captured from the
polarization-sum register (t+8). Snapshots alternate between the two RAMs. When a snapshot completes
and the engine is idle, the engine takes it in the next cycle, and the next snapshot of the same set
is captured at once into the other RAM. When a snapshot completes while the engine is busy, it waits
for the engine, and capture stops until the next load. Outputs between the end of a snapshot and the
next load are not captured.

For symbols n = 2 to 255 of the snapshot (words n, n-1 and n-2 give z[a\ :sub:`n` - k]) and for
each polarization P with output parts y\ :sub:`I`, y\ :sub:`Q`:

.. math::

   \varepsilon &= (y_I^2 + y_Q^2 - r_2) \ggg 4 \\
   g &= \bigl((\varepsilon\, y_I) \ggg 6,\ (\varepsilon\, y_Q) \ggg 6\bigr) \\
   G_{P,Q,k} &\leftarrow G_{P,Q,k} + 32\, g \cdot \overline{\sigma(z_Q[a_n - k])}

for both filters that feed P (Q = X, Y) and every k, as complex sums. r\ :sub:`2` is ``CMA.r2``.
The gradient takes the input sample by its sign alone (a signed-regressor constant-modulus update):
σ(z) = σ(z\ :sub:`I`) + j σ(z\ :sub:`Q`) with σ(v) = +1 for v >= 0 and -1 for v < 0, and the
factor 32, the power of two next above the mean magnitude of a part at the nominal input level,
keeps the step near that of the full product. Each term is then one of +-(g\ :sub:`I` +
g\ :sub:`Q`) and +-(g\ :sub:`I` - g\ :sub:`Q`) times 32 per part, so the engine needs no
multiplier for it. Since \|g\| is at most 6,144 per part, a term is below 2\ :sup:`19` per part,
\|G\| stays below 2\ :sup:`27` and needs no saturation, and the low five bits of G are those of the
rounding constant. Each new tap is sat\ :sub:`8`\ (active tap - rnd(G, ``CMA.mu_shift``)) per part,
where rnd(G, 0) is G itself. The active tap is the one that the active set holds in cycle w - 1, the
last cycle before the shadow set takes the new set.

The engine works on all four filters in the same cycle, with an error path for each polarization,
so it takes one cycle per symbol. Counted from its first read in cycle r, it reads word n in cycle
r + n, the last in r + 255. After the last symbol one cycle adds the carries of the split
accumulators, and a pass of four cycles applies the shift and the clamp to one filter per cycle, so
the engine's clock stops in r + 268. The shadow set holds the new set from cycle w = r + 270,
``ENGINE_CYCLES`` after the first read, and the engine is free from w + 1.

If a snapshot's last word is in the polarization-sum register in cycle s and the engine is idle, its
first read is in r = s + 1. A snapshot that completes in cycle w counts as one that finds the engine
idle, so it is read from w + 1 and capture goes on. A snapshot that waits is also read from w + 1.
With ``CTRL.adapt`` clear the engine keeps the same schedule without reading or computing, the
shadow set keeps what the bus wrote, and cycle w only marks the engine's slot. A run computes only
if ``adapt`` is set in every cycle from r - 1 to w - 2, so a run that is in progress when ``adapt`` is
set counts as one with ``adapt`` clear. The accumulators have no reset and take their start values
early in a run, so a run joined later would write a tap set that rests on their power-up values. A
run during which ``adapt`` clears stops computing and writes no set, and its slot passes as with
``adapt`` clear.

The engine registers ``CMA.r2`` and ``CMA.mu_shift`` in cycle r - 1, the cycle before its first
read, and every step of the run uses those values: the modulus error of each symbol, the rounding
constant that the accumulators start from, and the shift and clamp in the last pass. A ``CMA`` write
or a reset of the bus domain alone that reaches the core during a run therefore acts from the next
run, which in steady tracking starts at w + 1, at most 271 cycles later.

The shadow set loads into the active set with the first tracking symbol in the delay-line stage
(t+4) in a cycle d for which both of these hold since the previous load:

- a snapshot completed while the engine was busy and capture stopped, in a cycle s
- after it, the shadow set took the engine's new set, or with ``adapt`` clear the slot passed, in a
  cycle w with s < w <= d - 1

The engine takes the waiting snapshot in w + 1, so a load never comes before the last read of the
RAM in which the next snapshot starts. A load due in the slot's own cycle w waits for w + 1 and
loads the new set. A snapshot that finds the engine idle raises no load. When every snapshot takes
271 cycles or more, at symbol rates below about 1.063 GBd or with a loop that drops symbols that
often, every snapshot finds the engine idle, and no set loads after the entry to tracking until a
snapshot completes within the engine's run again. The loading symbol uses the new set. ``tap_load`` is high in cycle d, the first cycle in which the
active set holds the new set. At every entry to tracking the first tracking symbol loads the shadow
set whatever the state of the engine and capture.

Tap-centroid correction
-----------------------

The tap centroid gives a slow second opinion on the timing phase, as noted in *Joint Equalization and
Timing Recovery for Coherent Fiber Optic Receivers*, section Joint Equalization and Timing Recovery.
It acts as a bounded bias on the tracking error at the loop filter's input, never on the NCO
directly. At each load, with ``tap_load`` in cycle d, the loaded set gives

.. math::

   E_{early} = \sum_{k<c} |h_{xx,k}|^2 + |h_{yy,k}|^2, \qquad
   E_{late} = \sum_{k>c} |h_{xx,k}|^2 + |h_{yy,k}|^2

If E\ :sub:`late` > E\ :sub:`early` the bias gains ``CENTROID.step``, and if it is less the bias
loses it. The result is then clamped to +-(step << 6), at most +-16,320 error units, even when it did
not change, with ``step`` as seen in cycle d + 3. The squares, the energies, their comparison and
the update take one cycle each, so the bias register takes its new value in cycle d + 4, four cycles
after ``tap_load``. The detector adds it in its last stage (E8), so every tracking error that enters
the loop filter from cycle d + 5 on carries it. e\ :sub:`dm` plus the bias still fits
24 bits. The bias is 0 after a core reset and in every cycle without alignment, and a ``step`` of 0
turns the correction off.

Because the bias only shifts the equilibrium of the loop by a bounded amount, tap adaptation and the
phase cannot walk each other away. The reset step of 4 bounds it to +-256, about 1/64 symbol of DM
error, which is enough to cancel the late offset that the floored integral path leaves (about
1.5/64 symbol).

The rule reads only the sign of E\ :sub:`late` - E\ :sub:`early`, so it pulls the phase back over
the timing offsets at which that sign follows the offset, with E\ :sub:`late` > E\ :sub:`early` when
the phase is late and E\ :sub:`late` < E\ :sub:`early` when it is early. With the sign engine of
release 1.1 this holds from 1/64 to 15/64 symbol on either side, and with the full-sample engine of
release 1.0.1 from 1/64 to 31/64 symbol. The sign engine's lean stops growing at about 0.04 of the
taps' energy between 7/64 and 11/64 symbol and falls beyond, while the full-sample engine's grows
to about 0.12. At 16/64 symbol the sign engine's taps come out symmetric (xx holds 25, 89 and -25 at
16/64 symbol early, seed 1), so the rule does nothing. From 17/64 to 21/64 symbol the sign is
reversed, and the bias would drive the phase further out.

.. list-table:: Sign of E\ :sub:`late` - E\ :sub:`early` at a fixed timing offset (24 runs each)
   :header-rows: 1
   :widths: 22 39 39

   * - offset early and late (1/64 symbol)
     - sign engine (release 1.1)
     - full-sample engine (release 1.0.1)
   * - 1 to 15
     - restoring in every run, 0.007 to 0.042
     - restoring in every run, 0.008 to 0.121
   * - 16
     - zero in 17 runs, reversed in 7, 0.003 at most
     - restoring in every run, 0.103 to 0.120
   * - 17 to 21
     - reversed in every run, 0.006 to 0.047
     - restoring in every run, 0.093 to 0.131
   * - 22 to 24
     - restoring in 4 to 17 runs
     - restoring in every run
   * - 25 to 31
     - restoring in every run, as the main tap's energy moves outwards
     - restoring in every run

The figures are \|E\ :sub:`late` - E\ :sub:`early`\| over the energy of all xx and yy taps. They
come from the model in open loop, as in the self-test's tap-energy check. The phase is held at a
fixed offset from the ideal sampling phase, early and late, tracking starts at ``align_start`` with
the reset values, and the last loaded set is read after 30,000 and after 90,000 cycles with seeds
1 to 6 on the self-test's signal without echoes. From 1/64 to 15/64 symbol the bias also ends with
the restoring sign in every run, at its bound in all but the full-sample engine's 30,000-cycle runs,
in which all 28 loads moved it the same way. The engine of release 1.0.1 is the model built with
``-GENGINE_SLOT=1040 -GREGRESSOR_BITS=7``.

The offsets that the timing loop leaves lie well inside the sign engine's range. On the same signal,
with the correction off (``step`` = 0), the loop settles 1.3/64 to 2.0/64 symbol late (closed loop
for 90,000 cycles at offsets of 0.05 to 0.925 symbol in steps of 0.125, seeds 1 to 6). With the
reset step the bias reaches +256 in 41 of those 48 runs and the phase settles between 0.24/64 symbol
early and 0.49/64 symbol late. The self-test's centroid check coarsens the integral path, which
leaves 8.9/64 symbol late, also inside the range, and a step of 32 brings the phase to 0.2/64 symbol
early.

The rule restores the phase only where the tap energy follows the timing. On a dispersive channel
E\ :sub:`late` and E\ :sub:`early` balance away from the DM detector's zero, and the bias runs to a
bound. On the channel of the convergence requirement (`Tap-update convergence`_) they balance about
3/64 symbol late of the main path's timing (3/64 to 5/64 with the full-sample engine), and
E\ :sub:`late` - E\ :sub:`early` falls as the phase moves later. The loop settles 5.1/64 to 5.7/64
symbol late there, so with the sign engine the bias reaches -256 in all 48 runs and moves the phase
0.83/64 to 0.98/64 symbol later (0.16/64 to 0.92/64 with the full-sample engine). On the self-test's
channel with a strong post-cursor (0.55 + 0.10j half a symbol late, 0.25 a symbol late) the taps
lean late at every offset from 15/64 symbol early to 16/64 symbol late, the loop settles about
18/64 symbol late, and the bias again reaches -256 and moves the phase 0.39/64 to 0.45/64 symbol
later with either engine. The requirement does not depend on it. At 0.3 and 76/128 symbol with
seeds 1 to 6, the EVM at 90,000 cycles with the correction off differs from that with the reset
step by 0.6 points at most.

Output
------

``output_stage`` registers ``eq_data`` and ``eq_valid`` at the east edge. ``eq_valid`` is set for
each produced tracking-tagged symbol. In every other cycle it is low and ``eq_data`` holds its last
value. Only ``eq_valid`` is reset. ``eq_data`` has no reset, which keeps the reset net off the
output path, so it is unknown from power-up until the first symbol.

Pipeline and loop latency
=========================

Register contents are named by cycle, so that X(c) is the content of register X during cycle c.
Cycle t is the cycle in which R1 holds the window of stream cycle t, one cycle after
``align_samples`` carried x[2t] and x[2t+1], so ``align_start`` is seen in cycle -1. For the symbol
that the phase-select register chooses from the window R1(t):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - register
     - cycle
     - contents
   * - R1
     - t
     - window of stream cycle t
   * - PS
     - t
     - decision from N(t-1): produce, tag, floor(q0), m0, floor(q1), m1
   * - R2
     - t+1
     - four-sample windows selected from R1(t) by PS(t), and the coefficients c(m0) and c(m1)
   * - R3
     - t+2
     - 32 products, four converters by two outputs by four taps
   * - R4
     - t+3
     - on-time z[2n] and mid z[2n+1] for four converters, valid and tag
   * - D5
     - t+4
     - A\ :sub:`X`, A\ :sub:`Y` and the products I\ :sub:`0` I\ :sub:`+`, I\ :sub:`0` I\ :sub:`-`,
       Q\ :sub:`0` Q\ :sub:`+`, Q\ :sub:`0` Q\ :sub:`-` of both polarizations
   * - D6
     - t+5
     - A\ :sub:`X`, A\ :sub:`Y`, B\ :sub:`X`, B\ :sub:`Y`
   * - D7
     - t+6
     - A\ :sub:`P` times the low and high six bits of B\ :sub:`P`, for X and Y
   * - E8
     - t+7
     - e\ :sub:`dm` plus the centroid bias, with valid, tracking only
   * - L
     - t+8
     - loop filter updated with E8(t+7) or with e\ :sub:`hist`
   * - N
     - t+9
     - p updated from L(t+8)
   * - PS
     - t+10
     - decision from N(t+9)

Counted as *Renfrew-EQ block implementation specification*, section Known risks, counts it, from the
interpolator's input register R1 to phase select, the loop has 11 registers (R1, PS, R2, R3, R4, D5,
D6, D7, E8, L, N), the most allowed. The error of the symbol chosen by PS(t) moves PS(t+10), 8.9 ns
later. The detector needs four stages, because its two 11x12 products and their sum take about 1.0
ns at the slow corner against the stage budget of about 700 ps. No register is left in reserve, so a
loop stage that misses timing after placement is fixed within its own stage. An error at the loop
filter's input in cycle c updates L(c+1), and N(c+1) uses L(c).

The butterfly lies outside the loop.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - register
     - cycle
     - contents
   * - delay line
     - t+4
     - the symbol's z[2n] and z[2n+1] shifted in
   * - products
     - t+5
     - real products of taps and samples
   * - partial sums
     - t+6
     - sums over taps, first level
   * - filter sums
     - t+7
     - the four filter sums, and s\ :sub:`f` with tag and valid for the histogram detector
   * - polarization sums
     - t+8
     - y\ :sub:`X` and y\ :sub:`Y`, with the sign bits of the symbol's own z[2n] and z[2n+1] for the snapshot
   * - ``output_stage``
     - t+9
     - ``eq_data`` and ``eq_valid``

The latency in cycles is the same for ``TAPS`` = 5.

Histogram window and evaluation timing
---------------------------------------

Let c\ :sub:`end` be the cycle in which the window's last symbol is in the filter-sum register.
The bank swaps with that update, and updates still in flight finish in the old bank. Its evaluation
then reads the 128 words of both macros in parallel and clears each word as it is read, so each
write port has exactly one writer in any cycle. e\ :sub:`hist` is at the loop filter's input in cycle
c\ :sub:`end` + 143, so L(c\ :sub:`end` + 144) includes it with the acquisition gains. A DM error at
the input in the same cycle is discarded. The next window keeps counting in the other bank
meanwhile.

The shortest window is 256 symbols, and at most one symbol arrives per cycle, so the next swap comes
at least 256 cycles after c\ :sub:`end`. The old bank is clear by c\ :sub:`end` + 143, so the two
banks never both wait for evaluation. At the reset window of 4,096 symbols a window takes about
4,096 cycles (3.6 us) at 1.125 GBd. After a core reset both banks are cleared in 128 cycles, and
the lanes are not released before.

Tap-update cadence
------------------

At 1.125 GBd, with one output per cycle, the output of the symbol that loads a set in cycle d is in
the polarization-sum register in cycle d + 4, so the set's snapshot takes cycles d + 4 to d + 259.
The engine needs 271 cycles per snapshot, so in steady state it sets the pace, and each set gives
one snapshot, which then waits for the engine.

.. list-table:: Steady state
   :header-rows: 1
   :widths: 50 50

   * - event
     - cycle
   * - load of set k, ``tap_load``
     - d
   * - snapshot of set k in the polarization-sum register
     - d + 4 to d + 259, then it waits
   * - engine reads the snapshot of set k-1
     - d to d + 255
   * - set k+1 in the shadow set
     - d + 270
   * - load of set k+1, engine starts on the snapshot of set k
     - d + 271

At the entry to tracking the engine is idle. The first set's first snapshot goes to the engine at
once, its second snapshot waits, and the first new set loads 531 cycles after the entry. From then
on a new set loads every 271 cycles (241 ns), about 4.15 million times a second. Each new set is
the active set less a gradient measured on the set before it, so the gradient is one set old. At
1.10 GBd a snapshot takes about 262 cycles, within the engine's 271.

Tap-update convergence
----------------------

With the reset values, the tap update must bring the EVM of the equalized output below 15%, and to
at most half of its value over the first 256 tracking outputs, within 90,000 cycles (80 us) of
``align_start``. It applies to the signal on which the reset values are tuned (QPSK at 1.125 GBd,
roll-off 0.3, 22 LSB per part, 1 LSB rms of noise per converter) through a channel with T/2 echoes
of 0.10 + 0.08j half a symbol early, 0.22 - 0.12j half a symbol late and 0.05 + 0.03j a symbol late,
a polarization rotation of 0.3 rad and a carrier phase of 0.4 rad. The EVM is taken over the last
8,192 outputs, after the phase is removed with the fourth power, against the mean magnitude of the
parts. The model's self-test checks it at a timing offset of 0.3 symbol (``test=cma``), at the
offset whose timing locks latest (``test=cma_slowest``) and at each of the 128 offsets k/128 symbol
of the sweep (``test=cma_sweep``).

*Joint Equalization and Timing Recovery for Coherent Fiber Optic Receivers* (section Joint
Equalization and Timing Recovery) adapts the taps only after the timing phase and frequency are
acquired, and takes the timing phase as steady on the time scale of that adaptation. It derives a
timing error from the taps only once they have converged. Here the tap-centroid correction acts
from the first load, so until the taps converge its bias follows the adaptation and not the timing,
and the taps must settle well within the time over which the loop holds its phase. *Non-data Aided
Timing Phase Recovery Scheme for Digital Equalization of Chromatic Dispersion and Polarization Mode
Dispersion* shows that each timing phase gives the equalizer a different ISI channel (section
Timing phase and ISI channel) and that the best phase moves with PMD (section Introduction), so
the taps must converge again after the loop moves the phase, not only once. Neither document gives
a figure. The latest lock seen on the model, after 13 windows in cycle 53,398 (seed 109 at 77/128
symbol), leaves about 36,600 cycles (33 us) of tracking within the 90,000 cycles.

The timing offset sets the cycle in which the timing locks, and with it the number of loads before
cycle 90,000. Over the 128 offsets of the sweep at seed 1 the timing locks after 2 to 11 windows.
Seven offsets, 71/128 to 77/128 symbol, lock latest at that seed, after 11 windows in cycle 45,206,
and ``test=cma_slowest`` runs at one of them, 76/128 symbol (0.59375). Over seeds 1 to 24 the latest
lock comes after 12 windows in cycle 49,302, at 78/128 symbol (19 of the 24 seeds) and 79/128 symbol
(5 seeds). Seeds 1 to 6 change the data and the noise.
With every one of them the lock comes after 3 windows (cycle 12,438) at 0.3 symbol and after 11
windows at 73/128 to 77/128 symbol, while 71/128 symbol locks after 10 windows with seeds 2 to 6 and
72/128 symbol after 10 and 4 windows with seeds 3 and 6. The seven offsets that lock latest at seed 1
are read with seeds 1 to 6 (42 runs, 35 of which lock after 11 windows), and 78/128 and 79/128 symbol
with seeds 1 to 24 (48 runs, 24 of which lock after 12 windows), as is the one lock after 13 windows
seen over seeds 1 to 200.

The engine of release 1.1 (`Tap update`_) takes the input sample by its sign and works on all four
filters in every cycle, so in tracking a new set loads every 271 cycles (`Tap-update cadence`_). It
meets the requirement in every case that was run.

.. list-table:: Tap-update convergence of release 1.1
   :header-rows: 1
   :widths: 46 28 26

   * - case
     - EVM (%) at 90,000 cycles
     - loads by cycle 90,000
   * - model, 0.3 symbol, seeds 1 to 6
     - 9.83 to 10.77
     - 286
   * - model, 76/128 symbol, seeds 1 to 6
     - 10.47 to 11.38
     - 165
   * - model, 71/128 to 77/128 symbol, seeds 1 to 6 (42 runs)
     - 11.59 at worst (74/128 symbol, seed 1)
     - 165, and 180 or 271 in the 7 runs that lock earlier
   * - model, 78/128 and 79/128 symbol, seeds 1 to 24 (48 runs)
     - 12.04 at worst (79/128 symbol, seed 8)
     - 150, and 165 or 301 in the 24 runs that lock earlier
   * - model, 77/128 symbol, seed 109 (13 windows)
     - 11.77
     - 135
   * - model, the 128 offsets of the sweep, seed 1
     - 11.59 at worst, no offset missing
     - 165 to 301
   * - model, 76/128 symbol at 18 LSB, seeds 1 to 6
     - 11.16 to 11.85
     - 165
   * - RTL, 76/128 symbol, seed 1
     - 10.88
     - 165

Every one of these runs also brings the EVM below half of its value over the first 256 tracking
outputs (to 0.30 of it at worst over the sweep), and the model's self-test passes all 29 of its
checks. The RTL figure is that of ``make check-convergence``, one run of the testbench at 76/128
symbol whose output equals the model's over all 44,836 symbols, with 39.26% over the first 256
outputs. The EVM does not drift up once the taps have settled. In 250,000-cycle runs (seed 1) it
reads 10.9% at 0.3 symbol and 11.2% at 76/128 symbol in cycle 88,223, and 9.2% and 9.0% in cycle
239,775.

The model's figures come from the self-test built as ``make model-selftest`` builds it with
Verilator 5.046 (``verilator --binary -j 4 -Wno-fatal --top-module model_selftest_tb
model/model_selftest_tb.v model/renfrew_eq_model.v``), whose parameters default to the engine of
release 1.1. Each figure at 90,000 cycles is one run of ``Vmodel_selftest_tb +test=cma`` with
``+seed``, ``+offset`` (0.3 unless given) and ``+amplitude`` (22 unless given). ``+test=cma_slowest``
runs at 76/128 symbol, and ``+test=cma_sweep`` runs the 128 offsets and prints the lock, the loads
and the EVM of each. The 250,000-cycle runs are built with ``-GMAX_CYCLES=250000`` and run with
``+cma_cycles=250000 +trace``, which prints the EVM of the last 8,192 outputs every 2,048 outputs.

Release 1.0.1 missed the requirement. Its engine worked on one filter per cycle with the full
product of the weighted output and the input sample, so a set loaded every 1,041 cycles, 75 times
by cycle 90,000 at 0.3 symbol and 43 times at 76/128 symbol. On the model it read 14.1% to 15.5% at
0.3 symbol over seeds 1 to 6, 16.6% to 17.4% at 76/128 symbol and up to 17.8% in the 42 latest-lock
runs, 106 of the 128 offsets missed, and the self-test failed its three convergence checks. A larger
step did not make up for the rate, because the step per load is bounded by the stability of the
update. At ``mu_shift`` = 15 it read 27.9% (seed 1), and an ``r2`` of 2,560 that read 11.9% at
22 LSB read 16.1% and 25.9% at 25 and 27 LSB.

Engine trials
~~~~~~~~~~~~~

Four engines were tried on the model for release 1.1: at twice the rate, on the two filters that
feed one polarization in the same cycle (slot 527), with the whole input sample, its top three bits
or its sign, and at four times the rate with its sign (slot 270), which release 1.1 takes. The
record *Run 26: engine trials of release 1.1* keeps all their figures, with the trial synthesis,
bench, placement and sign-off of the two sign engines.

.. list-table:: Engine trials, EVM (%) at 90,000 cycles on the model
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - slot, gradient's sample
     - 1,040, whole (release 1.0.1)
     - 527, whole
     - 527, top three bits
     - 527, sign
     - 270, sign (release 1.1)
   * - 0.3 symbol, seeds 1 to 6
     - 14.1 to 15.5
     - 12.9 to 14.0
     - 11.8 to 13.4
     - 11.0 to 11.4
     - 9.8 to 10.8
   * - worst of the 42 latest-lock runs
     - 17.8
     - 15.7
     - 15.1
     - 12.9
     - 11.6
   * - offsets of the 128 that miss (seed 1)
     - 106
     - 4
     - 0
     - 0
     - 0
   * - 76/128 symbol at 18 LSB, seeds 1 to 6
     - 20.0 to 21.0
     - 18.5 to 19.7
     - 18.4 to 19.1
     - 12.9 to 13.8
     - 11.2 to 11.9
   * - self-test checks passed
     - 24 of 28
     - 26 of 28
     - 28 of 28
     - 28 of 28
     - 28 of 28

Only the sign of the sample keeps below 15% in every case. It does not scale the weighted output
down by the magnitude of the sample, so it gives a larger step per load, and its update, bounded by
the weighted output alone, stays stable. At four times the rate it has 3.4 points to spare at the
latest lock against 2.1 at twice the rate, and makes 165 loads by cycle 90,000 there against 85.

The model keeps both settings as parameters. ``ENGINE_SLOT`` is the cycle of the shadow write
counted from a run's first read, and so sets the rate of loads (270 in release 1.1, 527 for the
engines at twice the rate and 1,040 for release 1.0.1). ``REGRESSOR_BITS`` is the part of the input
sample that the gradient takes (1 its sign scaled by 32, 3 its top three bits and 7 the whole
sample). ``make model-selftest MODEL_PARAMS="-GENGINE_SLOT=1040 -GREGRESSOR_BITS=7"`` builds the
engine of release 1.0.1. The RTL holds the engine of release 1.1 alone.

Modes and mode switches
=======================

There are two modes, each with its own constraints. In ``func``, ``scan_en`` and ``test_mode`` are
held at 0. In ``shift``, both are held at 1, and one clock ``scan_clk`` at 100 MHz is defined on all
six clock ports, which the test controller drives from the scan clock. Acquisition and tracking are
states of ``func``.

Mode register M in ``timing_loop`` holds acquisition or tracking. A decision made from N(c) carries
the tag M(c), and every later stage acts on the symbol's tag rather than on the mode. The butterfly
picks its taps per symbol, the histogram detector takes acquisition-tagged symbols, the DM detector
tracking-tagged ones, and ``eq_valid`` is set only for tracking-tagged symbols. The taps, the
detector and ``eq_valid`` therefore change together at one symbol boundary, and no prefilter output
is ever marked valid.

Acquisition to tracking
-----------------------

M(c\ :sub:`end` + 144) becomes tracking when \|e\ :sub:`hist`\| <= ``HIST.lock_threshold`` for this
window and for the previous one, and ``CTRL.force_acq`` is 0. A lock flag records whether the last
evaluated window passed. It is cleared in every cycle without alignment and in every tracking cycle,
so only windows of the same acquisition count, including windows evaluated while ``force_acq`` was
set. An e\ :sub:`hist` that arrives while M is tracking still updates the loop filter with the
acquisition gains and leaves M unchanged. The NCO update from N(c) to N(c+1) re-centres the position
when M(c+1) is tracking and M(c) was acquisition, that is at the edge at which M changes, so the
first tracking decision, made from N(c+1), already uses the re-centred position. The first tracking
symbol loads the active taps from the shadow set, and its output starts a snapshot. With the reset
values the earliest lock is at the end of the second window, about 8,350 cycles (7.4 us) after the
first acquisition symbol. On the reference model the loop locks within 13 windows (cycle 53,398,
47 us) at every one of the 128 timing offsets of the sweep with seeds 1 to 200. One of those 25,600
runs (seed 109 at 77/128 symbol) needs 13 windows, and with seeds 1 to 64 the latest lock comes
after 12 windows (cycle 49,302).

With ``TAPS`` = 3 the histogram's stable point lies about 19/64 symbol later than the
dispersion-minimization optimum, because the prefilter taps (+1, +1, -1) have a group delay of
0.3 sample at half the symbol rate. After lock the tracking loop moves the position to the nearest
optimum. From a settled lock it pulls the phase back by about 0.6 sample, with about 9/64 symbol of
margin to its unstable point.

At 1.10 GBd with 200 ppm of offset the phase moves about 54/64 symbol per window, so
e\ :sub:`hist` averages out and the loop locks after two windows without having found the frequency.
The tracking loop then pulls the frequency in, and the delivered rate equals the input rate.

A tracking decision neither drops nor skips while 1 <= p and p + h < 6. At 1.125 GBd h is close to
one sample, so the window allows 1 <= p < 5. The re-centred range [2.5, 4.5) lies
half a sample above the middle of that window, because the tracking loop's pull after lock is mostly
downward. The lock test reads the mean of e\ :sub:`hist` over a window, so it can pass
while the acquisition loop is still moving, for example after 3 or 4 windows at 70/128 to 73/128
symbol with some draws of the data. The position then lies up to about 0.4 sample past the stable
point, and the tracking loop pulls it down by up to about 1.0 sample and overshoots by up to about
0.5 sample more. A re-centred position of at least 2.5 leaves 1.5 samples for that fall. The tracking
loop pulls the position up only after a lock at the end of the second window near the histogram's
unstable point, which happens when the start position of 3.0 lies near it. The position has then
moved little (2.8 to 3.3 samples), the re-centre leaves it in place, and the rise of up to about 1.3
samples ends below 4.5. Once the acquisition loop has left the unstable point it does not return to
it at 1.125 GBd, so a later lock comes near the stable point. From there the loop rises by no more than
its jitter, which leaves a position re-centred just below 4.5 inside the window.

This argument rests on the reference model and is not a proof. ``scripts/model_scan.sh`` runs the
model's ``test=cma`` (the convergence channel at the reset values) over a range of seeds and timing
offsets and fails on a drop or skip in tracking. Over seeds 1 to 200 at the 128 timing offsets of the
sweep (25,600 runs), the largest fall after lock was 1.26 samples and the largest rise 1.26 samples. Every rise of
more than 0.2 sample followed a lock after two windows at 2.9 to 3.2 samples, and from a re-centred
position of 4 or more the largest rise was 0.16 sample. The tracking position stayed between 1.71
and 4.53 samples, with no drop and no skip. At 70/128 to 73/128
symbol with seeds 25 to 400 (1,504 runs), where the early locks cluster, 84 runs locked after 4
windows. Their largest fall was 1.31 samples, the lowest tracking position 2.83 samples, and no run
dropped or skipped.

Tracking to acquisition
-----------------------

M is acquisition while ``CTRL.force_acq`` is set as seen in the core domain, and in every cycle
without alignment. ``integ`` is kept in both cases. A DM error of a tracking symbol still in flight
after the switch is applied with the tracking gains. A snapshot that is interrupted is abandoned,
since capture starts again with the load at the next entry to tracking. The engine is not stopped by
the switch. It finishes a run that is under way and then takes a snapshot that waits, so the shadow
set that loads at the next entry can hold a set computed after the switch.

The reference model loads unconditionally only at the first entry to tracking after each
``align_start``. After a return to acquisition with ``force_acq`` it waits for the conditions of the load
rule, as within tracking. The block is compared with the model only up to a
``force_acq``, and the load at a later entry, as stated under `Tap update`_, is checked only
against the sent symbols.

One case is open. Capture starts each snapshot in the RAM that it did not use last. When tracking
resumes before the engine has read its snapshot to the end, which short windows allow, the entry
load can therefore start a capture in the RAM under read. The capture takes the RAM's port, and the
engine's gradient then mixes words of two snapshots. The model has no such case, and no bench run
reaches it.

A histogram window still accumulating when a tracking symbol reaches the detector is abandoned and
its bank cleared in 128 cycles. Later windows use the other bank. The first acquisition symbol that
reaches the detector after ``align_start``, after a window end or after tracking symbols starts a new
window.

Restart at alignment
--------------------

A realignment starts a new sample stream whose timing bears no relation to the old one, so the DSP
returns to acquisition and keeps only the frequency state. In every cycle with ``align_valid`` low
the timing loop holds the restart values below, no decision produces a symbol, and the loop filter
takes no input. ``STATUS.tracking`` therefore reads 0 from the cycle after an alignment drop. At
``align_start`` the valid flags of the interpolator and detector pipeline are cleared, so no error of
the old alignment reaches the loop filter.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state
     - without alignment and at ``align_start``
   * - mode
     - acquisition
   * - p
     - 3.0
   * - ``kick``, centroid bias, lock flag
     - 0
   * - ``integ``, ``drop_count``
     - kept
   * - butterfly delay line, DM history
     - 0 at ``align_start``
   * - histogram
     - both banks cleared, windows restart
   * - tap-update engine
     - a run under way and the capture of tracking outputs still in the pipeline go on as in tracking
       until ``align_start``, which stops both, and a run stopped there writes no set
   * - active and shadow taps
     - kept
   * - ``eq_valid``
     - low until tracking outputs arrive

Resets
======

The resets ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` and ``hresetn`` are active low. Each is
asserted asynchronously and released through a two-flop ``reset_sync`` in the domain it resets, so
logic leaves reset on the second rising edge after the port rises and acts from the third. These
synchronizers are the only registers with an asynchronous reset, so every other register has a scan
twin. With ``test_mode`` high each synchronizer passes its raw input.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - instance
     - clock
     - input
     - resets
   * - ``u_reset_sync_core``
     - ``clk_core``
     - ``core_rst_n``
     - all ``clk_core`` logic
   * - ``u_reset_sync_laneN``
     - ``rx_clkN``
     - ``rx_rst_nN``
     - lane lock and counters
   * - ``u_reset_sync_bufwrN``
     - ``rx_clkN``
     - ``rx_rst_nN`` and ``core_rst_n``
     - buffer write side
   * - ``u_reset_sync_bufrdN``
     - ``clk_core``
     - ``core_rst_n`` and ``rx_rst_nN``
     - buffer read side
   * - ``u_reset_sync_ahb``
     - ``hclk``
     - ``hresetn``
     - AHB slave, register file
   * - ``u_reset_sync_core_link_h``
     - ``hclk``
     - ``hresetn`` and ``core_rst_n``
     - ``hclk`` ends of the core handshakes
   * - ``u_reset_sync_core_link_c``
     - ``clk_core``
     - ``core_rst_n`` and ``hresetn``
     - core ends of the core handshakes
   * - ``u_reset_sync_lane_link_hN``
     - ``hclk``
     - ``hresetn`` and ``rx_rst_nN``
     - ``hclk`` ends of lane N's handshakes
   * - ``u_reset_sync_lane_link_lN``
     - ``rx_clkN``
     - ``rx_rst_nN`` and ``hresetn``
     - lane ends of lane N's handshakes

An input of two resets is their AND, so each elastic buffer and each handshake resets as a whole from
either side. Both pointers of a buffer stay at zero until both sides are out of reset, so a Gray bus
never jumps, and a handshake never sees a toggle from a half that was reset alone.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 30 30 26

   * - reset
     - own domain
     - other domains
     - afterwards
   * - ``core_rst_n``
     - DSP state cleared, ``integ`` 0, both tap sets identity, histogram banks cleared in 128 cycles,
       ``eq_valid`` low
     - both sides of all four buffers, both ends of the core handshakes. Lanes keep lock and
       counters, and the register file keeps its values.
     - the register file resends the full configuration, and the lanes realign on the next markers
   * - ``rx_rst_nN``
     - lane N's lock and counters cleared
     - both sides of buffer N, which drops the alignment of all lanes, and both ends of lane N's
       handshakes. Other lanes keep lock.
     - ``MARKER`` is resent to lane N, and the DSP restarts in acquisition at the next alignment
   * - ``hresetn``
     - register file to reset values, slave idle
     - both ends of every handshake. The core and lanes keep running, and their configuration
       inputs return to the reset values.
     - every link resends the configuration, so the core and lanes run on the reset values

Timing budgets
==============

Core stage
----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 888.9
   * - setup uncertainty
     - 27
   * - scan-flop clock-to-output (103 to 125), setup (20 to 33) and clock variation, slow corner
     - 110 to 150
   * - left for logic and wire
     - 712 to 752
   * - as Liberty delay, before the 5% derate on cells and nets
     - 678 to 716

About 700 ps of Liberty delay is left per stage, roughly one 8x8 multiply or one 24-bit add. Every
stage of the loop and of the butterfly is cut to that size. At the first placement, with scan flops,
clock gates, derates and uncertainty in, the slow corner's worst slack must be -44 ps (5% of the
period) or better, and longer paths are fixed in the RTL.

SLVT cells may be at most 32% of the cells, for the terminal's thermal budget. A trial of the
interpolator, the dispersion-minimization detector and the timing loop alone, placed at the slow
corner with ideal clocks and plain flops, misses by 50 to 100 ps in its worst loop stages with LVT
and RVT cells and closes when about a fifth of its cells are SLVT. Scan flops add about 40 ps to every
stage, so these units keep little margin and need SLVT on their critical cones.

SRAM paths
----------

The macros' Liberty is typical only, so paths through them carry a 10% derate. The 218 ps
clock-to-output becomes 240 ps and the 50 ps setup 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path
     - left for logic and wire (ps)
   * - macro to register
     - 888.9 - 27 - 240 - 33 = 589
   * - register to macro
     - 888.9 - 27 - 125 - 55 = 682
   * - macro to macro, histogram read to increment and write
     - 888.9 - 27 - 240 - 55 = 567

These budgets are estimates. The histogram increment, a 2:1 forwarding select and a 16-bit
saturating add, fits the tightest of them.

Ports
-----

Port budgets count from the mean clock arrival at the port registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF. The constraints of both modes carry the 5%
derates on cells and nets and the 10% derate on the macros, so every timing run sees them.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 26 26 48

   * - interface
     - external delay
     - left inside the block
   * - lanes, input
     - 1.60 ns max, 0.10 ns min
     - 3,556 - 1,600 - 100 = 1,856 ps to the first register
   * - ``eq_data``, ``eq_valid``
     - 0.40 ns max, 0 min
     - 889 - 400 - 27 = 462 ps from the register's clock to the pin
   * - AHB inputs and outputs
     - 1.25 ns max, 0 min
     - 2,500 - 1,250 - 75 = 1,175 ps
   * - ``scan_in``, ``scan_out`` on ``clk_core`` chains
     - 222 ps max, 0 min
     - 889 - 222 - 27 = 640 ps
   * - ``scan_in``, ``scan_out`` on lane chains
     - 889 ps max, 0 min
     - 3,556 - 889 - 100 = 2,567 ps
   * - ``scan_in``, ``scan_out`` on the ``hclk`` chain
     - 625 ps max, 0 min
     - 2,500 - 625 - 75 = 1,800 ps
   * - resets
     - none
     - 700 ps from the pin to the reset synchronizers, no hold check

The output's 462 ps hold a flop's clock-to-output and little wire, so the output registers sit at the
east edge beside their pins. In ``func`` the scan ports carry no data, since ``scan_en`` is held low,
and each gets a quarter of its chain clock's period so that its wiring stays short.

In ``shift`` every port is timed against ``scan_clk`` (10 ns, 100 ps of setup uncertainty).
``scan_in`` and ``scan_out`` get 3.0 ns max and 0 min. The resets get 3.0 ns max and 0 min as well,
because with ``test_mode`` high they bypass their synchronizers and the tester drives them on
``scan_clk``. Every functional input gets 1.60 ns max and 0.10 ns min and every functional output
1.25 ns max and 0 min, the largest of the functional budgets.

Hold at the ports in shift
--------------------------

In ``shift`` the reset inputs take a removal check at the reset synchronizers' ``RESETN`` pins and
the scan inputs a hold check at the chains' first flops, both counted from the register nearest the
mean arrival of ``scan_clk``. The shift-hold stage after the clock tree repairs them at the fast
corner on placement parasitics, so that each keeps a margin for the change to extracted wires. The
stage times these paths as sign-off does where it can. It loads the fast libraries alone, reads the
clock gates' view without the arc condition that stops the clock when ``scan_en`` is high (as
sign-off's copy of the library does), estimates clock wires with M7's resistance and capacitance,
and reads the constraints again after the estimate, so that the reference register is chosen on the
estimated tree.

Run 16's databases were timed both ways: the stage's database on the stage's estimate, and the final
database with sign-off's fast-corner SPEF. The difference in slack, the stage's less sign-off's, splits
into the reference register's clock latency (the port budget), the capturing flop's clock latency,
the delay from the port to the pin, and the library's hold or removal time. A positive part means that
the stage reads more slack than sign-off.

.. list-table:: Stage slack less sign-off slack at FF, run 16 (ps)
   :header-rows: 1
   :widths: 28 10 14 12 12 12 12

   * - endpoints
     - count
     - difference, largest
     - reference latency
     - capture latency
     - data path
     - check time
   * - reset synchronizers, ``RESETN``
     - 48
     - 20.2
     - 6.4
     - -3.9
     - 17.6
     - 0.2
   * - scan-in first flops, ``SI``
     - 16
     - 61.4
     - 6.4
     - -9.5
     - 56.8
     - 7.7

The median differences are 14.0 ps at the reset synchronizers and 27.7 ps at the first flops. The data
path carries most of the difference, since the placement estimate puts more capacitance on the long
port nets than extraction finds (29 fF against 15 fF behind ``scan_in[5]``'s port buffer), and a
slower edge into the delay cell makes it slower still. Each margin is the largest difference of its
class plus 10 ps, rounded up to 5 ps, which gives 35 ps at the reset synchronizers and 75 ps at the
scan inputs' first flops. The 10 ps allow for the port and clock wires of another run, which one run
does not measure.

Run 25's databases (release 1.0.1), timed the same way by ``scripts/shift_hold_margins.tcl``, give
largest differences of 19.1 ps at the reset synchronizers and 63.0 ps at the first flops (medians
10.1 and 32.1 ps), within run 16's differences plus the 10 ps (30.2 and 71.4 ps). Their least slack
with sign-off's parasitics is 27.9 ps at the reset synchronizers, which is sign-off's removal slack
in ``shift`` at FF, and 42.4 ps at the first flops.

Before the stage read the clock gates' view and M7's wire values, five of the 16 first flops (those
behind clock gates) went untimed in ``shift``, the reference register was clocked 27.8 ps later than
sign-off's, and the largest differences were 35.5 ps at the reset synchronizers and 68.2 ps at the
timed first flops.

Scan
====

There are 16 chains, each within one clock domain. Chains 0 to 10 are on ``clk_core``, chains 11 to
14 on ``rx_clk0`` to ``rx_clk3``, and chain 15 on ``hclk``. They are split evenly within each domain
and stitched after global placement in a serpentine order over bands 5.4 um tall. No chain ends on
the first stage of a synchronizer (``stage1_q``), and the reset synchronizers have no scan twin and
stay out of the chains. ``DFFHQx4`` is kept out of synthesis, and a script on the database swaps the
plain flops ``DFFHQNx1`` to ``x3`` and ``DFFLQNx1`` to ``x3`` for ``SDFHx1`` to ``x3`` and ``SDFLx1`` to
``x3`` of the same threshold voltage, with SE on ``scan_en``. These scan flops have only an inverted
output, so a chain inverts at every stage. Each ``scan_in`` and ``scan_out`` pin goes through a
``BUFx2``. The scan ports stand in the RTL from the start, with ``scan_out`` tied low until the chains
are stitched, so the pin plan never changes.

In ``shift`` every clock port carries ``scan_clk``, so the crossings are timed as paths of one clock.
The registers that take a crossing (the synchronizer first stages and the link words of ``cdc_bus``)
are scan flops, and with SE high their next state is SI whatever D is. Their D inputs therefore have no
hold check in ``shift``, while setup there and both checks on SI remain. ``make
check-shift-exceptions`` proves this from the Liberty next-state function of each such flop's master,
and checks that SE is at 1 on each of them in ``shift``. The reset inputs keep their removal check
against ``scan_clk``, and a flow stage after the clock tree repairs hold with the ``shift``
constraints at the fast corner, with the margins at the ports that are derived under Timing budgets.

Estimates
=========

The following figures rest on assumptions and are replaced by measurement as the flow runs:

- the instance count of the first sizing, which run 16 replaced by 82,340 placed cells
- every timing figure through an SRAM, since the macros' Liberty is typical only
- IR drop of the macros, taken at 4 mW per register file and 6 mW per 256x128 RAM
- the SLVT share that the loop units need, from a trial placement of those units alone
