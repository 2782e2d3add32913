Run r16: release candidate at f734515
=====================================

r16 is the release candidate. A fresh clone of commit f734515, with an empty build folder,
ran the whole flow at twelve threads, the whole sign-off with the release bars, every project
report and the hand-off set. f734515 carries the one RTL change since the freeze (the FC-1200
path restarts at the first word of each run), the extended testbench, the outline goal of the
limits and the flow of the hand-off reports. The run did not pass: one register clock pin of
the ring clock misses the clock slew limit at TT, and the recorded wire length moved with the
new netlist. The design is therefore not signed off, and release 1.0 is not declared.

.. figure:: r16_layout.png
   :width: 240

   Cells and macros of r16's final database (wires not drawn), from ``make picture
   PICTURE_STAGE=6_final``.

Commands
--------

The run went through ``make cts NUM_CORES=12`` first, then waited until the second ECO
attempt of r15 had left the machine (each detailed route takes about 35 GB), and went on with
``make signoff NUM_CORES=12`` in the same checkout, whose stamps found every stage up to the
clock tree current. Once the final stage had ended, ``make -o final handoff NUM_CORES=12`` and
``make -o final model-compare NUM_CORES=12`` ran beside the sign-off, by hand, in the same
checkout.

=========================  ==========  =======================================================
stage                      time        result
=========================  ==========  =======================================================
synthesis                  4 min       81,302 cells (81,259 in r13)
floorplan                  2 min
placement                  14 min
clock tree                 14 min      9,566 hold buffers (8,112 in r13)
route                      81 min      global route without overflow, 729 hold buffers;
                                       detailed route 53 min, 0 violations, 35.3 GB peak
ECO                        22 min      setup +17.2 ps, hold +8.5 ps extracted, no cell swapped
final, GDS                 9 min
whole sign-off             26 min      SIGNOFF FAIL: clocks, record (27 passed)
hand-off, model check      27 min      all 14 files, both corners compared
=========================  ==========  =======================================================

The setup slack after global routing was -21.0 ps in the flow's estimate (-13.6 ps in r13),
and the extracted database reads +17.2 ps.

Sign-off
--------

``make signoff`` runs ``signoff run signoff/cbr_demap.toml -D build=build --release``::

    FAIL  clocks       38 of 40 items passed, 1471 s
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL cbr_demap (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

* ``clocks``: ``slew/func/TT`` and ``slew/shift/TT`` read 78.342 ps at
  ``u_ring_node.data[2]$_DFF_P_/CLK``, 1 of 22,238 pins, against 60 ps. The tree builder
  hung this ring flop straight on the branch net ``clknet_2_3_0_ring_clk``, with nine leaf
  buffers and a dummy load, and the flop sits about 70 um from the net's driver. No leaf
  buffer drives it. Every other register clock pin passes. The fix belongs after the tree
  is built: a sink on a net that drives tree buffers is moved onto the nearest leaf. It
  needs a run from the clock tree stage, about 3 hours, which did not fit in this run.
* ``record``: ``wire_length_um`` 547,635 against 526,297 in ``runs/signoff.csv`` (2% allows
  10,526). The new netlist placed differently, with 1,454 more hold buffers, so the recorded
  figures move as the record check expects after a change. Every other recorded figure stayed
  within 2%.
* ``goals``: the outline goal passes (40,740 um2, between 40,720 and 40,760).

A whole run with ``--record`` (``signoff run signoff/cbr_demap.toml -D build=build --record``)
then wrote r16's main figures into ``runs/signoff.csv``, in 26 minutes::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cbr_demap (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock pin stands in ``signoff/pending`` under ``clocks``, so a release run on r16 stays
open until the fix below has run.

=========================  ======================  ======================
figure                     r13 (813a1c9)           r16 (f734515)
=========================  ======================  ======================
setup, func SS             +20.1 ps                +17.2 ps
hold, func FF              +8.3 ps                 +8.5 ps
clock pin slew, TT         44.0 ps                 78.3 ps (one pin)
port skew                  37.5 ps                 31.4 ps
signal slew, SS            222 ps                  248 ps
IR drop, VDD and VSS       2.71%, 2.27%            2.73%, 2.28%
workload power             118.5 mW                119.4 mW
synthesized cells          81,259                  81,302
logic cells, final         92,850                  95,817
utilization, final         56.4%                   57.1%
wire length                526,297 um              547,635 um
DRC, LVS, router           pass                    pass (85,505 stock-rule markers)
gate-level simulation      24 of 24                24 of 24
coverage, lines/branches   99.35%, 99.46%          99.35%, 99.46%
mutants                    29 of 30, 18 of 20      29 of 30, 18 of 20
RTL simulation             26.9 s                  34.4 s
=========================  ======================  ======================

Project reports
---------------

Run by ``make signoff`` after the sign-off, on the final database with extracted
parasitics:

* ``make gray-report``: PASS at both corners. Worst bus 149.7 ps (lane 2 read) and spread
  33.7 ps (lane 0 read) at SS, 76.4 ps and 18.9 ps at FF.
* ``make slvt-share``: PASS, 9.6% of 95,817 logic cells.
* ``make utilization``: PASS, 53.3% at detailed placement and 57.1% on the final database.
* ``make clock-report``: PASS in func and shift at both corners (shift gives the same
  figures)::

      clock      corner  sinks   min_ps   max_ps  skew_ps    free_ps   gated_ps    sram_ps
      core_clk   slow    20104    303.9    339.9     36.1    306-338    304-340    309-335
      lane0_clk  slow      436    127.4    150.5     23.0    127-150    139-141    143-143
      ring_clk   slow      410    130.1    169.3     39.2    130-169          -          -
      core_clk   fast    20104    201.2    236.1     34.9    209-236    201-232    212-232

* ``make scan-check``: SCAN SHIFT PASS through all 13 chains of the final netlist.
* ``make four-state``: FOUR-STATE PASS.

``make signoff`` then exited with 2 (``make: *** [Makefile:229: signoff] Error 1``),
because the sign-off failed; every report after it ran and passed.

Hand-off set
------------

``make -o final handoff`` wrote all 14 files: the eight views, two Gray pointer reports
and four clock tables, from the final database and ``cbr_demap.spef``. Gray buses at SS::

    lane  bus  from       to         corner parasitics      delay_ps  bit spread_ps verdict
    0     wr   lane0_clk  core_clk   slow   extracted          135.8    0      30.1 pass
    0     rd   core_clk   lane0_clk  slow   extracted          142.9    1      33.7 pass
    2     rd   core_clk   lane2_clk  slow   extracted          149.7    0      29.1 pass
    3     wr   lane3_clk  core_clk   slow   extracted          138.4    0      33.5 pass

All 48 bits of the eight buses pass at both corners (76.4 ps and 18.9 ps at worst at FF).
``make -o final model-compare`` ran at both corners. At SS::

    item                             model_ps    flat_ps    diff_ps  flat_drive_ps   drive_ps
    core_clk insertion_min              286.9      272.6       14.4          280.9        8.3
    core_clk insertion_max              338.7      355.6      -16.9          366.4       10.8
    lane0_data[0] setup                  18.8       29.5      -10.7           16.2      -13.3
    chan0_data[0] clock_out_max         459.4      483.6      -24.1          494.3       10.8
    chan0_data[0] clock_out_min         456.8      418.2       38.6          426.5        8.3
    ring_out_data[0] clock_out_max      325.5      342.2      -16.7          369.2       27.0

As on r13, every flat clock figure is the model's times the 0.95 or 1.05 derate, so the
models carry no derate, and the early clock to output of the model is later than the flat
block's, which is optimistic for hold at the receiver.

Not run
-------

The clock slew fix, and a run from the clock tree stage with it, did not fit in this session.
The hold and power classes were not rerun on r16 as run records; the integration notes give
a power class table from ``make power-classes`` on a copy of r16's final database.
