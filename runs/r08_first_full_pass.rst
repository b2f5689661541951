Run 08: first full pass to GDS
==============================

Commit 5272085 (the RTL of 39a1f80 and 117267c, synthesis mapped for the 700 ps stage budget, the
flow stages of 1be88da and 5272085), ``make gds`` in a clean build folder with 8 threads.

Placement and clock trees
-------------------------

.. code-block:: text

   Number of cells:              89987
   Chip area for module '\renfrew_eq': 16281.875180
   synthesized area 16380.8 um2, die 241.380 x 160.920 um, notch 84.456 x 72.360 um
   stage 3_4_placed
   cells 87176 (taps 4598)
   core area over the L 31012.4 um2, utilization 56.0%
   slvt cells 9953 of 87176, 11.4%
   worst slack -79.2 ps, tns -739.9 ps
   stage 4_1_cts
   worst slack -17.6 ps, tns -59.8 ps
   [INFO RSZ-0032] Inserted 1190 hold buffers.
   Total          4146101        763163           18.41%             0 /  0 /  0
   stage 5_1_global_route
   cells 91258 (taps 4598)
   core area over the L 31012.4 um2, utilization 57.8%
   slvt cells 13826 of 91258, 15.2%
   worst slack -30.4 ps, tns -329.4 ps

Worst setup slack of each unit at placement (SS, func, ideal clocks, placement parasitics), against
run 06:

==============  ==============  ==============
unit            run 06 (ps)     run 08 (ps)
==============  ==============  ==============
lane_align      -125            0.0
interpolator    -174            -4.0
detector_dm     -138            -2.3
timing_loop     -179            -79.2
butterfly       -178            -4.8
detector_hist   -179            -7.4
tap_update      -207            -4.5
output_stage    +237            +270.9
ahb_regs        +39             +192.6
==============  ==============  ==============

The RTL changes and the synthesis target took the placed worst slack from -206.6 to -79.2 ps and
TNS from -99 ns to -0.74 ns. Only the loop filter's step register still misses by more than 8 ps: 23
endpoints of ``u_timing_loop.symbol_step_q``, whose worst path runs from the histogram error through
the acquisition gain select and the step add to a select with a fanout of 28 (arrival 917.7 ps,
required 838.5 ps). Placed timing therefore misses the -44 ps target by 35 ps. With the trees built
and repaired the worst slack was -17.6 ps, and -30.4 ps at global route (``detector_dm``'s error
register, fed by the loop's bias).

Detailed route
--------------

The first detailed route ran its first iteration (31 minutes, 27,508 violations left, 27 GB) and then
stopped in post-processing:

.. code-block:: text

   Error: hsel 1 pin not visited #guides = 19
   Error: checkConnectivity break, net hwdata[9]
   [ERROR DRT-0206] checkConnectivity error.

138 of the 157 pins on the north and east edges of the die were unconnected, and none of the 276 lane pins
on the notch's edges. The floorplan spreads each pin group evenly and ``place_pin`` keeps the
location that it is given, so ``hsel`` lay at x = 89.499 to 89.523 um, between the M5 tracks at
89.484 and 89.532 um. Inside the die the router reaches such a pin with a jog, on the die's edge it
cannot. ``detail_route.tcl`` now moves each pin along its edge onto the nearest track of its layer
(412 pins, 24 nm at most) and routes again from the same global route (commit 77309fb).

The second detailed route, with the pins on their tracks, left 24,873 violations after its first
iteration and 16,962 at 90% of its second, 73 minutes after it started. It was stopped there, short
of a routed database, when this work was landed. The violations were not read by area or rule yet.

Checks on the globally routed database
--------------------------------------

The router changes no cell, so the checks that read only the netlist were run on
``5_1_global_route.odb`` while the detailed route went on (``signoff run`` with ``files.odb`` pointed
at it, ``--only``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  crossings    5 of 5 items passed, 201 s
   PASS  rtl          7 of 7 items passed, 882 s
   FAIL  gatesim      0 of 24 items passed, 465 s
         fail synth/test=workload: fails from ones: BENCH FAIL model mismatch at symbol 0, cycle 1:
         eq_data ffffffff beyond the model's -1 symbols
         fail final/test=resets fails from seed1, seed2, seed3: BENCH FAIL decision mismatch at
         symbol 1301 of episode 6, cycle 24282

The project's own checks on the same database, with parasitics estimated from placement:

=============================  ====================================================  ======
check                          figures                                               result
=============================  ====================================================  ======
scan shift                     16 chains of 311 to 829 flops, 256 bits each, none    pass
                               wrong or unknown
clock trees                    clk_core 399.5 ps insertion, 94.0 ps skew; lanes      fail
                               133.1 to 195.5 ps; hclk 222.9 ps
Gray buses                     longest 151.7 ps (read pointer of lane 1), widest     pass
                               spread 67.7 ps
utilization over the L         57.76% (cells 12,910.7, taps 134.1 and macros         pass
                               4,868.9 um2 over 31,012.4 um2)
SLVT share                     13,826 of 91,258 cells, 15.15%                        pass
=============================  ====================================================  ======

The clock-tree figures use the platform's clock-wire estimate of 51 ohm/um, while the tree was built
with the M5 estimate of 19 ohm/um and is routed on M4 to M7, so they are pessimistic; the check is
run again on the extracted parasitics of the routed database.

Gate-level simulation
---------------------

Two causes were found behind the 24 failing items.

- The bench judged ``eq_valid`` and ``eq_data`` from the first cycle, before ``core_rst_n`` had
  fallen, so a netlist started from all ones or at random delivered a false symbol in cycle 1 and
  every comparison after it was shifted. The bench now judges the outputs only after three rising
  ``clk_core`` edges with the core reset low. With it, every run but ``resets`` passed on both
  netlists of this run (44 of 48 on the synthesized one, 45 of 48 on the placed one).
- ``resets`` fails from random starts on both netlists, and on the RTL too when Verilator starts it
  with random values (``+verilator+rand+reset+2``, seeds 1 to 4). The reset configuration, which the
  register link resends after the AHB reset, sets ``CTRL.adapt`` while a tap-update run is at engine
  count 384. The accumulator ring has no reset and takes its start values at counts 12 to 15, so the
  rest of that run added a partial gradient to power-up values and wrote taps such as 0x807f into the
  shadow set. From zeros the ring starts at 0, which is why the bench had not shown it.

The second is a design fault: the specification allows no tap set that rests on power-up state. It is
the reason for the one RTL change after the freeze (``tap_update``): a run computes only if
``adapt`` was set from its start, and a run joined later counts as one with ``adapt`` clear. With it
the bench passes 20 of 20, the probes 12 of 12, and ``resets`` passes on the RTL from random starts
(seeds 1 to 4). No netlist of the changed RTL has been simulated yet. The bench from zeros cannot
tell the two designs apart, so a mutant that removed the new register would survive.

RTL freeze
----------

The RTL was frozen at commit 117267c, the RTL of this run. Later RTL changes need a reason from a
report, a review finding or a failing test, written in the commit and in a run record. The change of
run 09 was not taken. The ``tap_update`` change above is the first such change, for the failing
gate-level ``resets`` run.
