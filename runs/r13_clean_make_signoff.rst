Run r13: make signoff from a clean checkout
===========================================

This run is the one command that rebuilds every result. A fresh clone of commit 813a1c9, with
an empty build folder, ran ``make signoff NUM_CORES=12``: synthesis, floorplan, placement,
clock tree, routing, the ECO and final stages and GDS, then the whole sign-off with the
project's ``runs/signoff.csv`` compared, and then every project report. It started at 14:07
and ended with every step passed. The flow and configuration of 813a1c9 equal 8b11e70's, which
built r12 from r10's placement.

.. figure:: r12_layout.png
   :width: 240

   Cells and macros of the final database (wires not drawn). ``make picture`` on r13's final
   database drew this file byte for byte, as it did for r12.

Repeatability
-------------

At twelve threads every stage gave the same result as before. The synthesized netlist and
the placed database are byte for byte those of r10, the scan chains those of r10 and r12,
and the final netlist is byte for byte r12's. The detailed route went through the same
violation counts as r12 (23,097 after the first pass, then 2,218) and ended with none.

=========================  ==========  =======================================================
stage                      time        result
=========================  ==========  =======================================================
synthesis                  5 min       81,259 cells
floorplan                  3 min
placement                  21 min      same database as r10
clock tree                 14 min
global route               21 min      no overflow
detailed route             1 h 15 min  0 violations, 35.1 GB at its peak
ECO, final, GDS            32 min      setup +20.1 ps, hold +8.2 ps extracted, no cell swapped
whole sign-off             34 min      SIGNOFF PASS, 29 checks, record included
=========================  ==========  =======================================================

Sign-off
--------

``make signoff`` runs ``signoff run signoff/cbr_demap.toml -D build=build`` without --record,
so the record check compared every main figure with ``runs/signoff.csv``::

    SIGNOFF PASS cbr_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal r12's: setup +20.1 ps (func, SS), hold +8.3 ps (FF), clock pin slew 44.0 ps
at TT, port skew at most 14.6 ps, worst signal slew 0.222 ns, IR drop 2.71% VDD and 2.27%
VSS, 118.5 mW, no router or DRC violation (85,453 markers in the 17 rules that stock blocks
also break are not judged), LVS and gate-level simulation (22 of 22) passed.

Project reports
---------------

All on the final database with extracted parasitics, run by ``make signoff`` after the
sign-off:

* ``make gray-report``: PASS. Worst 150.7 ps (lane 3 read bus), spread 32.4 ps at SS, and
  77.5 ps and 15.8 ps at FF.
* ``make slvt-share``: PASS, 7.3% of 92,850 logic cells.
* ``make utilization``: PASS.
* ``make clock-report``: PASS in func and shift at both corners::

      clock      corner  sinks   min_ps   max_ps  skew_ps    free_ps   gated_ps    sram_ps
      core_clk   slow    20104    291.2    320.3     29.1    292-318    291-320    299-313
      lane1_clk  slow      436    123.3    165.5     42.2    123-132    132-165    138-138
      ring_clk   slow      410    159.6    170.8     11.2    160-171          -          -
      core_clk   fast    20104    193.4    221.0     27.5    202-221    193-220    208-217

* ``make scan-check``: SCAN SHIFT PASS through all 13 chains of the final netlist.
* ``make four-state``: FOUR-STATE PASS.

``make signoff`` exited with 0 at 17:50, 3 h 43 min after it started.

Sign-off at the testbench of b55daf1
------------------------------------

The testbench gained its twelfth run, ``reset_sweep``, after 813a1c9, and nothing else that
the flow reads changed. The whole sign-off therefore ran once more on r13's final database,
from the project's checkout at b55daf1 (``signoff run signoff/cbr_demap.toml -D build=BUILD``,
no --only), in 25 minutes::

    SIGNOFF PASS cbr_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

bench passed 20 of 20 items (12 runs, 26.9 s of simulation), gatesim 24 of 24 (each run on the
synthesized and the final netlist from three random starts and from all ones, ``reset_sweep``
included), coverage 99.35% of lines and 99.46% of branches, mutants 29 of 30 and 18 of 20.
Every layout and timing figure equals the run above, and the record check passed against
``runs/signoff.csv``.

Not run
-------

``make handoff`` was not run in this run. It ran on r12's database, which has the same
netlist, and later on a copy of r13's (see the specification, Hand-off views).
