Run r05: flow constraints with a free scan enable
=================================================

This run took the RTL of commit 5f676e0 from synthesis through the clock tree with four
threads, reading ``constraints/cbr_demap_flow.sdc`` in place of the functional constraints. That
file sources the functional constraints and lifts the case analysis on ``scan_en``, which is
launched on the core clock with one core period. The placement hook also repairs the
``scan_mode`` nets with their case analysis lifted for the moment. It decided that the flow keeps
its own constraint file.

.. figure:: r05_layout.png
   :width: 240

   Cells and macros of the clock tree database.

Results
-------

``repair_design`` now builds a tree on ``scan_en``. Timing is from one corner per session,
after the tree, with placement parasitics:

=======================================  ==============================  ==============================
figure                                   before (functional)             r05 (flow constraints)
=======================================  ==============================  ==============================
core setup WNS at SS, after the tree     +0.07 ps (core reset pin -22)   +5.9 ps (core reset pin -9.8)
func hold at SS / FF, after the tree     -49.4 / -38.7 ps                +19.9 / +10.3 ps
hold buffers at the tree step            17,403, limit reached           9,118, all at the 15 ps margin
``scan_en``                              one net of 22,618 pins          611 buffers, 7 levels, 606 ps
shift setup at SS                        -97.9 ns                        +160 ps
shift hold at SS / FF                    -49.4 / -38.7 ps                -29.8 / -19.8 ps
slew misses after the tree at SS         22,629                          15
=======================================  ==============================  ==============================

The first column is the clock tree database of the r03 work whose chains were ordered by
location alone (its repair reached the buffer limit), timed the same way. Freeing
``scan_en`` cost about 47 ps of setup at placement, which the repair after the tree recovered.
A 40% budget for ``scan_en``, as the scan ports have, was tried first: after the tree the
repair stalled at -334 ps on 16,686 scan enable pins, so that run was stopped.

Misses left
-----------

* Shift hold misses only on the reset synchronizers' first stages. The functional constraints
  declare those pin paths asynchronous (no hold), so the flow never repairs them, while shift
  mode times them as clocked inputs.
* The core reset pin misses its 500 ps bound. The pin's input delay carries the mean clock
  arrival as a reference pin, and ``-ignore_clock_latency`` does not remove that, so about 440
  ps of the 500 ps go to the clock's insertion at SS and 60 ps are left for the wire from the
  pin to the first stage, which the placer puts 45 um away.
* 15 slew misses, up to 389 ps at SS, on one net (``g_chan[2].u_client.select_odd``), since no
  ``repair_design`` runs after the tree.

Scan input hold
---------------

Freeing ``scan_en`` does not change the scan input checks, which the timer makes with SE at 0.
With chains grouped by clock gate, 5,273 of the 9,118 hold buffers sit on scan links. Links
within one leaf net show at most 2 ps of skew, links between leaves of one branch have a 99th
percentile of 10.5 ps at FF, and the 975 links that change clock gate branch carry the real skew
(25 ps at FF, 47 ps at SS). Regrouping each branch's flops by leaf net after the tree would cut
the links across leaves from 6,814 to 2,718, for about 2,000 fewer hold buffers (an estimate
from the measured 0.55 buffers a link). It is not built yet.

Not run: routing of this database (see r06 for the routing of an earlier state of the same flow)
and the scan shift simulation on this netlist.
