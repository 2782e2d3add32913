Run r09: fanout limit, M8 pitch, ECO by threshold-voltage swap, whole sign-off
==============================================================================

This run built the design from a clean folder with eight threads at commit 1666379 and took
its routed database through the ECO stage of commit 00f33aa, the final stage, GDS, the whole
sign-off run and the project reports; a second ECO and final stage at commit c4483cd mended
what that sign-off run found in the flow (see below). Against r08 it has three changes, each from a report of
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

Final stage and whole sign-off run
----------------------------------

The final stage and GDS took 9.5 minutes. ``signoff run signoff/cbr_demap.toml --record``
(no --only) then ran on that database in 39 minutes, in a clone of the repository (so the
lock comparison found no lock to compare and was not applicable there)::

    SIGNOFF FAIL cbr_demap (not signed off): 20 passed; failed: routing, drc, lvs, slack,
    clocks, record; open: ir, electrical

* slack: every timing item passed in func and shift at SS, TT and FF (setup +19.6 ps, hold
  +6.3 ps in the run's figures); it failed only because the pending row for r06's misses had
  nothing left under it. record failed the same way; the run wrote ``runs/signoff.csv``.
* ir: 3.78% VDD (26.5 mV) and 3.55% VSS (24.8 mV), both at the lane elastic buffer register
  files (limit 3%, 21 mV), against 7.07% and 5.30% on r06. The west logic, 20 to 25 mV on r06,
  now reads 12 to 17 mV; the register files, 48 to 50 mV on r06, now read 25 to 27 mV.
* electrical: 4 pins over the 320 ps slew limit at SS in both modes, worst 361.6 ps, all loads
  of ``port_net_scan_mode``: the port buffer (BUFx2) drives six loads from the south edge up to
  y = 194 um. The resizer repairs the net only at placement, where case analysis is lifted for
  it, and the placement estimate passed it.
* clocks: 16 flop clock pins over the 60 ps slew limit at TT, worst 64.6 ps, all on one core
  tree leaf net (``clknet_core_533``, 32 flops of ``g_chan[2].u_demap.fc.input_fifo``).
* routing and drc: 5,795 router-rule misses (5,758 of them corner spacing on M2 to M6, the
  rest end-of-line and metal spacing) and 26,265 deck misses (24,852 of them V1 enclosure by
  M2, 1,396 M2 and M3 corner spacing, 15 V1 spacing, 2 M4 spacing). The
  routing check's note gave the cause: no wire had a patch, because the ECO stage wrote its
  database after ``extract_parasitics``, which drops the router's patches.
* lvs (gds/wires): 24 M2 shapes of the database missing from the GDS. The router ends some
  wires at a pin with a stub of 3 nm and no extension (``( 80940 * ) ( 80937 * 0 )``). The
  database takes the wire before the stub with its usual 9 nm extension, while the GDS writer
  joins the two into one path that ends at the stub (its log warns "Joining path ... because
  of short-edged begin or end segments"), 6 nm short of the database's metal.

The other 20 checks passed, among them gatesim (22 of 22), crossings, equivalence, power
(117.4 mW) and the macros, grid and placement checks.

Second ECO and final stage
--------------------------

At commit c4483cd the ECO stage extracts in sessions of its own that never write the
database (``flow/eco_extract.tcl``), and the final stage drops every end stub shorter than
half its layer's wire width from the final DEF before the GDS is streamed
(``flow/def_stub_ends.py``: 31 stubs on this database). Both stages were run again on the same
routed database, and ``signoff run --only routing,drc,lvs --record`` on the result.

The second ECO stage again swapped nothing (setup +19.6 ps, hold +6.3 ps, 4 slew and load
misses, extracted before and after) and took 31 minutes, two thirds of them in its two
extraction sessions and in reading the SPEF for both corners. The second final stage dropped
11 stubs and the GDS writer no longer warned of joined paths. ``signoff run --only
routing,drc,lvs --record`` on it::

    PASS  routing      5 of 5 items passed
    FAIL  drc          2 of 3 items passed   (every rule of the deck passed)
    FAIL  lvs          6 of 7 items passed
          fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
          on M2 at 60.992 60.903 um, on M2 at 84.931 71.937 um

The patches are back, and with them every router rule and every rule of the deck. The two
shapes left were statements of only a wire and its stub (``NEW M2 ( 84930 71937 ) ( 84933 *
0 )``), which dropping the stub left as a lone point, and the GDS writer drops a path of one
point. Commit c95e04f writes such a statement as the database's box instead (a RECT from the
first point's extension to the stub's end).

A third final stage at commit c95e04f (11 minutes; 11 stubs dropped, of which the wires of
only a segment and its stub were written as boxes) and ``signoff run --only lvs,drc
--record`` on it::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

The record check of that run reported an error ("the checks that ran gave no figure"), since
lvs and drc give none; ``runs/signoff.csv`` was left as the earlier runs wrote it.

Project reports
---------------

On the final database of the first final stage (same cells and wires):

* ``make gray-report``: PASS, worst 178.9 ps and spread 57.1 ps at SS (lane 3 read bus),
  extracted.
* ``make slvt-share``: PASS, 6.3% of 91,163 logic cells (5.1% of their area).
* ``make utilization``: PASS, 53.3% at detailed placement, 55.8% on the final database.
* ``make clock-report CLOCK_STAGE=6_final CLOCK_PARASITICS=extracted``: PASS in both modes at
  both corners; core_clk 276.9 to 308.5 ps (31.5 ps skew) at SS and 186.3 to 218.9 ps at FF,
  lanes 118.9 to 142.1 ps at SS with at most 22.5 ps skew, ring 137.3 to 156.8 ps; worst tree
  slew 81.6 ps at SS.
* ``make scan-check SCAN_STAGE=6_final``: SCAN SHIFT PASS through all 13 chains.
* ``make four-state``: FOUR-STATE PASS.

Not checked
-----------

``make handoff`` ran on the second final database (four threads, 9 minutes) and wrote all
eight views; their GDS is that database's, with the 2 shapes missing. The timing, power,
IR, clock and electrical figures above come from the first whole run, whose database lacked
the router's patches; the second and third final databases differ from it only in those
patches and the GDS stubs, routing was checked on the second, and lvs and drc on the third.
