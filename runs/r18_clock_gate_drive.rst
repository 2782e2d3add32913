Run r18: core clock insertion with OCV, and the clock gates
===========================================================

The clock script used to take each clock pin's latency midway between its early and late
arrival, so the 5% derates cancelled. The specification sets the 350 ps insertion limit at
SS with OCV, and the flat model comparison of r16 read the late ``core_clk`` insertion with
the sign-off derates at 355.6 ps, and 366.4 ps with the constraints' driving cell. The
script now takes the latest late arrival as the insertion delay and the span from the
earliest early arrival to it as the skew, both with the derates and driving cells of the
constraints. r18 tried it, and a cure, at the clock tree stage.

Commands
--------

A fresh build of commit 837568b (the RTL before the repairs of 2d85989, with the new
clock script) ran ``make cts BUILD=... NUM_CORES=8``. Two copies of its placed database then
ran the clock tree stage again with the clock gate swap in ``flow/cts_pre.tcl``, at
``NUM_CORES=6``, one with ``ICGx2_ASAP7_75t_SL`` and one with ``ICGx3_ASAP7_75t_SL``.
``make clock-report`` read each (placement parasitics, the clock tree estimated on M5).

Cause
-----

The worst clock pin at SS sat 382.7 ps late, behind three pad buffers
(``BUFx4f``) that the balance had put between a clock gate and its leaf buffer::

      2    3.0   49.2   44.2  290.1 ^ ...g_slot[1].slot_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      1    1.2   10.6   21.6  311.6 ^ clkbuf_core_3638/Y (BUFx4f_ASAP7_75t_SL)
      1    1.1    7.9   15.3  326.9 ^ clkbuf_core_1588/Y (BUFx4f_ASAP7_75t_SL)
      1    1.3    8.4   15.0  341.9 ^ clkbuf_core_1587/Y (BUFx4f_ASAP7_75t_SL)
     16   24.9   31.7   27.1  369.0 ^ clkbuf_core_460/Y (BUFx12_ASAP7_75t_SL)
                51.1   13.7  382.7 ^ ...g_slot[1].word[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

``make clock-report`` failed on this tree, as the new judgement should::

    FAIL: core_clk insertion delay 382.7 ps at slow, over 350 ps
    FAIL: core_clk skew 82.1 ps at slow, over 80 ps
    CLOCK TREE FAIL in func at the slow corner

Every one of the 20,104 sinks had at least one pad buffer above it, and most had three to
five. The 372 clock gates of the RTL are ``ICGx1_ASAP7_75t_R``, and they took 40 to 73 ps
(42.6 ps on average) from clock to gated clock, against about 29 ps for the middle buffer
that sits at the same depth above free registers. The balance therefore padded every
other branch up to the slowest gated one, and the insertion delay grew with it.

Fix
---

``flow/cts_pre.tcl`` swaps each core clock gate to ``ICGx2_ASAP7_75t_SL`` before it builds
the tree. The gate now takes about 25 ps::

      2    3.1   20.4   24.5  269.8 ^ ...word_gen[1].gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)

=====================================  ===================  ===================  ===================
clock tree stage, func, SS             ICGx1 RVT (RTL)      ICGx2 SLVT           ICGx3 SLVT
=====================================  ===================  ===================  ===================
``core_clk`` early to late             300.6 to 382.7 ps    266.8 to 336.2 ps    267.2 to 335.9 ps
``core_clk`` skew (OCV)                82.1 ps              69.4 ps              68.7 ps
``core_clk`` at FF                     201.8 to 263.6 ps    185.0 to 241.3 ps
latest leaf mean (FLW-0926)            373 ps               331 ps               331 ps
core tree buffers (FLW-0925)           4,316                2,608                2,643
hold buffers (RSZ-0032)                9,556                7,591                7,645
``core_clk`` setup, SS                 +2.7 ps              +1.8 ps
=====================================  ===================  ===================  ===================

The two sizes gave the same tree, so the smaller one stands. The lane and ring trees are
the tree builder's and did not change. Placement parasitics read the core tree about 16 ps
later than the routed and extracted database (r16: 355.9 against 339.9 ps, midway), so the
routed figure is to come from the new layout (run r19).

Not run
-------

Routing, the ECO and sign-off of these trees: r18 stopped at the clock tree stage, and its
netlist is the RTL before the repairs.
