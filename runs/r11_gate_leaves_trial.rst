Run r11: split clock gate leaves at their groups' centres (stopped in the clock tree)
=====================================================================================

This run started at commit b0592ca from r10's placement (the same 3_place.odb, twelve threads)
to clear the one miss of r10's sign-off run: 7 flop clock pins at 63.3 ps at TT, all on the
one leaf buffer of a clock gate with 32 registers. The tree hook put gates of up to 40
registers on one leaf; b0592ca gave gates of 27 to 52 registers a leaf buffer for each group
of at most 26, each at its group's centre, all driven by the gate.

The tree came out much later than r10's::

    r10:  1,976 buffers, taps 264 to 337 ps, leaves 322 to 347 ps after balancing
    r11:  4,546 buffers, taps 264 to 402 ps, leaves 383 to 420 ps after balancing

The leaves rose from 767 to 1,111: of the core's 380 clock gates, about 344 that had one leaf
of 27 to 40 registers now had two. Each such gate, a single-drive cell, drove two buffer
inputs some micrometres apart instead of one beside it, the balance then delayed every other leaf to the latest, and the
insertion delay went over the 350 ps limit before routing. The run was stopped during the
hold repair after the tree. Commit 8b11e70 puts both leaf buffers beside the gate (run r12).
