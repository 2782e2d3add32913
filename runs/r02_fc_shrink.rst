Run r02: placement after the FC-1200 chain was made smaller
===========================================================

Run r01 showed that the FC-1200 chain made up half of the design. For this run (commit 49fd5c9)
the expander emits one 66-bit block per cycle from the held 513-bit block instead of all eight
at once, the rescrambler history register that duplicated its output was removed, the gearbox
buffer was trimmed, and the input FIFO depth was derived from the chain's drain rate (16 words at
CHANNEL_WIDTH 32, peak fill 5 under bursts shaped by the elastic buffer). Nothing else changed.

================================  ============  ============
figure                            r01           r02
================================  ============  ============
synthesized cells                 126,611       81,492
flops                             26,633        22,238
clock gates                       296           380
fc_path cells per channel         9,449         4,817
instances after placement         125,293       84,515
core outline (um)                 177.4 x 284   157.8 x 252.7
core_clk WNS, global placement    -10.2 ps      +79.6 ps
core_clk WNS, detailed placement  -8.8 ps       +75.1 ps
================================  ============  ============

The worst core endpoints are now the elastic-buffer read pointers (+75 to +90 ps), whose
enable comes from the deskew's pop decision in bonded mode. The reset fan-out paths that were
worst in r01 are not among the worst endpoints of this run.

The design is still 1.6 times the 52,000 instances of the estimate. The estimate did not include
the FC-1200 chain in every channel (about 19,300 cells for four) or the three overhead banks per
channel (about 14,000 cells for four), both of which the specification requires.

Columns from ``floorplan.py``: lane 17 um, 4 um between the register file and the deskew RAM,
demap 61.8 um, 10 um between the client banks, 17 um at the east edge. Die 159.9 x 254.9 um.
The layout picture is ``r02_placed.png``.

Not run: clock tree, routing, hold, power and IR.
