Run 07: first clock trees and global route
==========================================

The RTL of commit 1440362 with the first versions of the clock-tree, global-route, detailed-route and
finishing stages (committed in 1be88da with the changes below), ``make gds`` with 8 threads. The
repair stage sized 1,031 failing scan flops with more than six loads to ``SDFHx3``.

.. code-block:: text

   stage 3_4_placed      worst slack -203.8 ps, tns -77151.3 ps    (run 06: -206.6, -98975.8)
   macro clock pins taken off the tree: 18
   [INFO CTS-0011]  Clock net "clk_core" for macros has 3 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 5980 sinks.
   stage 4_1_cts         worst slack -172.9 ps, tns -59283.2 ps
   [INFO RSZ-0032] Inserted 1409 hold buffers.
   Total          4045401        754031           18.64%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:07:09
   stage 5_1_global_route  worst slack -193.4 ps, tns -64137.0 ps
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

=============================  ===========  ===========  =============
figure                         placed       clock trees  global route
=============================  ===========  ===========  =============
worst slack clk_core (ps)      -203.8       -172.9       -193.4
TNS (ns)                       -77.2        -59.3        -64.1
cells (with taps)              86,455       90,814       91,400
utilization over the L         55.9%        57.8%        58.0%
SLVT share                     10.3%        14.9%        17.6%
=============================  ===========  ===========  =============

Global routing left no overflow at 18.6% of the resources, but the stage took 34 minutes, 27 of them
in repair on global-route parasitics. What the run showed, and what followed:

- ``all_registers -clock_pins`` leaves out the register files' write clocks, so only ten of the 18
  macro clock pins were taken off the tree at first. The macro pins are now found by name.
- The scan enable drove 10,085 pins with no buffer: case analysis holds it constant, and
  ``buffer_ports`` and ``repair_design`` pass such nets by. The repair stage now lifts the case
  analysis for them.
- The fast corner read two releases of the ``SIMPLE_RVT`` library; the later one is now skipped.
- Macro clock pins hung on a leaf net loaded it, and the histogram macros came 30 to 40 ps after
  their neighbours. Each macro clock pin now gets its own buffer beside it, driven in parallel with
  the leaf buffer.
- ``detailed_route`` no longer takes its own layer options; the layers come from
  ``set_routing_layers``.
- The placement estimate of the project's clock-tree check left out the clock nets, since they were
  still ideal when it ran, and read 208 ps of insertion for ``clk_core``. With the nets estimated it
  read 426 ps of insertion and 131 ps of skew at the slow corner with the platform's wire estimate.

The detailed route of this database was started at low priority beside run 08 and stopped when run
08 reached detailed routing. Its first iteration held 7,000 violations at 30% and 21 GB.
