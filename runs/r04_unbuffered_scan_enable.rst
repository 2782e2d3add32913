Run r04: routing with an unbuffered scan enable
===============================================

This run took the r03 clock tree database (commit fcb462a) on to global and detailed routing,
with eight threads, the timing repair after global routing left out
(``SKIP_INCREMENTAL_REPAIR=1``) and the hold misses left for a later ECO. It was stopped before
detailed routing finished. It decided that ``scan_en`` must be buffered in the flow before any
routing run.

What happened
-------------

Global routing found no overflow, as in r03, but took 32 minutes for 100,022 nets at 17% usage::

    [WARNING GRT-0281] Net scan_en has a large fanout of 22619 terminals.
    Total          5127977        886342           17.28%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:32:03

The stock antenna repair that follows then ran ``check_antennas`` for over 80 minutes on one
core without finishing, although the technology LEF holds no antenna rules. A second copy of the
run with antenna repair off (``SKIP_ANTENNA_REPAIR=1``) reached detailed routing after 55
minutes of global routing and pin access, and its first router iteration had done 30% after 25
minutes. Both were stopped.

The same global route of r03 had shown what the skipped repair would have faced: 3,973 hold
misses, worst -58 ps, nearly all on scan inputs, where the tree had left +12 ps at the fast
corner.

Cause and fix
-------------

The functional constraints hold ``scan_en`` at 0 by case analysis, and the flow read them. A
constant net gets no port buffer and no repair, so ``scan_en`` stayed one net of 22,619 pins
(every scan flop and clock gate), and every tool that walks a net's tree slowed down on it.

The flow now reads a constraint file of its own that leaves ``scan_en`` free, launched on the
core clock. The resizer then builds a buffer tree on it, and shift paths get hold repair. Both
sign-off modes still hold it as before. Antenna repair is off, because the technology LEF has no
antenna rules.

======================================  =========================  =========================
figure                                  r04 (scan_en unbuffered)   r06 (scan_en buffered)
======================================  =========================  =========================
global routing                          32 min                     36 s
hold misses after global routing        3,973 (r03's tree)         301
detailed routing, first iteration       30% after 25 min           see r06
======================================  =========================  =========================

Not checked: no routed database was written, so r04 has no DRC, timing or sign-off figures and no
layout picture of its own; its cells stand as in the r03 picture (``r03_cts.png``).
