Run r03: scan chains and the first clock tree
=============================================

This run added scan stitching after global placement and took the design through the clock tree
and global routing for the first time, with four threads, slow and fast corners loaded and the
func constraints. It decided three things: the chains are correct in simulation, the stock tree
is too deep for the 350 ps cap at the slow corner, and chains ordered by location alone leave
more hold repair than the resizer will do.

Scan chains
-----------

``flow/scan_stitch.tcl`` builds the 13 chains at the end of global placement and writes the order
to ``results/scan_chains.txt``::

    [INFO FLW-0918] Stitched 22238 flops into 13 chains of 435 435 435 435 410 2511 2511 2511
    2511 2511 2511 2511 2511 flops.

``check_floorplan`` traces every chain from its scan input and passed. On a copy with two flops
swapped between chains 0 and 5, a synchronizer first stage moved to the end of chain 4 and one
flop cut out of chain 9, it failed as it should::

    FAIL: chain 4 ends on the synchronizer's first stage u_ring_regs.g_lane\[0\].u_source.u_ack_sync.stage1$_SDFF_PN0_
    FAIL: chain 5 is clocked by ['core_clk', 'lane0_clk'], not core_clk alone
    FAIL: chain 9 forks or breaks after 50 flops (2 next stages)
    FAIL: 2461 scan flops are on no chain, such as [...]

``make scan-check`` shifted a 64-bit random burst through every chain of the placed netlist in
Icarus (about five minutes) and passed. With one flop of chain 7 bypassed in the netlist it
failed on that chain alone (43 of 73 bits wrong).

Stitching made the scan ports real paths. The func constraints had held them to the 2.0 ns shift
budget against the 889 ps core period, which failed all eight core scan outputs by 1.2 ns at
global placement. They now take 40% of their own clock's period, as in shift mode.

Clock tree
----------

The tree was built with BUFx12 and clock wires estimated on M5. The SRAM clock pins were taken
off the clock before the tree and each got a copy of the nearest flop's leaf buffer afterwards.
Latency is the mean of early and late arrival at each clock pin, from ``make clock-report`` on the
run with chains grouped by clock gate (see Hold):

==========  ======  =============  =========  ============  ============  ===========
clock       corner  latency (ps)   skew (ps)  ungated (ps)  gated (ps)    SRAM (ps)
==========  ======  =============  =========  ============  ============  ===========
core_clk    slow    376 to 458     81         388 to 441    376 to 458    406 to 442
core_clk    fast    223 to 273     50         229 to 273    223 to 265    240 to 271
lane0..3    slow    141 to 169     13 to 20   141 to 159    155 to 166    160 to 169
lane0..3    fast    82 to 96       8 to 10    82 to 92      87 to 92      90 to 96
ring_clk    slow    164 to 226     62
ring_clk    fast    99 to 143      44
==========  ======  =============  =========  ============  ============  ===========

The lane trees meet both caps. The core tree misses the 350 ps cap by 108 ps and the 80 ps skew
cap by 1 ps at the slow corner. Its register tree is seven BUFx12 deep, so even the ungated flops
sit at 388 to 441 ps. The tree builder put the 372 core clock gates on a tree of their own, five
buffers deep, which is why the gated flops spread from 376 to 458 ps. A second attempt with
BUFx16f, clusters of 24 and ``-balance_levels`` built a register tree one level shallower but
stopped in hold repair (``RSZ-0060 Max buffer count reached``) with the location-ordered chains.

Hold
----

After the tree, 15,923 endpoints failed hold, almost all of them SI pins. The resizer inserted
17,403 hold buffers, its limit of 20% of the instances, and stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17403 hold buffers.

The cause is the chain order. Two thirds of the flops are behind a clock gate, and 12,782 of the
22,225 links of the chains went from one clock branch to another. Stitching now keeps the flops
of each clock gate together within a chain, which brings that count to 942. A second pass with
that order and the same tree settings, from global placement to the tree, gave:

===============================  ================  ================
after the tree                   location order    grouped by gate
===============================  ================  ================
endpoints failing hold           15,923            6,568
worst hold before repair (ps)    -84.3             -82.8
hold TNS before repair (ns)      -68.6             -24.4
hold buffers inserted            17,403 (capped)   8,602
worst hold after repair (ps)     -57.4             +15.0 (margin)
core_clk WNS at placement (ps)   +94.3             +44.0
===============================  ================  ================

The scan shift simulation passed on the grouped chains too. The grouped order lengthens some SI
wires, which cost 50 ps of setup at global placement. Repair after the tree recovered it, and the
only setup miss left is the core reset pin into its synchronizer (-15 ps against the 500 ps bound).

Results
-------

Timing after the tree, grouped chains, one corner a session, placement parasitics:

===========================  ===============  ===============
figure                       slow             fast
===========================  ===============  ===============
core_clk setup WNS (ps)      +2.7             +320.2
core_clk hold WNS (ps)       +23.5            +12.2
lane clocks hold WNS (ps)    +39.2            +13.2
ring_clk hold WNS (ps)       +32.0            +15.1
TNS, setup and hold          0                0
===========================  ===============  ===============

Global routing was run only on the location-ordered chains. It took 53 minutes, of which 23 were
pin access, and left no overflow (17.3% of the resources used, 675 mm of wire). Its timing repair
was stopped before the end, so there are no routed timing figures.

Open points
-----------

- ``scan_en`` is held at 0 in the func constraints, so the flow never buffers it. It reached
  global routing as one net of 22,619 pins.
- Shift-mode hold was not timed after the tree. The flow repairs the SI pins only because their
  checks also count in func mode.
- The core reset pin misses its 500 ps bound into the synchronizer by 15 ps after the tree.
- The grouped chains were not taken through global routing in this run (r06 and later runs
  routed them).
- The core tree needs fewer levels and the clock gates balanced with the flops before the
  insertion and skew caps can be met.

The layout picture after the clock tree, with the chains grouped by clock gate, is
``r03_cts.png``.
