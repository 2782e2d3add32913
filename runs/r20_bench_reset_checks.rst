Run r20: rebuild with the reset-value checks of the testbench
=============================================================

r20 rebuilds the design from a fresh clone of commit d5fb0b4 with an empty build folder
(``make signoff NUM_CORES=12``). Its RTL, constraints, flow and sign-off configuration
are those of r19, and the testbench holds the reset-value checks of f7794f0 (every
configuration register 00 after the ring resets of ``resets_alone`` and ``resets_all``,
and GFP_HEC_ERR_COUNT 0 after the restarts of ``resets_all``). The run was made to give
those checks a gate-level simulation on both netlists and to see that the flow repeats
r19.

It did both. Sign-off gave SIGNOFF PASS with the release bars, gate-level simulation
passed 24 of 24 with the new checks, and every figure of the sign-off report equals
r19's. The layout picture from ``make picture PICTURE_STAGE=6_final`` is byte for byte
the file ``r19_layout.png``, so no new one is kept.

.. figure:: r19_layout.png
   :width: 240

   Cells and macros of the final database of r19 and r20 (wires not drawn).

Sign-off
--------

``signoff run signoff/cbr_demap.toml -D build=build --release``::

    PASS  bench        20 of 20 items passed, 87 s
    PASS  gatesim      24 of 24 items passed, 667 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  clocks       40 of 40 items passed, 753 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cbr_demap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lock check was not applicable (N/A). The clone lay outside the workspace that holds
the kept limits, so sign-off compared no limit file with them, as in CI. The limits it judged are the committed
``signoff/cbr_demap.limits.toml``, unchanged since r19's release run, which did compare
them.

Clock report, func mode, slow corner, extracted parasitics::

    clock      corner  sinks  early_ps   late_ps  skew_ps    free_ps   gated_ps    sram_ps
    core_clk   slow    20108     247.6     321.9     74.3    253-318    248-322    255-313
    lane1_clk  slow      448     118.8     152.7     33.8    119-145    130-153    133-153

    core_clk   slow   setup      24.08          0.0        0
    core_clk   slow   hold       34.99          0.0        0

Every project report passed: Gray pointers at both corners, SLVT share (9.9% of 92,295
logic cells), utilization, the clock tree in both modes at both corners, the scan shift
through every chain and the four-state simulation.

===========================  ==============================  ==============================
Figure                       r19 (release run at 4599f9b)    r20 (d5fb0b4)
===========================  ==============================  ==============================
setup, func SS               +24.1 ps                        +24.1 ps
hold, func FF                +5.9 ps                         +5.9 ps
core_clk insertion, skew     321.9 ps, 74.3 ps               321.9 ps, 74.3 ps
static IR drop               2.70%                           2.70%
power                        117.3 mW                        117.3 mW
placed logic cells           92,295                          92,295
bench items                  20 of 20                        20 of 20
gate-level simulation        24 of 24, earlier bench         24 of 24, new checks
simulation of the 12 runs    29.0 s                          18.9 s
mutants                      29 of 30, 18 of 20              29 of 30, 18 of 20
===========================  ==============================  ==============================

Stage times were synthesis 2 min, floorplan 1, global placement 5, placement 2, clock
tree 6, route 48 (detailed route 36 min), ECO 11 and final 4 min, with sign-off 14 min
and the project reports after it. The whole command took 109 min.

Not run: ``make handoff`` and ``make model-compare``, because the database is r19's
figure for figure and the hand-off set of r19 stands for it.
