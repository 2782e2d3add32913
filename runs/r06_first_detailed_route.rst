Run r06: first detailed route
=============================

This run routed the clock tree database of an earlier state of the r05 flow: the same RTL
(commit 5f676e0) and flow constraints, without the ``scan_mode`` repair in the placement hook.
Global routing ran with its timing repair and without antenna repair, with eight threads, and
the detailed router then ran with eight threads. The router finished, and the routed database
was later taken through the final stage and part of the sign-off run (below).

.. figure:: r06_layout.png
   :width: 240

   Cells and macros of the global-routed database that the router started from (wires not drawn).

Global route
------------

With ``scan_en`` buffered, global routing took 36 s instead of r04's 32 minutes, with no
overflow::

    M2              798717        252294           31.59%             0 /  0 /  0
    M3             1152007        448918           38.97%             0 /  0 /  0
    M4              883117        117083           13.26%             0 /  0 /  0
    M5              923081         97430           10.55%             0 /  0 /  0
    M6              661620         24432            3.69%             0 /  0 /  0
    M7              709352          1427            0.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 707339 um

The repair after global routing found 34 setup misses, all mended but one, the core reset pin
(-16.8 ps, see r05), and 301 hold misses, which 285 buffers mended to the 15 ps margin.

Detailed route
--------------

Pin access took about 15 minutes. The first pass of the router took 66 minutes and 30 GB and
left 30,644 violations, nearly all on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Recheck             41   6610      0   4632      0    961      0     96      0      3
    Short                0   2609    145    984     24    209     30     95      2     15
    eolKeepOut           0   7209      0   1058      0    498      0     48      0      6
    Metal Spacing      130    644      0   1991      0    331      0    240      0      7

The router's wire length was 122 mm on M2 and 268 mm on M3, against 87 mm on M4, 49 mm on M5,
14 mm on M6 and 0.8 mm on M7. The global routes leave the upper layers nearly empty while
M2 and M3 carry 70% of the wire, so the detailed router spends its passes on them.

Fix for the next run
--------------------

``flow/global_route_pre.tcl`` now sets the global router's layer adjustments to 0.55 on M2,
0.45 on M3 and 0.15 on M4 to M7, in place of the platform's even 0.25, so that global routes
climb to the empty layers. It was first run in r08.

Router passes
-------------

The router converged to no violation after 4 h 43 min (7.5 cores busy on average, 35 GB at
its peak)::

    pass     violations   minutes
    0        30,644       67
    1         3,324      100
    2         2,163       64
    3            48       30
    4             1        3
    last          0

Final stage and sign-off on the routed database
-----------------------------------------------

The routed database was copied and taken through ``make final`` at commit 4f3c14e (no ECO
stage, since the ECO script was not ready), which wrote the GDS in 10 minutes. A whole
``signoff run`` was then started on it beside the detailed router of r08 and was stopped by the
kernel's out-of-memory killer after equiv. A second run with
``--only routing,macros,power,ir,drc,lvs`` gave::

    PASS  macros       15 of 15 items passed
    ERROR routing      4 of 5 items passed
            error rules: openroad exited with -9 (killed for memory beside r08's router)
    PASS  lvs          7 of 7 items passed
    PASS  power        8 of 8 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 84 of the die's 416 windows
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.065 % (at most 3), 49.5 mV at g_lane[2].u_ebuf.u_ram.u_macro
            fail drop/VSS: 5.2966 % (at most 3), 37.1 mV at g_lane[2].u_ebuf.u_ram.u_macro
    figures: wire_length_um=5.3645e+05 power_mw=118.8

The first run had passed lock, size, placement, structure, design, bench, grid, coverage and
equiv before it was killed. Once the r08 router had been stopped, a whole run (no ``--only``,
both modes at SS, TT and FF) went through in 42 minutes::

    SIGNOFF FAIL cbr_demap (not signed off): 25 passed; failed: ir, slack, electrical, record
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 47 pins over; worst _074302_/A1 0.5178 ns (at most 0.32)
            fail slew/func/FF: 100 pins over; worst _125559_/A1 0.3521 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[2], ...
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.005773 ns, g_chan[3].u_demap.overhead_bank.request_snap to rd_data[4]
            fail hold/shift/SS: -0.025009 ns, core_rst_n to u_core_reset.u_sync.stage1$_DFF_P_/D
            fail hold/shift/TT: -0.021228 ns, hold/shift/FF: -0.02122 ns, same path
    ERROR record       runs/signoff.csv has no row for cbr_demap
    figures: synth_cells=81259 core_area_um2=39849 cell_area_um2=15071 power_mw=118.8
             setup_slack_ns=-0.005773 hold_slack_ns=-0.025009 timed_endpoints=1.1469e+05

Gate-level simulation (22 runs on both netlists), equivalence, the RTL match, crossings,
clocks, constraints, exceptions, routing, DRC and LVS passed, with IR failing as above. The
slews over the limit at SS are on the ``scan_mode`` net, which this run's flow did not buffer
(the placement hook of r05 does), and those at FF on placement buffers with a fanout of 92.
The eight bare ports are scan ports that the stitch connected straight to flops. The shift
hold miss is the one that r05 found, which this run's flow constraints never timed.

The drop is low over most of the block (median 5.9 mV on VDD and 5.0 mV on VSS at the cell
pins) and high at the four elastic buffer register files on the west edge (48 to 50 mV VDD,
34 to 37 mV VSS), with about 20 to 25 mV in the logic around them. Each register file is
6.08 um x 16.8 um with its supply rails on M4, and the core M5 stripes at 5.4 um left 11 vias
from M4 and 3 from M5 to M6 over each one, so half of the macro's drop is in those few cuts.
The rest comes from distance. The VDD bumps of the 50 um grid land at x = 50, 100 and 150 um,
and the pad at x = 50 um covers one 1.6 um M9 strap, so the west 45 um of the block is fed
through thin straps from one column.

Fixes
-----

The ECO stage now runs ``repair_design`` before its timing repair, and the placement hook and
the ECO stage give every bare signal port a buffer (``flow/port_buffers.tcl``, twelve ports on
a copy of this database). The flow constraints time the reset pins' shift-mode hold (r08).

``flow/pdn.tcl`` now gives the register files M5 stripes of their own at the client bank
pitch (2.7 um) with M5 to M6 vias, which raises the cuts over each to 33 from M4 and 9 to M6
on a floorplan database. It was first routed and checked for IR drop in r09. The drop of
the west logic needs wider M8 and M9 straps or a bump grid origin agreed with chip integration,
and neither is done.

Not run on this database: the ECO stage and ``--record``.
