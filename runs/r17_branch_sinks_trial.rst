Run r17: registers on branch nets, a clock tree trial
=====================================================

r16 missed the clock slew limit at one register clock pin (78.3 ps at TT against 60 ps,
``u_ring_node.data[2]$_DFF_P_/CLK``), because the tree builder hung that ring flop straight
on the branch net ``clknet_2_3_0_ring_clk``, about 70 um from the net's driver, beside nine
leaf buffers and a dummy load. ``flow/cts_post.tcl`` now moves every register that sits on a
net which also feeds tree buffers onto the leaf net below that branch whose buffer is nearest,
before timing repair and routing.

r17 ran the clock tree stage alone (the flow's ``do-cts`` at twelve threads) on a copy of
r16's placed database, with that change::

    [INFO FLW-0929] Moved 1 registers from branch nets of the clock trees to leaf nets.
    [INFO FLW-0924] Added 4 SRAM clock buffers.
    [INFO RSZ-0032] Inserted 9556 hold buffers.

The flop now hangs on ``clknet_leaf_13_ring_clk``, whose buffer stands 11 um from it, and no
register of the database sits on a branch net. ``make clock-report`` on the clock tree
databases, with placement parasitics, at SS:

==============  ==============================  ==============================
clock           r16 (f734515)                   r17 (with the change)
==============  ==============================  ==============================
``ring_clk``    165.0 to 209.2 ps, skew 44.3    175.5 to 198.0 ps, skew 22.5
``core_clk``    325.3 to 355.9 ps, skew 30.6    the same
lane clocks     124.6 to 167.6 ps               the same
==============  ==============================  ==============================

The core and lane trees are unchanged. The core clock reads over the 350 ps limit at this
stage in both, with placement parasitics, as in r16, whose routed and extracted tree reads
303.9 to 339.9 ps. The run stopped at the clock tree. The slew at the moved pin after
routing, and everything after the tree, were not run: the change needs a whole run from the
clock tree stage to sign-off, about three hours at twelve threads.
