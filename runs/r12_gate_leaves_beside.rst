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

Whole sign-off run
------------------

``signoff run signoff/cbr_demap.toml -D build=BUILD --record`` (no --only) on the final
database, from the project's checkout, in 34 minutes::

    SIGNOFF FAIL cbr_demap (not signed off): 27 passed; failed: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

clocks failed only because its pending row had nothing left under it: every flop clock pin is
within the 60 ps limit at TT, worst 44.0 ps in func and shift (r10: 63.3 ps). The row is
removed. Every other check passed on this one database: slack (setup +20.1 ps, hold +8.3 ps),
ir (2.71% VDD, 2.27% VSS), electrical (worst slew 222 ps at SS), routing, drc, lvs, gatesim
(22 of 22), power (118.5 mW), crossings, equivalence, coverage, mutants and lock.
``runs/signoff.csv`` holds the figures that this run wrote. With the row removed, no pending
row of sign-off's remains; a run that shows SIGNOFF PASS has not been made yet.

Project reports
---------------

* ``make gray-report``: PASS, worst 150.7 ps and spread 32.4 ps at SS (lane 3 read bus),
  extracted.
* ``make slvt-share``: PASS, 7.3% of 92,850 logic cells.
* ``make utilization``: PASS, 56.4% on the final database (16,775 buffers against r10's 14,870).

``make clock-report``, ``make scan-check`` and ``make handoff`` were not run on this database
when this record was written.
