Run r09: fanout limit, M8 pitch, ECO by threshold-voltage swap, whole sign-off
==============================================================================

This run built the design from a clean folder with eight threads at commit 1666379 and took
its routed database through the ECO stage of commit 00f33aa, the final stage, GDS, the whole
sign-off run and the project reports. Against r08 it has three changes, each from a report of
r06 or r08:

* M8 power straps in pairs at 5.4 um instead of 10.8 um (commit 4a42892): on r06 the west
  third of the core, 50 um from its first VDD bump column, read 20 to 25 mV, of which an
  estimate puts 15 mV on the M8 run. The deck caps M8 at 2 um wide, so the pairs come closer
  instead of wider.
* A fanout limit of 24 in the flow constraints and slew and load margins of 30% and 20% in the
  resizer (commit 1666379): on the routed r08 database, nets that fed over a hundred loads from
  one placement buffer gave 107 pins up to 498 ps of slew against the 320 ps limit.
* The register-file macro grid with M5 stripes of its own (committed in the previous run's
  series, first routed here).

.. figure:: r09_layout.png
   :width: 240

   Cells and macros of the final database (wires not drawn).

Placement and clock tree
------------------------

Synthesis gave 81,275 cells. At placement the resizer removed 5,536 synthesis buffers and, for
554 fanout and 481 slew misses, inserted 3,453 buffers in 602 nets. Detailed placement reached
53.3% of the core, with core_clk setup at -6.3 ps with ideal clocks.

The hook built the core clock tree with 1,748 buffers, its tap loads balanced from 264 to
339 ps and its leaves from 320 to 345 ps, about 30 ps later than r08's tree (234 to 307 ps at
the taps, 287 to 313 ps at the leaves). The trunk now carries the double-spacing rule without
double width (commit eb2271c), which is the one change in the tree since r08 and the likely
cause. The repair after the tree left setup at +3.5 ps and inserted 7,073 hold buffers for
5,705 endpoints (2.4% of cell area), nearly all at scan inputs.

Global route
------------

Global routing took 30 minutes with its repair (21 slew buffers in 11 nets, 1,121 hold
buffers) and ended with no overflow, setup +2.3 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444062        179474           40.42%             0 /  0 /  0
    M3              784640        368591           46.98%             0 /  0 /  0
    M4              984535        166610           16.92%             0 /  0 /  0
    M5             1038079        167061           16.09%             0 /  0 /  0
    M6              753087         28327            3.76%             0 /  0 /  0
    M7              814735          4523            0.56%             0 /  0 /  0

The clock script on this database (global-route parasitics, ``make clock-report
CLOCK_STAGE=5_1_grt CLOCK_PARASITICS=global_routing``) passed in both modes at both corners::

    clock      corner  sinks   min_ps   max_ps  skew_ps
    core_clk   slow    20104    305.6    344.0     38.4
    core_clk   fast    20104    211.2    245.4     34.2
    lane0_clk  slow      436    144.2    159.9     15.6
    lane1_clk  slow      436    129.9    152.5     22.6
    ring_clk   slow      410    173.1    195.2     22.1

with the worst slew in the trees 133.0 ps (slow) at the ring clock root. Core insertion is
within 6 ps of its 350 ps cap.

Detailed route
--------------

The detailed route converged to no violation in 1 h 52 min (pin access included, 34.3 GB at its
peak), against r08's second route of 2 h 14 min::

    pass     violations   minutes
    0        22,017       33
    1         1,955       41
    2           982       16
    3             2        6
    4 to 6    1, 1, 0      1

ECO stage
---------

With extracted parasitics (RCX, both corners) the routed database read setup +19.6 ps and
hold +6.3 ps in the flow constraints, so neither threshold-voltage swap found a path under
its margin and no cell changed. The extraction showed 4 slew and load misses (r08: 104) and no
bare port. Those would need new cells and new wires, which the stage leaves alone (see r08's
ECO trials), so they stand for sign-off to judge. The stage took 11 minutes.

FINAL_PLACEHOLDER
