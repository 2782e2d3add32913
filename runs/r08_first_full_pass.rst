Run r08: first full pass to GDS
===============================

This run built the design from a clean folder with eight threads at commit 4f3c14e: the r07
core clock tree in the flow, the flow constraints with the reset pin changes, and the
global-route layer adjustments of r06. It is the first run with the flow's own core clock tree
to reach detailed routing. The router did not converge, and a second detailed route of the same
global-routed database, with the trunk rule changed, routed it to no violation.

.. figure:: r08_layout.png
   :width: 240

   Cells and macros of the clock tree database (wires not drawn).

Placement and clock tree
------------------------

Synthesis gave 81,259 cells (22,238 flops, 380 clock gates) and the same netlist as the
earlier runs of this RTL. Detailed placement reached 53.1% of the core with core_clk setup at
-1.4 ps with ideal clocks.

The hook built the core clock tree with 1,708 buffers. After the tree, the repair found 5,703
hold misses against the 15 ps margin, nearly all at scan inputs, and inserted 6,951 hold
buffers (2.4% of the cell area). Earlier tree runs timed the functional constraints, in which
``scan_en`` is held low and the shift paths are not seen. Setup after the repair was +8.4 ps.
The clock script on this database (placement parasitics) gave::

    clock      corner  sinks   min_ps   max_ps  skew_ps
    core_clk   slow    20104    272.6    297.5     25.0
    core_clk   fast    20104    177.4    203.1     25.8
    lane1_clk  slow      436    127.9    181.2     53.3
    ring_clk   slow      410    165.0    190.4     25.4

Global route
------------

Global routing took 27.5 minutes with its repair and ended with no overflow. The layer
adjustments moved wire from M2 and M3 to M4 and M5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444132        179754           40.47%             0 /  0 /  0
    M3              784640        358760           45.72%             0 /  0 /  0
    M4              984535        161482           16.40%             0 /  0 /  0
    M5             1038503        159381           15.35%             0 /  0 /  0
    M6              753087         28313            3.76%             0 /  0 /  0
    M7              814735          3423            0.42%             0 /  0 /  0

The demand on M2 fell from r06's 252,294 to 179,754 and on M3 from 448,918 to 358,760, while
M4 and M5 rose from 117,083 and 97,430 to 161,482 and 159,381. The repair left setup at
+1.5 ps and inserted 850 hold buffers. With global-route parasitics the core tree measured
278.5 to 309.0 ps with 30.5 ps of skew at the slow corner, hold +28.9 ps.

Detailed route
--------------

Pin access took about 15 minutes and the first pass 42 minutes at 30 GB, against r06's 67.
The passes then fell quickly and stopped falling::

    pass     violations   minutes
    0        23,743       42
    1         2,571       41
    2         1,569       19
    3           296        8
    4           232        2
    5 to 9      154        2 each
    12          142

All violations left after the fifth pass lay on ten of the twelve core trunk and tap nets,
which the hook routes under a non-default rule at double width and spacing::

    75  Rect Only      M5  clknet_core_*
    60  Rect Only      M4  clknet_core_*
     5  Metal Spacing  M4  clknet_core_* (two against VDD)
     3  Rect Only      M6  clknet_core_*
     2  Rect Only      M3  clknet_core_*

The double-width wires meet the rectangle-only rule of M4 and M5 wherever they turn or land on
a via, and the router could not mend them. It would have gone on to its 64th pass, about two
more hours, so the run was stopped at pass 12 without a routed database. The stock tree's
nets, which carry a double-spacing rule only, routed clean in r06.

The rule is now double spacing alone (``flow/cts_pre.tcl``, commit eb2271c). Rather than
build the tree and global route again, the width of the rule's layers in the global-routed
database was set back to each layer's default by a one-off script, which left the guides and
everything else as they were, and the detailed route and fill steps were started again on
that database. It converged in 2 h 14 min (33 GB at its peak)::

    pass     violations   minutes
    0        22,801       40
    1         2,109       44
    2         1,006       19
    3            14        7
    4             0        0.4

ECO stage
---------

The ECO stage (``flow/eco.tcl``) ran for the first time on this database, at commit
96715eb. With extracted parasitics it read setup -24.0 ps (TNS -61.7 ps) and hold +3.3 ps
before any change. It buffered 11 bare ports, mended one slew miss and two hold misses, and
its timing repair reported no setup violation, which means that the repair did not time with
the extracted parasitics; 33 nets lost their wires. The router then read all 942,233 guides
and ran its first pass over the whole design. It showed no violation at 10% and 1,989,524 at
80%, after 28 minutes and at 38.7 GB, so it was stopped and the stage wrote no database. The
ECO stage as written does not work: the router does not keep the existing routes of the
untouched nets, and its repair does not time with the extracted parasitics. The routed
database before the ECO (``5_3_fillcell``) is the best result of this run.

ECO trials on the routed database
---------------------------------

The routed database before the ECO (``5_3_fillcell``) was then used to find an ECO that
works. Each trial loaded it with the flow constraints and the extracted parasitics of the
stage (RCX, read for both corners):

* The resizer's timing repair with the parasitics source set to detailed routing
  (``est::set_parasitics_src detailed_routing``) and only threshold-voltage moves crashed
  (segmentation fault in ``repair_timing``).
* The extracted timing showed where the -24.0 ps came from: an overhead bank read select
  (``g_chan[3].u_demap.overhead_bank``) fanned out to 171 loads from one placement buffer
  (BUFx10, 125.8 fF), and the extracted wires gave 253 ps of delay to the next gate. The same
  extraction showed 104 slew and load misses, 107 pins up to 498 ps against the 320 ps limit,
  all on such nets, where the placement estimate had passed them.
* An own threshold-voltage swap (``flow/vt_swap.tcl``), which swaps the combinational data
  cells on every path under the margin to SLVT where their outputs keep 20 ps of hold slack,
  took setup from -24.0 to +9.4 ps (TNS 0) in one round of 39 swaps, with every wire kept.
  The same swap towards RVT on hold paths took hold from +3.3 to +5.5 ps with one swap.
* Routing only the nets that the repairs touched: one net's wire destroyed and the guides of
  all others cleared, then the router; it read every net and, after 14 minutes of pin access,
  had covered 10% of its first pass in 5 minutes at 4 threads, with no violation, when it was
  stopped. With the whole ECO (11 port buffers, 34 slew buffers in 28 nets, 2 hold buffers,
  88 nets rerouted) and the same clearing of guides, the router reached 903,785 violations at
  30% of its first pass and 37 GB, and was stopped.

The ECO stage now makes only the swaps by default (from the commit that adds this section), which keep
every wire, and reports the slew, load and hold misses that would need new cells; the repairs
with new cells and the router stay behind ``ECO_ROUTE = 1``. Its run on this database wrote
``5_route.odb`` with setup +9.4 ps, hold +5.5 ps and the 103 slew and load misses left. The
slew misses are met at their cause in the flow instead: a fanout limit of 24 and slew and load
margins of 30% and 20% in the resizer (commit 1666379).

Not checked
-----------

The final stage, GDS, the setup miss of -24.0 ps and every sign-off check on this
database. The clock figures above use placement and global-route parasitics.
