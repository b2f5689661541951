Run 29: release 1.1 from an empty build folder
==============================================

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of the repository with an empty
``build/``, at 8 threads. The flow stages ran from commit 145ed17 (the frozen RTL of dbfccb0 and the
outline derived from its netlist). The clone then took the bench's and the review's commits up to
a2c091f, which change no input of a flow stage, and ``make signoff`` found every stage up to date
and ran the views, the sweep, the whole ``signoff`` run, the own checks and the views' checks. It
exited 0 after 96 minutes of flow stages. ``signoff run signoff/renfrew_eq.toml --release`` then ran
on the same build.

Outline and flow
----------------

The frozen RTL synthesizes to 16,213.1 um2 of cells and macros. ``scripts/outline.py`` gives
240.192 x 160.110 um (38,457.1 um2), a notch of 84.078 x 72.090 um and 52.84% starting
utilization. The floorplan check passed on the placed database.

=================  ========  ==========  =========  ========  =====
stage              cells     WNS (ps)    hold (ps)  overflow  DRC
=================  ========  ==========  =========  ========  =====
placement          86,737    -5.1        not run    not run   no
clock tree         90,126    -1.8        met        not run   no
global route       91,231    -6.9        met        0         no
detailed route     91,231    +12.4       +10.4 FF   0         0
sign-off           91,233    +11.9 SS    +10.4 FF   0         0
=================  ========  ==========  =========  ========  =====

``tap_update``'s placed slack at SS is -5.1 ps against the bar of -44 ps. The ECO stage added two
buffers on one net.

.. code-block:: text

   SIGNOFF PASS renfrew_eq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.011931 ns (at least 0), u_tap_update.head_convert$_DFF_P_/QN to u_tap_update.ring[361]$_DFF_P_/D
   slack hold/func/FF 0.010417 ns (at least 0), u_lane_rx0.ram_wdata[55]$_SDFFCE_PP0P_/QN to u_elastic_ram0.u_macro/wdata_in[55]
   slack removal/shift/FF 0.025804 ns (at least 0), rx_rst_n3 to u_reset_sync_bufrd3.stage2_q$_DFF_PN0_/RESETN
   ir drop/VDD 1.78 % (at most 2.5), 11.2 mV at clkbuf_6_18__f_clk_core_regs (26.136, 104.49)
   ir drop/VSS 1.877 % (at most 2.5), 11.8 mV at clkbuf_macro_7 (75.276, 156.06)
   sweep: PASS, all 128 positions deliver 1125.000 MBd with no drop

Against run 24
--------------

==================================  ======================  =====================
figure                              run 24 (release 1.0.1)  run 29 (release 1.1)
==================================  ======================  =====================
setup, ``func``, SS                 +12.8 ps                +11.9 ps
hold, ``func``, FF                  +7.3 ps                 +10.4 ps
removal, ``shift``, FF              +27.9 ps                +25.8 ps
clk_core insertion and skew         293.9 ps, 53.1 ps       286.9 ps, 42.0 ps
lane and hclk insertion             121 to 148, 174.3 ps    124 to 148, 200.9 ps
Gray bus delay and spread           111.0 ps, 23.2 ps       109.5 ps, 35.2 ps
deskew                              24 blocks, bit-exact    24 blocks, bit-exact
SLVT share of cells                 14.4%                   13.9%
sweep at 1.125 GBd                  128 of 128              128 of 128
scan chains                         16 pass                 16 pass, 311 to 829
control outputs after reset         none unknown            none unknown
DRC (default draw), LVS             clean                   clean
signal layers                       M2 to M7                M2 to M7
power with the workload             131.3 mW                129.8 mW
IR drop, VDD and VSS                12.1 mV, 13.2 mV        11.2 mV, 11.8 mV
mutants                             29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines and branches        99.6%, 97.0%            99.6%, 97.1%
tap-update EVM, RTL, 76/128         not run (model 17.0%)   10.88%
==================================  ======================  =====================

The figures in ``runs/signoff.csv`` were recorded again by this run. Cell area (13,006.8 to
12,755.4 um2), synthesized cells (89,585 to 89,305) and timed endpoints (46,063 to 43,013) moved
with the engine: the sign removes the gradient's multipliers and the snapshot word's 48 sample bits.
Die and core area moved with the derived outline. Setup, hold, wire length and power moved with the
new placement and route. Power is 1.4 mW lower, 0.7 mW of it in the clock tree (12.6 mW).

IR drop
-------

``make check-ir-share`` passed: 11.21 mV on VDD against 12.1 mV and 11.83 mV on VSS against 13.2 mV.
The worst VDD point is again in the west arm, at clock buffers on the rail at y = 104.49 um. That
rail holds 80 leaf and trunk buffers and load cells west of x = 90 um, and its stacks at x = 21.96
and 29.16 um carry 158 and 173 uA (at 10.8 um, run 25's stacks there carried 118 and 158 uA). The
grid of 7.2 um keeps the drop within the block's share, 0.9 mV under it on VDD, but the drop at that
point still follows where clock-tree synthesis gathers its cells. A scratch run that padded the leaf
buffers and load cells by 8 sites before legalization took the densest 20 by 5 um box from 64 to 49
of them, and was not adopted.

Mutants
-------

The mutation check caught 29 of 30 and 20 of 20. Survivor 19 is the one of record 26: a term of the
convert pass's window bit 0 under a shift of 0 or 1. Those window bits read bits 0 and 1 of the
total, which hold the rounding constant loaded at the run's start. The constant and the shift now
come from the same ``mu_shift``, held from cycle r - 1 for the run, and for a shift of 0 or 1 the
constant (0 or 1) has bits 0 and 1 clear where the window reads them, so the term is 0 in every
run and the mutant is equivalent. This is an argument from the RTL; no proof tool ran on it.

Release run and DRC draws
-------------------------

``signoff run signoff/renfrew_eq.toml --release`` on this build:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS renfrew_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The DRC draws at record 25's seeds ran on run 29's GDS beside the release work, two at a time at
``-j 2`` each (1,209 to 1,523 s a draw). Seeds 1, 2, 3, 4, 6 and 7 finished and passed (drc 3 of 3
items). With the default draw they held 270 of the 425 windows (``scripts/drc_windows.py``). The 155
windows that no draw held are listed by position in ``runs/r29_drc_windows.txt``; 99 of them hold
1,000 or more drawn shapes. The other 39 seeds did not run.

Not done
--------

The ECO trial's configuration was not run on this database. The shift-hold margins were not
measured against the stage on this layout.
