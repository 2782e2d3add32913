Run r15: ECO with new cells on the signed-off database
=====================================================

The ECO stage of the release flow mends setup and hold by threshold-voltage swaps only,
which keep every wire. Its repairs with new cells (hold buffers, slew and load repair,
port buffers) run only with ``ECO_ROUTE = 1``, and before this run that path had never
reached its end. r15 runs it on a copy of r13's routed database (``5_3_fillcell``), with
the hold margin raised from 5 to 12 ps so that the repair has something to do:

    make final NUM_CORES=12 ECO_ROUTE=1 ECO_HOLD_MARGIN=12

The checkout was 93d7de5, whose ``flow/eco.tcl`` keeps the guide of every net when it
reroutes. The build folder was a copy of r13's, so every stage before the ECO was up to
date and only the ECO and final stages ran.

First attempt
-------------

The swaps changed 13 cells. ``repair_timing -hold`` then found 29 endpoints under the
margin and inserted 29 hold buffers, and detailed placement moved them by at most
1.2 um. 58 nets lost their wires. The router then rerouted the whole die::

    [INFO RSZ-0032] Inserted 29 hold buffers.
    ECO: 58 nets lost their wires.
    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 01:46:41, elapsed time = 00:11:18, memory = 5304.34 (MB)
    [INFO DRT-0184] Done with 431311 vertical wires in 6 frboxes and 324702 horizontal wires in 9 frboxes.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 177.
    [INFO DRT-0267] cpu time = 02:54:00, elapsed time = 00:16:30, memory = 35473.53 (MB), peak = 38343.93 (MB)
    [ERROR DRT-1231] Pin g_lane\[1\].u_rx.u_framer.out_data\[16\]$_DFF_P_/D does not have access point

The first pass took 19.5 minutes and laid 913,978 vias, which is every net of the design.
In the third pass the router stopped on a flop input in lane 1, on a net that the ECO had
not changed. The whole command took 70 minutes at a peak of 39.3 GB.

The net had kept its old wire while the nets around it were laid again. The ECO now also
removes the wires of every net on a cell within 2 um and one row of a new or moved cell, so
that the router lays them again with their new neighbours.
