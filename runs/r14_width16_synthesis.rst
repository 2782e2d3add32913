Run r14: synthesis at CHANNEL_WIDTH 16
======================================

The specification chose a 32-bit channel word on the grounds that 16 bits gives a larger
design. This run builds the 16-bit design to check that claim. The RTL, flow and
constraints of commit 93d7de5 equal those of 813a1c9, which built r13. The width was set on
the command line from a checkout of 93d7de5, with nothing else changed::

    VERILOG_TOP_PARAMS="CHANNEL_WIDTH 16" make synth BUILD=BUILD NUM_CORES=4

The flow passes the variable to the front end as a top-level parameter. The netlist holds
flops of the four ``narrow_stage`` instances, and r13's 32-bit netlist holds none.

Flat synthesis
--------------

``flow/count_cells.py`` on both netlists::

    16 bits  cells 100254 (macros 16, flops 28650, latches 0, clock gates 580, buffers and inverters 17053)
    32 bits  cells 81259 (macros 16, flops 22238, latches 0, clock gates 380, buffers and inverters 13487)

=========================  ===============  ===============  ==========
figure                     32 bits (r13)    16 bits (r14)    change
=========================  ===============  ===============  ==========
synthesized cells          81,259           100,254          +18,995
flops                      22,238           28,650           +6,412
clock gates                380              580              +200
buffers and inverters      13,487           17,053           +3,566
cell area (um2)            19,250.6         22,309.3         +15.9%
=========================  ===============  ===============  ==========

Cells by unit
-------------

A flat netlist keeps the hierarchy only in flop names, so both widths were synthesized once
more with every module kept, each in an empty build folder::

    VERILOG_TOP_PARAMS="CHANNEL_WIDTH 16" make synth BUILD=H16 NUM_CORES=2 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
    make synth BUILD=H32 NUM_CORES=2 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

The log of each shows "Keep modules above estimated size of 0 gate equivalents", and only the
16-bit netlist holds ``narrow_stage``. Each instance becomes a module of its own, and the
per-module counts of the synthesis statistics were summed by instance path into the units of
the specification. A clock gate or synchronizer is counted with the unit
that instantiates it. ``bond_compactor`` and the reset synchronizers at the top level are not
in the units table and have rows of their own.

================================  ==========  ==========  ========  ==========  ==========
unit                              cells, 32   cells, 16   change    flops, 32   flops, 16
================================  ==========  ==========  ========  ==========  ==========
lane front end (x4)               8,694       8,787       +93       1,564       1,564
elastic buffer (x4)               1,060       1,060       0         204         204
deskew (x4 queues)                1,816       1,816       0         210         210
reassembly                        4,159       4,159       0         1,322       1,322
channel demap, ``narrow_stage``   0           12,899      +12,899   0           4,480
channel demap, other modules      23,712      23,497      -215      7,576       7,512
FC-1200 path (x4)                 26,949      30,529      +3,580    8,128       10,120
client buffer and rate loop (x4)  11,268      11,476      +208      2,020       2,024
control ring                      3,940       3,940       0         700         700
``bond_compactor``                4,198       4,198       0         557         557
reset synchronizers, top level    79          79          0         10          10
total, hierarchical               85,875      102,440     +16,565   22,291      28,703
total, flat                       81,259      100,254     +18,995   22,238      28,650
================================  ==========  ==========  ========  ==========  ==========

The hierarchical totals are 4,616 and 2,186 cells above the flat ones. Every module is
optimized and mapped on its own, so no logic is simplified across its ports, and the buffers
and inverters rise to 18,114 at 32 bits against 13,487 flat. The flop growth is the same in
both, 6,412.

Three units grow at 16 bits:

* ``narrow_stage`` exists only below 32 bits. Each channel gets a 32-word by 32-bit FIFO with a
  clock gate per word, a 64-bit bit buffer and a 16-bit output register, 1,120 flops and 32
  clock gates in all per channel.
* The FC-1200 input FIFO doubles from 16 to 32 words, because the path drains 0.49 word per
  cycle at 16 bits. ``sync_fifo`` grows by 4,224 cells and 2,120 flops in the four channels,
  with 64 more clock gates. The output gearbox shrinks by 708 cells (96 to 80 buffer bits and a
  16-bit word), so the path grows by 3,580.
* The client-buffer write staging takes four 16-bit pieces with four clock gates in place of
  two 32-bit pieces with two. The staging flops stay at 64, and the unit grows by 208 cells.

The channel demap outside ``narrow_stage`` loses 215 cells with its output register, which is
16 bits narrower. The lane front end has the same RTL at both widths, and its 93 cells come
from a different mapping of the same logic.

Testbench at 16 bits
--------------------

The testbench instantiates the design with its default parameters, so a scratch copy of the
checkout had the default changed, and nothing else::

    sed -i 's/^  parameter int CHANNEL_WIDTH = 32$/  parameter int CHANNEL_WIDTH = 16/' rtl/cbr_demap.sv
    signoff run signoff/cbr_demap.toml --only lock,design,bench --out OUT

The lock check had nothing to compare in the scratch copy (N/A). The design check passed (14
of 14), and the bench failed with 7 of its 12 runs passed:

==============  ======  ==========================================================
run             result  lane clocks, and the first error
==============  ======  ==========================================================
workload        pass    1 ns until frame lock, then the case's own
stm64_jc        pass    1 ns until frame lock, then the case's own
bonded_a        pass    1 ns until frame lock, then 0.69 of the case's own
bonded_b        pass    1 ns until frame lock, then the case's own
bonded_c        pass    1 ns until frame lock, then the case's own
resets_alone    pass    1 ns until frame lock, then the case's own
rate_loop       pass    1 ns until frame lock, then within 0.2% of the case's own
stress          fail    900 ps throughout. The ``narrow_stage`` FIFO of channel 2
                        is full at 4,526 ns
resets_all      fail    1 ns throughout. The FC-1200 input FIFO of channel 2 is
                        full at 8,620 ns
ring            fail    1 ns throughout. ``narrow_stage`` of channel 2, 8,255 ns
framing         fail    1 ns throughout. ``narrow_stage`` of channel 0, 4,956 ns
reset_sweep     fail    1 ns outside the resets. ``narrow_stage`` of channel 0,
                        4,956 ns
==============  ======  ==========================================================

Each failure is the assertion that a word found the FIFO full. The five runs clock the lanes
at 1 ns or faster while traffic flows, which offers 0.89 to 0.99 word per core cycle, about
three times the 0.31 of the specification's lane clock. At 16 bits ``narrow_stage`` drains 0.5
word per cycle and the FC-1200 path 0.49, so a 32-word FIFO fills within about a hundred
cycles of in-frame traffic. At 32 bits the channel takes a word per cycle and the FC-1200 path
0.98, and the same command on the unchanged checkout passed 12 of 12 runs (20 of 20 items).
Nothing was changed to make the 16-bit runs pass. At 16 bits only the runs whose traffic
flows at the case's own lane clocks pass.

Conclusion
----------

At 16 bits synthesis gives 100,254 cells, 23% more than the 81,259 of 32 bits, and the
estimate is 52,000. The width of 32 bits therefore stays, as the sizing rule asks. Almost all
of the growth is storage that 16 bits needs to keep up with a 32-bit input word
(``narrow_stage`` and the deeper FC-1200 FIFO).

Not run
-------

The 16-bit netlist was not placed or timed, so the rule's placed instance count exists at 32
bits only (84,515 in r02, 98,944 on r13's final database). Coverage, mutants and gate-level
simulation were not run at 16 bits. Every synthesis of this run ran in full, the
hierarchical ones in empty folders. At 93d7de5 the synthesis stamp did not cover
``VERILOG_TOP_PARAMS`` or ``SYNTH_HIERARCHICAL``, so a build folder that held a netlist of
another width would have reported the stage as up to date. The stamp now covers them, and the
ECO stage's stamp covers its settings.
