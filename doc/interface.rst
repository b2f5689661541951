=====================
Renfrew-EQ interface
=====================

Renfrew-EQ takes four 64b/66b lanes from the SerDes PHY and gives equalized dual-polarization
symbols to carrier recovery. Its registers are on a 32-bit AHB-Lite slave. This document gives what
is seen at the ports and registers, and the outcome wherever two requests can meet on one address or
resource. The algorithms, formats and timing inside the block are in *Renfrew-EQ specification*.

Ports
=====

Edges are those of the L-shaped die. The notch's north and east edges are the two inner edges at the
PHY. Budgets are external delays on the port's clock, counted from the mean clock arrival at the
port's registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 12 23 34

   * - name
     - width
     - dir
     - clock
     - edge
     - budget
   * - ``rx_clk0``, ``rx_clk1``
     - 1
     - in
     - (clock)
     - notch, north
     - 281.25 MHz, frequency-locked to ``clk_core`` / 4
   * - ``rx_clk2``, ``rx_clk3``
     - 1
     - in
     - (clock)
     - notch, east
     - as above
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - 1
     - in
     - none
     - with the lane's group
     - asynchronous, 0.70 ns to the synchronizers
   * - ``rx_data0``, ``rx_data1``
     - 66
     - in
     - ``rx_clk0``, ``rx_clk1``
     - notch, north
     - input 1.60 ns max, 0.10 ns min
   * - ``rx_data2``, ``rx_data3``
     - 66
     - in
     - ``rx_clk2``, ``rx_clk3``
     - notch, east
     - input 1.60 ns max, 0.10 ns min
   * - ``rx_valid0`` to ``rx_valid3``
     - 1
     - in
     - ``rx_clkN``
     - with the lane's group
     - input 1.60 ns max, 0.10 ns min
   * - ``eq_data``
     - 32
     - out
     - ``clk_core``
     - east
     - output 0.40 ns max, 0 min
   * - ``eq_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - output 0.40 ns max, 0 min
   * - ``clk_core``
     - 1
     - in
     - (clock)
     - north, middle
     - 1.125 GHz
   * - ``core_rst_n``
     - 1
     - in
     - none
     - north, middle
     - asynchronous, 0.70 ns to the synchronizers
   * - ``hclk``
     - 1
     - in
     - (clock)
     - north, AHB group
     - 400 MHz
   * - ``hresetn``
     - 1
     - in
     - none
     - north, AHB group
     - asynchronous, 0.70 ns to the synchronizers
   * - ``hsel``, ``hwrite``, ``hready``
     - 1
     - in
     - ``hclk``
     - north, AHB group
     - input 1.25 ns max, 0 min
   * - ``haddr``
     - 12
     - in
     - ``hclk``
     - north, AHB group
     - input 1.25 ns max, 0 min
   * - ``htrans``
     - 2
     - in
     - ``hclk``
     - north, AHB group
     - input 1.25 ns max, 0 min
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - north, AHB group
     - input 1.25 ns max, 0 min
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - north, AHB group
     - input 1.25 ns max, 0 min
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - north, AHB group
     - output 1.25 ns max, 0 min
   * - ``hreadyout``, ``hresp``
     - 1
     - out
     - ``hclk``
     - north, AHB group
     - output 1.25 ns max, 0 min
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - none
     - north, east end
     - held at 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - 16
     - in
     - chain clock
     - north, east end
     - input, a quarter of the chain clock's period max, 0 min
   * - ``scan_out``
     - 16
     - out
     - chain clock
     - north, east end
     - output, a quarter of the chain clock's period max, 0 min

Lane 0 is at the west end of the notch's north edge and lane 1 next to the inner corner. Lane 2 is at
the north end of the notch's east edge and lane 3 south of it. Each lane's clock pin is in the middle
of its group. The table gives the budgets of the functional mode. ``scan_out`` is 0 until the chains
are stitched.

.. list-table:: Scan chains and their budgets in the functional mode
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - chain clock
     - budget
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk_core``
     - 222 ps
   * - ``scan_in[11+N]``, ``scan_out[11+N]``
     - ``rx_clkN``
     - 889 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 625 ps

In shift mode every clock port carries the 100 MHz scan clock ``scan_clk``, and every budget is
taken against it. ``scan_in`` and ``scan_out`` have 3.0 ns max and 0 min. The reset ports bypass
their synchronizers and also have 3.0 ns max and 0 min. The lane and AHB inputs have 1.60 ns max
and 0.10 ns min, and the equalized output and the AHB outputs 1.25 ns max and 0 min. ``scan_en`` and
``test_mode`` are held constant in both modes.

Lane interface
==============

A lane transfers one 66-bit block at each rising edge of its clock with ``rx_validN`` high. The sync
header is ``rx_dataN[1:0]`` and the payload ``rx_dataN[65:2]``, in the formats of *Renfrew-EQ
specification*, section Word and block formats. Lane N carries converter N: 0 is XI, 1 XQ, 2 YI and
3 YQ.

The PHY must meet these conditions on every lane:

- over any interval, the data blocks delivered fall short of 8/9 per lane cycle by at most 3, with
  marker slots and empty slots counted as empty
- in the long run, exactly 8 data blocks per 9 lane cycles, and never ahead of that count
- alignment markers sent by the source on all four lanes together, with exactly
  ``MARKER.marker_interval`` data blocks between two markers
- a lane-to-lane skew at the block's pins of at most 24 block slots (85 ns)

Within these limits the block absorbs the skew and never reads a lane empty. Outside them a lane can
be read empty or overflow, and the alignment then drops and is found again on later markers. Blocks
given while the lane is not locked are checked but not stored.

A lane takes no block while its logic is in reset. Blocks at the first two rising edges of
``rx_clkN`` after ``rx_rst_nN`` rises are ignored, and from the third the lane hunts for lock. While
``core_rst_n`` is low the lane keeps its lock and its counters but stores nothing. It stores again
from the fourth rising edge after the later of ``rx_rst_nN`` and ``core_rst_n`` rises, two edges for
the reset synchronizer and two more for the read pointer to settle.

Equalized output
================

``eq_valid`` is high for one ``clk_core`` cycle per symbol, with the symbol on ``eq_data``. There is
no back-pressure. In other cycles ``eq_valid`` is low and ``eq_data`` holds. ``eq_valid`` is low
while ``core_rst_n`` is low and in acquisition. ``eq_data`` has no reset, so it is unknown from
power-up until the first symbol and keeps its last symbol through a core reset. After an alignment
drop no new symbol is chosen, so once the symbols already in the pipeline have left, at most ten
cycles after the drop, ``eq_valid`` stays low until the loop has locked again. At 1.125 GBd a locked
loop delivers a symbol in every cycle. At 1.10 GBd it skips one cycle in 45.

.. list-table:: ``eq_data``
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - 31 : 24
     - X in-phase, 8-bit two's complement
   * - 23 : 16
     - X quadrature
   * - 15 : 8
     - Y in-phase
   * - 7 : 0
     - Y quadrature

AHB-Lite slave
==============

Transfers
---------

The slave decodes ``haddr[11:2]`` over a 4 KB space. An address phase is taken when ``hsel`` and
``hready`` are high and ``htrans`` is NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY and have no
effect. Only word transfers are supported. A write completes with no wait state and a read with one,
because ``hrdata`` comes straight from a register that the read loads in its first data-phase cycle.
The cases below add wait states ahead of that. ``hrdata`` changes only in the data phase of a read,
and may take the read's value in any of its wait states. A read that follows a write to the same
register returns the written value. Writes to read-only and unmapped addresses are ignored, and reads
of unmapped addresses return 0, all with OKAY.

``hrdata`` holds the last word read until the next read loads a new one, and it is 0 after the
slave's reset. ``hreadyout``, ``hresp``, ``hrdata`` and every register enable change only at ``hclk``
edges and depend only on ``hclk`` registers, never combinationally on an input, so ``hready`` may be
tied to ``hreadyout``. The one exception is ``hresetn``, which forces ``hreadyout`` high at once
while it is low, as AMBA 3 AHB-Lite allows. A reset of the core or of a lane reaches the bus
outputs from the next ``hclk`` edge.

.. list-table:: Wait states
   :header-rows: 1
   :widths: 50 50

   * - transfer
     - waits until
   * - write to a core configuration register (0x004 to 0x01C)
     - the core configuration link has finished its transfer in flight
   * - write to ``MARKER``
     - every lane configuration link that is out of reset has finished its transfer in flight
   * - write to ``TAP``
     - the tap link has finished its transfer in flight
   * - read of core status or ``TAP`` just after the core link leaves reset
     - the first status snapshot has arrived
   * - read of lane registers or ``STATUS`` just after a lane link leaves reset
     - the first status snapshot of that lane has arrived
   * - ``TAP`` write, or read of a status, ``TAP`` or lane register, while its link is in reset
     - three ``hclk`` cycles have passed, then as under `Resets and the register port`_
   * - any transfer in the first cycles after ``hresetn`` rises
     - the slave's own reset synchronizer has released it

A transfer in flight includes one that the write ahead of it has committed and not yet sent. A
handshake's round trip takes three to four cycles of each of its two clocks, so a configuration
write waits at most about 15 ns on the core link and 25 ns on a lane link. A write whose address
phase is at the first rising edge of ``hclk`` after ``hresetn`` rises completes after one wait
state, and a read there after two.

Error responses
---------------

The slave gives the two-cycle ERROR response (``hresp`` high in both cycles, ``hreadyout`` low in
the first) for:

- a transfer with ``hsize`` other than a word (3'b010)
- a transfer with ``haddr[1:0]`` not zero
- a write to ``TAP`` while the core link is in reset

A transfer with an ERROR response has no effect.

Registers
=========

Reserved bits read 0 and ignore writes. The reset values of ``LOOP_GAIN``, ``DM_R``, ``CMA``,
``HIST`` and ``CENTROID`` are tuned on the reference model for ``TAPS`` = 3 and a QPSK signal with a
roll-off of 0.3 and symbols of 22 LSB per part. With them the loop locks within 13 windows of 4,096
symbols on the reference model (*Renfrew-EQ specification*, Acquisition to tracking), the
constant-modulus ring sits at +-32 per part, and the centroid bias is bounded to +-256.

.. list-table::
   :header-rows: 1
   :widths: 13 14 7 50 16

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] identifier
     - 0x52455130
   * - 0x004
     - ``CTRL``
     - RW
     - [0] enable, [1] adapt, [2] force_acq
     - 0x00000003
   * - 0x008
     - ``NCO_STEP``
     - RW
     - [19:0] S0, samples per symbol, Q4.16
     - 0x00020000
   * - 0x00C
     - ``LOOP_GAIN``
     - RW
     - [4:0] acq_kp, [12:8] acq_ki, [20:16] trk_kp, [28:24] trk_ki
     - 0x09030D00
   * - 0x010
     - ``DM_R``
     - RW
     - [13:0] R
     - 0x00000400
   * - 0x014
     - ``CMA``
     - RW
     - [15:0] r2, [20:16] mu_shift
     - 0x00100800
   * - 0x018
     - ``HIST``
     - RW
     - [3:0] log2_window, [11:8] qshift, [31:16] lock_threshold
     - 0x2400070C
   * - 0x01C
     - ``CENTROID``
     - RW
     - [7:0] step
     - 0x00000004
   * - 0x020
     - ``MARKER``
     - RW
     - [15:0] marker_interval
     - 0x00000100
   * - 0x040
     - ``STATUS``
     - RO
     - [0] aligned, [1] tracking, [7:4] block lock of lanes 3 to 0, [15:8] align_loss_count
     - 0
   * - 0x044
     - ``DROPS``
     - RO
     - [15:0] drop_count
     - 0
   * - 0x048
     - ``HIST_ERROR``
     - RO
     - [31:0] last e_hist
     - 0
   * - 0x080 + 0x10 N
     - ``LANE_ERRORS``
     - RO
     - [15:0] header_errors, [31:16] marker_errors of lane N
     - 0
   * - 0x084 + 0x10 N
     - ``LANE_STATUS``
     - RO
     - [7:0] overflow_count, [8] block_lock of lane N
     - 0
   * - 0x100 + 4 (f ``TAPS`` + k)
     - ``TAP``
     - RW
     - [7:0] real, [15:8] imaginary part of tap k of filter f
     - identity

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - field
     - meaning
   * - ``CTRL.enable``
     - lets the lanes align. Clearing it drops the alignment.
   * - ``CTRL.adapt``
     - lets the tap-update engine compute new taps. With it clear, loads still take place at the
       engine's cadence and load whatever the bus has written into the shadow set. Below about
       1.063 GBd every snapshot finds the engine idle, and no set loads after the entry to tracking
       (*Renfrew-EQ specification*, Tap update).
   * - ``CTRL.force_acq``
     - holds the loop in acquisition and prevents lock.
   * - ``NCO_STEP``
     - nominal samples per symbol, 2.0 at 1.125 GBd and 2.25/1.10 = 2.0455 at 1.10 GBd. The loop
       corrects up to half a sample per symbol around it. Values from 1.5 to 2.83 (0x18000 to
       0x2D555) are supported, and outside them the symbols and errors are free.
   * - ``LOOP_GAIN``
     - right shifts of the error for the proportional (kp) and integral (ki) paths, for histogram
       errors (acq) and dispersion-minimization errors (trk).
   * - ``DM_R``
     - dispersion constant of the tracking detector, in squared sample units.
   * - ``CMA``
     - target modulus squared (r2) and step as a right shift (mu_shift). A mu_shift of 0 applies
       the whole gradient.
   * - ``HIST``
     - window of 2\ :sup:`log2_window` symbols, clamped to 8 to 14. Power shift before quantizing to
       5 bits (qshift). Lock when \|e\ :sub:`hist`\| is at most lock_threshold in two windows in a
       row.
   * - ``CENTROID.step``
     - size of each tap-centroid correction of the tracking error. 0 turns the correction off.
   * - ``MARKER.marker_interval``
     - data blocks between two alignment markers, which must match the source.
   * - ``STATUS``, ``DROPS``, ``HIST_ERROR``
     - core status. ``aligned`` and ``tracking`` are low from the cycle after an alignment drop.
       ``drop_count`` counts symbols lost because the position ran out of the window at its oldest
       sample, and only a core reset clears it. ``HIST_ERROR`` is the error of the last evaluated
       window in two's complement, taken when it reaches the loop filter.
   * - ``LANE_ERRORS``, ``LANE_STATUS``
     - lane counters, saturating at 16 bits (errors) and 8 bits (overflows).
   * - ``TAP``
     - filter f is 0 for xx, 1 for xy, 2 for yx and 3 for yy, and k runs from 0 to ``TAPS`` - 1. A
       write goes to the shadow set and a read returns the active set. The reset value is the
       identity set, 0x0040 at the reference tap k = (``TAPS`` - 1)/2 of filters xx and yy and 0
       elsewhere. Addresses beyond 4 ``TAPS`` taps are unmapped.

Register crossings
==================

The register file is in the ``hclk`` domain. Each write to a core configuration register sends the
whole core configuration to ``clk_core`` through one handshake with held data, so the core takes all
fields in the same cycle, and each acts from the stage that uses it, within four cycles of the others.
``MARKER`` goes to each lane the same way. A ``TAP`` write sends its index and value through a
separate handshake, and the core writes that shadow tap in the cycle it arrives. The core and the lanes send their status back continuously, each as one snapshot taken in
one cycle, so a read never mixes two snapshots and never tears a counter.

A configuration write reaches the core a few core cycles after the write completes, at a symbol that
the bus cannot choose. Configuration that must act from a known symbol is therefore written while
``CTRL.enable`` is clear, or before the lanes are first released. A status change in the
core is seen by every read that starts 50 ns or more after it, and the same holds for the lanes.
Between a change and a read within that time the order is free.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - bus write to a shadow tap in the same core cycle as the engine's shadow write
     - the bus value is kept for the tap it names, and the engine's values for all other taps.
   * - bus write to a shadow tap before or after the engine's shadow write
     - the later of the two in core cycles is kept. With ``CTRL.adapt`` set, the engine overwrites
       every shadow tap every 271 cycles in tracking, so taps are set from the bus with ``adapt``
       clear.
   * - bus writes to several taps against a load
     - the order is free. A load can fall between two ``TAP`` writes, so the active set may hold part
       of the new taps until the next load. A write that reaches the shadow set at the same core
       clock edge as the load is part of the loaded set, and a later one waits for the next load.
       Taps written while the loop is in acquisition all load together at the entry to tracking.
   * - ``TAP`` read against a load
     - a read returns the active tap from one status snapshot. Two reads may straddle a load.
   * - tap load against the snapshot being captured
     - within tracking the load waits until the snapshot is complete, and the next snapshot starts
       with the first output made with the new set. The load at an entry to tracking does not wait,
       and a snapshot interrupted by the return to acquisition is abandoned. A snapshot never spans
       a load.
   * - engine reads against capture
     - within tracking the engine reads one snapshot RAM while capture writes the other, and capture
       returns to a RAM only after a load, which follows the engine's last read of it. When tracking
       resumes after ``CTRL.force_acq`` before the engine has read its snapshot to the end, the new
       capture can reach the RAM under read. It takes the port, and the gradient of that engine run
       mixes two snapshots. This outcome is not covered by the reference model.
   * - ``CTRL.adapt`` cleared during an engine run
     - the run stops computing and writes no set. Its slot passes as with ``adapt`` clear, so loads go
       on and reload the shadow set as it stands.
   * - ``CMA`` write during an engine run with ``CTRL.adapt`` set
     - the run computes with the values that it took in the cycle before its first read
       (*Renfrew-EQ specification*, Tap update), and the new value acts from the next run. The
       outcome does not depend on the cycle in which the write reaches the core, so no order of
       writes is needed. Software may still clear ``adapt``, write ``CMA`` and set ``adapt`` again,
       so that no set is computed while it changes its settings. The run in progress when ``adapt``
       clears then writes nothing, and the first run that starts with ``adapt`` set uses the new
       values.
   * - ``hresetn`` alone in tracking with ``CMA`` away from its reset value
     - ``CMA`` returns to its reset value 0x00100800, and ``CTRL.adapt`` is set, its reset value, so
       the engine goes on computing. The run in progress keeps the values that it took, and the reset
       value acts from the next run, as a ``CMA`` write would. The other core fields also return to
       their reset values (`Resets and the register port`_), so software that uses other values writes
       them again.
   * - histogram bank swap with updates in flight
     - updates issued before the swap finish in the old bank, those after go to the new bank. The
       evaluation of the old bank starts after its last update is written, and it clears each word as
       it reads it, so each write port has one writer in every cycle. Two updates in flight to one
       word of one bank are forwarded, so no count is lost.
   * - elastic buffer write and read of one word
     - the read side never reads a word before it has seen the write pointer past it, and the write
       side never writes a word that it has not seen read, so a word is never read and written at the
       same edge.
   * - configuration write while its handshake is busy
     - wait states until the transfer in flight ends. The write then completes, and its link sends
       the configuration with the new value next. Successive writes reach the core in order, each as
       a complete configuration.
   * - configuration write while its link is in reset
     - the write completes with OKAY and no wait state. The link sends the whole configuration when
       it leaves reset.
   * - configuration write and ``TAP`` write in either order
     - they travel on separate links, so the order in which they reach the core is free.
   * - ``MARKER`` write while some lane links are in reset
     - the write waits only for the links out of reset. The others receive the value when they leave
       reset.
   * - status read against a status snapshot update
     - the read returns either the old or the new snapshot, never a mix. The order is free.
   * - read of core status or ``TAP`` while the core link is in reset
     - three wait states and the read's own one, then 0 with OKAY. If the link leaves reset within
       the three, the read waits for the first status snapshot and returns it.
   * - ``TAP`` write while the core link is in reset
     - three wait states, then ERROR. The shadow set is not changed.
   * - read of ``LANE_ERRORS`` or ``LANE_STATUS`` of lane N while its link is in reset
     - three wait states and the read's own one, then 0 with OKAY, or the first snapshot if the link
       leaves reset within the three.
   * - read of ``STATUS`` while some links are in reset
     - three wait states and the read's own one, then the fields of links in reset read 0 and the
       others their values.
   * - ``CTRL.enable`` cleared while aligned
     - the alignment drops. Setting it again starts the search on the next markers.
   * - ``CTRL.force_acq`` set while tracking
     - the loop returns to acquisition from the cycle it arrives, keeping its frequency state.
       Tracking symbols already in the pipeline are delivered.

Resets and the register port
============================

No port accepts a transfer while the logic behind it is in reset. While ``hresetn`` is low,
``hreadyout`` is high and ``hresp`` low, and a transfer that is pending or presented completes with
OKAY and no effect. The slave captures the address phases from the first ``hclk`` edge after
``hresetn`` rises and inserts wait states until its own reset synchronizer releases it, so a
transfer in the first cycle after reset completes. Wait states for the slave's own reset occur only
between ``hresetn`` rising and that release. A master drives IDLE while ``hresetn`` is low, as
AHB-Lite requires. A transfer presented in the cycle in which ``hresetn`` rises waits for the
release from that moment.

Each reset must stay low for at least four cycles of the slowest clock that it reaches, which is a
lane clock for all three kinds, so 14.2 ns. The synchronizers of the handshakes have no reset, and a
shorter pulse can leave a stale toggle in one of them and cause one false transfer after the reset.
Every clock must run while its domain is out of reset. A transfer that waits on a link whose far
clock has stopped waits without limit, since the slave has no timeout.

A link between the register file and the core, or a lane, resets whenever either end's reset is
asserted. While a link is in reset, its receiving end holds the reset values of the registers it
carries, and when it leaves reset the register file sends the whole configuration again.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - reset alone
     - lanes
     - ``eq_data``, ``eq_valid``
     - register port
   * - ``core_rst_n``
     - keep lock and counters, store nothing until four lane cycles after the release
     - ``eq_valid`` low until the loop locks again, at least about 8 us after the release
     - core status and ``TAP`` reads 0, ``TAP`` writes ERROR. Configuration writes complete and are
       sent when the core link leaves reset. Taps written before the reset are lost.
   * - ``rx_rst_nN``
     - lane N hunts for lock again, others keep lock
     - ``eq_valid`` low from the alignment drop until the loop locks again
     - lane N's registers and ``STATUS[4+N]`` read 0. ``MARKER`` is resent to lane N afterwards.
   * - ``hresetn``
     - run on, with ``marker_interval`` at its reset value
     - keep running, with the core configuration at its reset values
     - registers return to their reset values, which the links then send
