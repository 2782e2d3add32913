Run r01: first placement of the full RTL
=========================================

The first flow run on the complete RTL (commit ed0abe0) went from synthesis through detailed
placement with the func constraints, four threads, slow and fast corners loaded. It decided two
things: timing at placement is already within the target, and the design is far larger than the
52,000 instances of the estimate.

Size
----

Synthesis gave 126,611 cells, of which 26,633 are flops, 296 clock gates and 24,155 buffers and
inverters. After detailed placement there are 125,293 instances (7,193 taps, 15,433 buffers).
A breakdown of the flop bits by unit, from a word-level Yosys read of the same RTL:

=========================================  ===========
unit (all copies)                          flop bits
=========================================  ===========
FC-1200 chain, 4 channels                  13,040
overhead banks, 4 channels x 3 banks       6,248
deskew corner turn                         1,024
lane framers                               888
rate loops                                 816
everything else                            about 4,600
=========================================  ===========

The FC-1200 chain is the cause. Its 32-word input FIFO, the 528-bit expander output register and
the eight parallel 64-bit muxes of the expander make about 9,450 cells per channel. The
estimate of 52,000 instances did not include four copies of that chain. The follow-up is a
serial expander and a FIFO depth derived from the chain's drain rate (run r02).

Timing
------

Slow corner, ideal clocks, placement parasitics::

    stage detailed placement
    setup core_clk           wns     -8.78 ps  tns      -14.7 ps  failing 2
    setup lane0_clk          wns   1572.98 ps  tns        0.0 ps  failing 0
    setup ring_clk           wns   1758.73 ps  tns        0.0 ps  failing 0

Both failing endpoints hang on the core reset synchronizer, whose output fans out to every
core register through a buffered tree (AO21, three buffers, INVx8, OR3x4 in the path). The next
endpoints are demap control flops at +12 to +28 ps, then overhead-bank reads at +46 ps.

Floorplan
---------

The outline was sized from the synthesized area at 53%: core 177.39 x 284.04 um, die
179.55 x 286.20 um, four stripes of 71.01 um. The layout picture is ``r01_placed.png``.

Checks
------

``check_flow`` passed in both modes (no unconstrained endpoint, no constraint that matches
nothing, 16 legal macros, every supply pin connected). ``check_floorplan`` passed with 53.4%
utilization. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing.

Not run: clock tree, routing, hold, power and IR.
