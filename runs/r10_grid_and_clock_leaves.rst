Run r10: grid for the register files, smaller clock leaves, scan_mode repair at global route
============================================================================================

This run built the design from a clean folder with twelve threads at commit 6959fe8 through the
final stage and GDS, and ``signoff run signoff/cbr_demap.toml --record`` (no --only) ran on
its final database from the project's own checkout, so the lock was compared. Against r09 it
has three changes, each from a miss of r09's sign-off run:

* The power grid has M7 straps every 10.8 um instead of 21.6 um, and the register file macro
  grid has M5 stripes every 1.35 um instead of 2.7 um (see the grid trials below).
* The core clock tree puts 26 registers on a leaf buffer instead of 32: two leaves of r09 read
  61.3 and 64.6 ps at their flop clock pins at TT against sign-off's 60 ps, and the next 24
  leaves 50 to 57 ps (r09's final database, extracted, read in OpenSTA at TT).
* The repair after global routing lifts the case analysis on ``scan_mode`` as placement does;
  on r09 four loads of the routed scan_mode net read 361.6 ps at SS (limit 320 ps).

.. figure:: r10_layout.png
   :width: 240

   Cells and macros of the final database (wires not drawn).

Placement and clock tree
------------------------

Synthesis gave the same 81,275 cells as r09. Detailed placement reached 53.3% of the core with
core_clk setup at +10.8 ps with ideal clocks (r09, at eight threads: -6.3 ps). ``make
utilization`` on this placement (commit 3b20cc4) gives the cell density of each column between
macro edges: lane 36.9%, macro column 31.8%, demap 56.1%, banks 27.9%, east 25.0%.

The hook built the core clock tree with 1,976 buffers (r09: 1,748), its tap loads balanced from
264 to 337 ps and its leaves from 322 to 347 ps. The repair after the tree left setup at
+6.6 ps and inserted 6,706 hold buffers for 5,413 endpoints.

Global route
------------

Global routing took 24 minutes with its repair and ended with no overflow. The repair inserted
22 buffers in 11 nets for slew and load (among them the two repeaters that now carry
``scan_mode``, see below), took setup from -31.7 to +0.9 ps (15 cells resized, one buffer) and
inserted 1,079 hold buffers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444093        180601           40.67%             0 /  0 /  0
    M3              784640        363976           46.39%             0 /  0 /  0
    M4              984535        165047           16.76%             0 /  0 /  0
    M5             1036947        167678           16.17%             0 /  0 /  0
    M6              753087         28642            3.80%             0 /  0 /  0
    M7              768630          2739            0.36%             0 /  0 /  0

The doubled M7 straps took 46,105 of M7's resources (5.7%); M7 carries 0.36% of the demand.
The clock script on this database (``make clock-report CLOCK_STAGE=5_1_grt
CLOCK_PARASITICS=global_routing``) failed in func and shift at the slow corner, by 3 ps on
the global-route estimate, and passed at the fast corner::

    clock      corner  sinks   min_ps   max_ps  skew_ps
    core_clk   slow    20104    310.7    353.0     42.3    (limit 350 ps)
    core_clk   fast    20104    211.5    246.9     35.4

r09's estimate here was 344.0 ps and its extracted final database 308.5 ps; the extracted
figures of this run are under Project reports.

Detailed route
--------------

With twelve threads the detailed route converged to no violation in 54 minutes (pin access
included, 34.7 GB at its peak), against r09's 1 h 52 min at eight::

    pass     violations   minutes
    0        23,313       21
    1         1,943       21
    2           993        9
    3            19        3
    4             0        0.2

ECO stage
---------

With extracted parasitics the routed database read setup +14.4 ps and hold +8.5 ps in the flow
constraints and no slew or load miss (r09: 4), so no cell changed. The stage took 26 minutes,
the final stage and GDS 9.

Whole sign-off run
------------------

``signoff run signoff/cbr_demap.toml -D build=BUILD --record`` (no --only), from the
project's checkout at commit 6959fe8's flow, on the final database, in 32 minutes::

    SIGNOFF FAIL cbr_demap (not signed off): 25 passed; failed: ir, electrical; open: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

* ir and electrical failed only because their pending rows had nothing left under them; the
  rows are removed. IR drop: 2.71% VDD (19.0 mV) and 2.27% VSS (15.9 mV), both still at the
  register files (r09: 3.78% and 3.55%). Slew: no pin over 320 ps; worst 226.7 ps at SS. The
  four loads of r09's miss now hang on ``net19743``, which a BUFx12f repeater drives, behind a
  BUFx16f repeater on ``port_net_scan_mode``.
* clocks (open): 7 flop clock pins over the 60 ps slew limit at TT in func and shift, worst
  63.3 ps, all on ``clknet_core_308``: the leaf buffer of a clock gate with 32 registers (a FIFO
  entry of ``g_chan[0].u_demap.fc.input_fifo``). The smaller leaves of this run apply only to
  free registers and to gates of more than 40; such a gate's one leaf read 25.8 ps at the
  buffer's output and 63.3 ps at its far pins (OpenSTA, sign-off's TT parasitics). Commit
  b0592ca splits gates of 27 to 52 registers into leaves of at most 26.
* slack passed with setup +14.4 ps and hold +8.4 ps; routing, drc and lvs passed on this one
  database (the deck ran on 84 of the die's 416 windows, and 85,163 markers of 17 rules that
  stock blocks break too were not judged); gatesim 22 of 22; power 118.0 mW; lock passed.
* ``runs/signoff.csv`` holds the figures that this run wrote.

While the run went on, the script that then ran the project reports rebuilt synthesis,
floorplan and global placement in the same folder, since its stage commands named eight
threads where the build had named twelve; it was stopped in detailed placement. It rewrote
the synthesized netlist from the same RTL and script at 09:18 to 09:19, while sign-off's
gate-level simulation (finished at about 09:21) may have been reading it; which copy that
check read is not known. The final database and GDS were not touched, and the cell count that
sign-off recorded (81,259) is r09's.

Project reports
---------------

On the final database, all from the run's checkout except the column densities above:

* ``make gray-report``: PASS, worst 151.1 ps and spread 33.2 ps at SS (lane 3 read bus), 78.1 ps
  and 16.6 ps at FF, extracted.
* ``make slvt-share``: PASS, 6.6% of 90,945 logic cells.
* ``make utilization``: PASS, 53.3% at detailed placement, 55.8% on the final database.
* ``make clock-report CLOCK_STAGE=6_final CLOCK_PARASITICS=extracted``: PASS in both modes at
  both corners::

      clock      corner  sinks   min_ps   max_ps  skew_ps
      core_clk   slow    20104    272.6    316.6     44.0
      core_clk   fast    20104    186.4    219.1     32.6
      lane1_clk  slow      436    123.3    165.2     42.0
      ring_clk   slow      410    158.8    170.9     12.1

  with the worst tree slew 79.5 ps (SS) at a core tree buffer input.
* ``make scan-check SCAN_STAGE=6_final``: SCAN SHIFT PASS through all 13 chains.
* ``make four-state``: FOUR-STATE PASS.

Not run on this database: ``make handoff`` (its views had last been written from r09's
second final database).

Grid trials on r09's database
-----------------------------

Before this run, the grid was rebuilt on r09's final database in scratch sessions
(``pdngen -ripup``, the trial's version of ``flow/pdn.tcl``, ``pdngen``) and OpenROAD's
``analyze_power_grid`` was run on it for VDD with the instance powers and bump feed points
that r09's sign-off run had written. pdngen left out 440 M4 to M5 vias at the client banks
(PDN-0110) in every trial, as it does in the flow. The rebuilt r09 grid read what sign-off had
read, so the trials compare like with like:

============================================================  ==========  ==========
grid                                                          VDD (mV)    VSS (mV)
============================================================  ==========  ==========
r09 as built (control)                                        26.5        not run
register file M5 stripes at 1.35 um instead of 2.7 um         25.1        not run
the same, with M6 stripes of the register file grid           no result   not run
the same, with M7 stripes of the register file grid           19.5        not run
M5 stripes at 1.35 um and core M7 straps every 10.8 um        18.9        15.8
============================================================  ==========  ==========

With M6 stripes of its own, the register file grid left the files' M4 rails unconnected, and
the analysis stopped (PSM-0069). r09's sign-off had read 24.8 mV on VSS.

The register file draws 5.95 mW at 0.7 V (8.5 mA) on 6 by 17 um. With M7 straps every
21.6 um, one VDD strap passed each file 1 um west of it, and its current reached the file's
M5 stripes along M6 straps 0.288 um wide: more vias under the file took 1.4 mV off, a nearer
M7 strap 7.6 mV. The last grid is the one committed (6959fe8); M7 carries 0.56% of the signal
routes (r09 global route), so the straps cost it little.
