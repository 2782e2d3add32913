Run r12: clock gate leaves split beside the gate
================================================

This run started at commit 8b11e70 from r10's placement (the same 3_place.odb, twelve threads)
and went through the clock tree, routing, the ECO and final stages and GDS, and
``signoff run signoff/cbr_demap.toml --record`` (no --only) ran on its final database from the
project's checkout. Against r10 it has one change: a clock gate of 27 to 52 registers drives
a leaf buffer for each group of at most 26 registers, both beside the gate (r10's one open
item was a 32-register gate leaf at 63.3 ps at TT; r11 put the two buffers at their groups'
centres and was stopped).

.. figure:: r12_layout.png
   :width: 240

   Cells and macros of the final database (wires not drawn).

Clock tree, routing and ECO
---------------------------

The hook built the core clock tree with 2,797 buffers (r10: 1,976) and 1,111 leaves (r10: 767),
its tap loads balanced from 264 to 356 ps and its leaves from 337 to 362 ps, 15 ps later than
r10's: a gate that drives two buffer inputs is slower, and the balance delays every other leaf
to it. The repair after the tree left setup at +5.5 ps and inserted 8,112 hold buffers for
6,782 endpoints (r10: 6,706 for 5,413).

Global routing took 22 minutes and ended with no overflow (M2 40.7%, M3 46.4%, M4 17.3%, M5
16.5%, M6 3.9%, M7 0.4%). Its repair inserted 20 buffers in 10 nets for slew and load, took
setup from -18.8 to +0.6 ps and inserted 757 hold buffers.

The detailed route converged to no violation in 1 h 24 min at twelve threads (23,097 / 2,218 /
972 / 9 / 0, 34.6 GB at its peak); it shared the machine with a CI run for its first 45 minutes.

With extracted parasitics the routed database read setup +20.1 ps and hold +8.2 ps in the flow
constraints and no slew or load miss, so the ECO stage changed no cell.

Whole sign-off runs
-------------------

``signoff run signoff/cbr_demap.toml -D build=BUILD --record`` (no --only) on the final
database, from the project's checkout, in 34 minutes::

    SIGNOFF FAIL cbr_demap (not signed off): 27 passed; failed: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

clocks failed only because its pending row had nothing left under it: every flop clock pin is
within the 60 ps limit at TT, worst 44.0 ps in func and shift (r10: 63.3 ps). The row was
removed at ad02312, and the same command ran again on the same database from the checkout at
813a1c9, whose flow, constraints and sign-off configuration equal 8b11e70's (only documents,
``signoff/pending`` and ``runs/signoff.csv`` differ), in 34 minutes::

    SIGNOFF PASS cbr_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

==================  ==========================================================================
check               result of the second run
==================  ==========================================================================
slack               36 of 36 items, setup +20.1 ps, hold +8.3 ps, func and shift at SS, TT, FF
clocks              40 of 40 items, worst flop clock pin slew 44.0 ps at TT (limit 60)
electrical          13 of 13 items, worst slew 0.222 ns at SS (limit 0.32), load 14.53 fF
ir                  VDD 2.71% (19.0 mV), VSS 2.27% (15.9 mV), limit 3%
power               118.5 mW on the workload (the SRAMs' Liberty power plus their stated power, an estimate)
routing, drc, lvs   5, 3 and 7 items, all passed
gatesim             22 of 22 runs on the synthesized and the final netlist
==================  ==========================================================================

It wrote the same figures to ``runs/signoff.csv`` as the first run. This is the project's
first SIGNOFF PASS. Note that r12's database was built from r10's placement, so its
synthesis, floorplan and placement came from the flow at 6959fe8, which differs from
8b11e70's only in the clock tree hook and the utilization report.

Project reports
---------------

All ran on r12's final database with extracted parasitics, from the r12 checkout.

* ``make gray-report``: PASS, worst 150.7 ps and spread 32.4 ps at SS (lane 3 read bus).
* ``make slvt-share``: PASS, 7.3% of 92,850 logic cells.
* ``make utilization``: PASS, 56.4% on the final database (16,775 buffers against r10's 14,870).
* ``make clock-report CLOCK_STAGE=6_final CLOCK_PARASITICS=extracted``: PASS in func and shift
  at both corners. The tree's worst slew is 140.4 ps at SS, at the input of one core tree
  buffer (reported, not judged)::

      clock      corner  sinks   min_ps   max_ps  skew_ps    free_ps   gated_ps    sram_ps
      core_clk   slow    20104    291.2    320.3     29.1    292-318    291-320    299-313
      lane1_clk  slow      436    123.3    165.5     42.2    123-132    132-165    138-138
      ring_clk   slow      410    159.6    170.8     11.2    160-171          -          -
      core_clk   fast    20104    193.4    221.0     27.5    202-221    193-220    208-217

  The core clock reaches its sinks 18.6 ps later than r10's (272.6 to 316.6 ps at SS), and
  its skew is 15 ps smaller. The other lanes lie within lane 1's range.
* ``make scan-check SCAN_STAGE=6_final``: SCAN SHIFT PASS on all 13 chains.
* ``make handoff``: all eight views written (GDS, LEF, netlist, SPEF, a Liberty model per
  corner and the two mode constraints).

ECO with new cells, a trial
---------------------------

The ECO stage's repairs with new cells (``ECO_ROUTE = 1``) were tried once more on a copy of
r12's routed database (``5_3_fillcell``), from a scratch copy of ``flow/eco.tcl`` that keeps
the guides of every net (the stage clears the guides of untouched nets), at four threads and a
hold margin of 12 ps to force a change. The swaps changed 13 cells, ``repair_timing -hold``
inserted 29 hold buffers, and detailed placement moved them by at most 1.2 um. The router then
ran pin access for 25 minutes and assigned tracks to 431,311 vertical and 324,702 horizontal
wires, which is every net of the design, and started its first pass over the whole die. The
trial was stopped there (9 GB), because a whole first pass needs about 35 GB and the machine
was routing r13 at the same time. The result is the same as on r08: on this database the
router does not keep the wires of untouched nets, so an ECO with new cells costs a whole
detailed route. The ``eco_stage`` row stayed open until commit 16ef822 removed it (see r15).
