Run r15: ECO with new cells on the signed-off database
======================================================

The ECO stage of the release flow mends setup and hold by threshold-voltage swaps only,
which keep every wire. Its repairs with new cells (hold buffers, slew and load repair,
port buffers) run only with ``ECO_ROUTE = 1``, and before this run that path had never
reached its end. r15 runs it on a copy of r13's routed database (``5_3_fillcell``), with
the hold margin raised from 5 to 12 ps so that the repair has something to do::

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

Second attempt
--------------

The second attempt ran on the same copy with the ``flow/eco.tcl`` of commit 16ef822, which
holds that change. It ran the ECO stage's commands directly with the same settings, from the
ECO session on, since the extraction before it was unchanged::

    ECO: 29 cells new or moved, 58 nets changed, 772 nets beside them.
    ECO: 830 nets lost their wires.
    [INFO DRT-0267] cpu time = 01:33:43, elapsed time = 00:08:48, memory = 5302.28 (MB), peak = 5353.04 (MB)
    [INFO DRT-0199]   Number of violations = 1153.
    [INFO DRT-0267] cpu time = 02:47:09, elapsed time = 00:17:36, memory = 34514.83 (MB), peak = 37610.32 (MB)
    [INFO DRT-0199]   Number of violations = 254.
    [INFO DRT-0267] cpu time = 02:36:10, elapsed time = 00:15:10, memory = 35440.99 (MB), peak = 38147.51 (MB)
    [ERROR DRT-1231] Pin g_lane\[1\].u_rx.u_framer.out_data\[16\]$_DFF_P_/D does not have access point

It stopped in the third pass at the same pin, after 55 minutes at a peak of 39.1 GB. The
nets beside the new cells were rerouted, so the stop does not come from a kept wire. We did
not find its cause. The swaps before the repair change 13 combinational cells, whose nets and
neighbours keep their wires, and the position of the new hold buffers relative to that flop
was not read, because the failed session wrote no database.

=========================  ==================  ==================
figure                     first attempt       second attempt
=========================  ==================  ==================
setup, hold before (ps)    +20.09, +8.16       +20.09, +8.16
cells swapped              13                  13
hold buffers added         29                  29
nets without wires         58                  830
router passes completed    2 (206, 177)        2 (1,153, 254)
wall time, peak memory     70 min, 39.3 GB     55 min, 39.1 GB
result                     DRT-1231, no        DRT-1231, no
                           database            database
=========================  ==================  ==================

The setup and hold figures are the ECO's own, from r13's extracted parasitics at both
corners. With no routed result, no slack after the ECO, no extraction and no sign-off
check (slack, electrical, routing, DRC, LVS) could be run. A third attempt did not fit
beside the release run, since each takes about 39 GB.

Result
------

An ECO with new cells on this database costs a whole detailed route: the router lays every
net again (913,978 vias in its first pass), each pass takes 15 to 20 minutes at 12 threads
and about 38 GB, and on r13 both attempts stopped with DRT-1231 before the route was clean.
The release flow therefore keeps ``ECO_ROUTE = 0``, so the ECO stage mends setup and hold by
threshold-voltage swaps only. A repair that needs new cells is made by a new run of the
flow from the stage whose settings it changes.
