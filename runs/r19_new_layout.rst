Run r19: new layout with the repaired RTL
=========================================

r19 is the layout of the repaired RTL (commit 2d85989): the fixed-stuff columns of G.709,
the client buffer that starts again with each run, LOF counted in lane words and one
enable for the bonded channels. Its flow also carries the clock gate swap of r18 and the
move of branch-net registers onto leaf nets of r17. A fresh clone of 2d85989 with an
empty build folder ran ``make signoff NUM_CORES=12``. Every stage and every check passed
except the sign-off's ``clocks`` check, which failed on two rows of ``signoff/pending``
under which nothing failed any more (the clock slew of the ring flop of r16). The rows
were removed, and ``make signoff NUM_CORES=12`` ran again in the same checkout, moved to
commit 4599f9b, whose RTL, constraints, flow and sign-off configuration are those of
2d85989 (the stage stamps found every stage current). That second run is the release
run.

.. figure:: r19_layout.png
   :width: 240

   Cells and macros of r19's final database (wires not drawn), from ``make picture
   PICTURE_STAGE=6_final``.

Commands and stages
-------------------

While the first run was in detailed routing, the checkout moved from 2d85989 to 8946dfd
(testbench, documents and run records only), so its sign-off ran the finished testbench.
Once the final stage had ended, ``make -o final handoff NUM_CORES=4`` and
``make -o final model-compare NUM_CORES=4`` ran beside the sign-off in the same
checkout.

=========================  ==========  =======================================================
stage                      time        result
=========================  ==========  =======================================================
synthesis                  2 min       81,411 cells (81,302 in r16)
floorplan                  1 min
placement                  8 min
clock tree                 7 min       core tree of 2,649 buffers; 1 register moved from a
                                       branch net to a leaf (FLW-0929); 7,458 hold buffers
                                       (9,566 in r16)
route                      53 min      global route without overflow, setup -6.1 ps in its
                                       estimate after repair, 783 hold buffers; detailed
                                       route 40 min, 0 violations, 36.1 GB peak
ECO                        14 min      setup +24.1 ps, hold +6.7 ps extracted, no cell
                                       swapped
final, GDS                 6 min
whole sign-off             18 min      first run: clocks failed on the two stale pending rows
project reports            14 min      all passed (17 min and all passed in the release run)
hand-off, model check      17 min      all 14 files, both corners compared
=========================  ==========  =======================================================

Sign-off
--------

First run, ``signoff run signoff/cbr_demap.toml -D build=build --release``::

    FAIL  clocks       40 of 42 items passed, 807 s
            fail pending/slew/func/TT: nothing fails under the pending row cbr_demap:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row cbr_demap:clocks:slew/shift/TT: remove the row
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL cbr_demap (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the record among them: every recorded figure of r16 in
``runs/signoff.csv`` was met within 2%, so no new record was written. The release run
follows below.

The release run, ``make signoff NUM_CORES=12`` at 4599f9b, found every stage current and
ran the sign-off and the reports again (sign-off 19 min)::

    PASS  slack        36 of 36 items passed, 346 s
    PASS  clocks       40 of 40 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cbr_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its layout, timing and power figures equal the first run's. Its RTL simulation took 29.0 s
(28.2 s in the first run).

=========================  ======================  ======================
figure                     r16 (f734515)           r19 (2d85989)
=========================  ======================  ======================
setup, func SS             +17.2 ps                +24.1 ps
hold, func FF              +8.5 ps                 +5.9 ps
clock pin slew, TT         78.3 ps (one pin)       51.9 ps
port skew                  31.4 ps                 16.4 ps
signal slew, SS            248 ps                  247 ps
core_clk insertion, SS     339.9 ps (midway)       321.9 ps (late, OCV)
core_clk skew, SS          36.1 ps (midway)        74.3 ps (OCV spread)
IR drop, VDD and VSS       2.73%, 2.28%            2.70%, 2.28%
workload power             119.4 mW                117.3 mW
synthesized cells          81,302                  81,411
logic cells, final         95,817                  92,295
utilization, final         57.1%                   56.3%
wire length                547,635 um              545,433 um
DRC, LVS, router           pass                    pass (85,012 stock-rule markers)
gate-level simulation      24 of 24                24 of 24
coverage, lines/branches   99.35%, 99.46%          99.36%, 99.47%
mutants                    29 of 30, 18 of 20      29 of 30, 18 of 20
RTL simulation             34.4 s                  29.0 s
=========================  ======================  ======================

The core clock figures of r16 are midway between early and late arrival, as the clock
script took them then. On the late measure r16's model comparison read 366.4 ps with
the driving cell, so r19's tree is about 44 ps earlier, from the clock gate swap of run
r18.

Project reports
---------------

Run by ``make signoff`` after the sign-off, on the final database with extracted
parasitics:

* ``make gray-report``: PASS at both corners. Worst bus 187.8 ps (lane 1 read) and spread
  68.8 ps (the same bus) at SS.
* ``make slvt-share``: PASS, 9.9% of 92,295 logic cells.
* ``make utilization``: PASS, 53.5% at detailed placement and 56.3% on the final database.
* ``make clock-report``: PASS in func and shift at both corners (shift gives the same
  figures). Early and late arrivals carry the constraints' derates and driving cells::

      clock      corner  sinks  early_ps   late_ps  skew_ps    free_ps   gated_ps    sram_ps
      core_clk   slow    20108     247.6     321.9     74.3    253-318    248-322    255-313
      lane0_clk  slow      448     117.8     150.7     33.0    118-151    126-149    130-150
      lane1_clk  slow      448     118.8     152.7     33.8    119-145    130-153    133-153
      ring_clk   slow      410     146.0     194.4     48.4    146-194          -          -
      core_clk   fast    20108     172.1     228.5     56.4    175-225    172-228    178-219

      tree pins 29043, worst slew 74.0 ps at clkbuf_0_ring_clk/A

* ``make scan-check``: SCAN SHIFT PASS through all 13 chains of the final netlist.
* ``make four-state``: FOUR-STATE PASS.

Hand-off set
------------

``make -o final handoff`` wrote all 14 files (GDS 121 MB, SPEF 142 MB). ``make -o final
model-compare`` ran at both corners. At SS::

    item                             model_ps    flat_ps    diff_ps  flat_drive_ps   drive_ps
    core_clk insertion_min              251.9      239.3       12.6          247.6        8.3
    core_clk insertion_max              296.3      311.1      -14.8          321.9       10.8
    chan0_data[0] clock_out_max         419.2      440.4      -21.2          451.2       10.8
    chan0_data[0] clock_out_min         415.8      381.1       34.8          389.4        8.3
    ring_in_data[0] setup                 6.6       21.2      -14.6            3.6      -17.6

The flat late insertion of ``core_clk`` with the driving cell, 321.9 ps, is the clock
report's figure. As before, the models carry no derate, and the early clock to output
of the model is later than the flat block's.

Not run
-------

``make hold-classes`` was not run on r19. The five-errored-FAS cut at 16 bits is not in
the testbench (see the specification's Verification section). No ``--record`` run was
made, since r16's record was met.
