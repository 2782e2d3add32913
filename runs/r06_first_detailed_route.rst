Run r06: first detailed route
=============================

This run routed the clock tree database of an earlier state of the r05 flow: the same RTL
(commit 5f676e0) and flow constraints, without the ``scan_mode`` repair in the placement hook.
Global routing ran with its timing repair and without antenna repair, with eight threads; the
detailed router then ran with eight threads. At the time of this record it is still in detailed
routing, so no routed database, GDS or sign-off figure exists yet.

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
climb to the empty layers. It has not been run yet.

Not checked: the router's later passes, DRC, timing with extracted parasitics, the ECO stage and
every sign-off check.
