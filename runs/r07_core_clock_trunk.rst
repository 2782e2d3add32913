Run r07: a core clock tree of our own
=====================================

This run built the core clock tree in ``flow/cts_pre.tcl`` on the r03 placement with chains
grouped by clock gate, read the functional constraints as r03 did, and went on to global
routing with four threads. The lane and ring trees still come from the tree builder. It
decided that the hook builds the core tree.

.. figure:: r07_layout.png
   :width: 240

   Cells and macros of the clock tree database with the new core tree.

The stock tree put the 372 clock gates on a tree of their own, five buffers deep, with the gates
a median 22 um from their registers, and padded the free registers to ten levels. The hook now
gives every register the same depth: a buffer at the pin, a trunk to the core centre, an H to
two taps per stripe, columns, then a clock gate or a middle buffer, then a leaf buffer. Each gate
is moved to the centre of its registers and drives one leaf buffer beside it. Each core SRAM
clock pin has its own buffer 3 um from the pin. Trunk and tap nets get double width and spacing.
A balance step pads early loads with BUFx4f in three rounds. The tree has 1,878 buffers.

==========  ======  ======================  ======================  ======================
clock       corner  r03 (ps / skew)         r07 tree (ps / skew)    r07 global route
==========  ======  ======================  ======================  ======================
core_clk    SS      376-458 / 81            271.5-301.1 / 29.7      281.7-316.5 / 34.7
core_clk    FF      223-273 / 50            177.3-202.2 / 24.8      186.0-216.3 / 30.3
lane0..3    SS      141-169 / 13-20         123.5-148.6 / 14-21     126.5-154.8 / 17-22
ring_clk    SS      164-226 / 62            158.5-189.3 / 31        164.5-196.0 / 32
==========  ======  ======================  ======================  ======================

After the tree, setup WNS at SS was +10.8 ps and hold +30.0 ps at SS and +12.7 ps at FF, with
7,287 hold buffers. At global route 994 endpoints fell under the 15 ps hold margin (none
negative) and three clock gate enables missed setup by up to 18.3 ps, because moving the gates
lengthened their enable wires; repair brought them to +1.4 ps. Global routing makes every sink
6 to 19 ps later at SS, about 1 ps a level, which the hold margin absorbs.

Not checked: this tree with the flow constraints of r05, shift mode, detailed routing and
sign-off. The hook was last edited (a renamed variable and rewrapped comments) after the run and
checked only up to its balance step.
