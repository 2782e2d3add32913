cbr_demap specification
=======================

``cbr_demap`` is one of the four demapper slices of the OTN mapper chip and sits
directly behind the backplane SerDes. It receives four lanes of 32-bit words, each
on a separate recovered clock, and delivers four constant-bit-rate clients on the
core clock. Each client leaves with a phase-interpolator step code that keeps the
client clock locked to the rate of its ODU. A lane carries an OTU2 (STM-64 client)
or an OTU2e (FC-1200 client), or the four lanes together carry one OTU3 (STM-256
client) striped as OTL3.4. FEC has already been corrected on the line card, and its
columns are dropped here.

The block is implemented flat, as the single level ``cbr_demap``, in the ASAP7 PDK
with OpenROAD-flow-scripts. It runs its core at 1.125 GHz. The plan estimated
52,000 placed instances, and the design placed in run r02 held 84,515 instances and
16 SRAM macros (98,944 instances on r13's final database). We considered four hardened channel
partitions and rejected them, because bonded mode ties all four lanes together on
the core clock (deskew, 128-bit reassembly and lockstep demap).

Formats, ports, registers, reset behaviour and the outcome of conflicts are given in
the companion note *cbr_demap ports and registers*. This note covers the structure,
the floorplan, the clocks and the budgets. Measured figures name their run. Run r06
(commit 5f676e0) was routed, taken to GDS and through a whole sign-off run, run r08
(commit 4f3c14e) was the first routed with the flow's own core clock tree, and run r09
(flow at commit 1666379) took the flow through its ECO stage, GDS and a whole sign-off
run, in which every timing item passed. Run r13 (commit 813a1c9), a clean ``make
signoff``, is the signed-off database. ``runs/`` keeps their records. Figures of earlier sections that predate those runs are marked
as estimates, and figures that involve the SRAMs rest on their typical-only views.
Other figures are derived as shown or read from the kit's LEF and Liberty files.

Data flow
---------

Data runs from west to east inside a horizontal stripe, one stripe per lane and
channel, with lane and channel 0 at the south.

* The lane front end (``laneN_clk``) registers the word at the pin, finds the frame
  alignment signal at any of the 32 bit offsets, aligns the word and descrambles it.
* The elastic buffer moves each word, with 14 tag bits (frame start, in-frame,
  12-bit lane position), from ``laneN_clk`` to ``core_clk``.
* In independent mode the word goes straight to channel N. In bonded mode it is
  written to the lane's deskew queue, and the four queues are read in lockstep once
  their OTU3 frame boundaries line up. The reassembly stage turns the four lane
  streams into one 16-byte OTU3 block per cycle.
* The channel demap extracts the ODU overhead, votes the justification control,
  drops overhead, FEC and fixed stuff, and compacts the client bytes. An FC-1200
  client is then expanded from 513-bit transcoded blocks back to 64b/66b.
* The client buffer holds the client bits. A second-order loop on its fill sets the
  8-bit step code, and a pacer driven by the same code releases one 32-bit word per
  tick to the east edge.
* A register ring on the north edge configures the block and reads its status.

Clocks and modes
----------------

==============================  =====================  =================  ==========================
Clock (SDC name = port)         Period                 Source             Contents
==============================  =====================  =================  ==========================
``core_clk``                    888.88 ps (1.125 GHz)  core PLL, south    elastic-buffer read side,
                                                       centre             deskew, demap, client
                                                                          buffers, rate loops
``lane0_clk`` .. ``lane3_clk``  2883.5 ps (346.8       SerDes CDR, west   input registers, framer,
                                MHz), 334.7 MHz        edge               descrambler,
                                slowest                                   elastic-buffer write side
``ring_clk``                    5.0 ns (200 MHz)       north edge         ring node and register
                                                                          file
==============================  =====================  =================  ==========================

* All clocks are asynchronous to each other. No clock is divided or generated inside
  the block.
* Setup uncertainty is 3% of the period (26.67, 86.5 and 150 ps), and hold
  uncertainty is 8 ps.
* The modes are ``func`` and ``shift``. Independent and bonded operation are
  register settings inside ``func`` and use the same clocks.
* In ``shift`` all six clock pins run at 5.0 ns. Only ``scan_mode`` = 1 is set by
  case analysis. ``scan_en`` stays a timed input (2.0 ns) so that the clock gates,
  whose test enable it drives, pass clocks in the timer and the chains get hold
  repair. In ``func`` both pins are 0. The flow reads constraints of its own that
  leave ``scan_en`` free with one core period, so that it gets a buffer tree (610
  buffers, seven levels in run r05) and the shift paths get repair.
* Setup is timed at the kit's SS corner (0.63 V, 100 C) and hold at SS and FF. OCV
  is 5% on cells and nets and 10% on the SRAMs, whose views are typical only.
* Crossings are not cut with clock groups. Each crossing gets ``set_max_delay
  -ignore_clock_latency 0.5`` and ``set_false_path -hold``. The 0.5 ns figure is the
  Gray pointer limit, applied to all crossings.

Sizing parameter
----------------

``CHANNEL_WIDTH`` sets the width of the compactor output, of the FC-1200 output
gearbox and of the client-buffer write staging. It is 32 by default. This
implementation accepts only 16 and 32, because the gearbox and the staging build
64-bit words and the width must divide 64. At 16 bits a channel still carries
16 x 1.125 = 18 Gb/s, above each client (STM-64 9.95 Gb/s, FC-1200 10.52 Gb/s, and a
quarter of STM-256, 9.95 Gb/s).

The rule was to choose the width that brings the placed instance count nearest
52,000. We chose 32, because 16 bits gives a larger design, not a smaller one. Run r14
synthesized the design at 16 bits from the RTL and flow that built r13, whose synthesis
gives the 32-bit figures.

===================================  ===============  ===============
Figure                               32 bits (r13)    16 bits (r14)
===================================  ===============  ===============
synthesized cells                    81,259           100,254
flops                                22,238           28,650
clock gates                          380              580
cell area (um2)                      19,250.6         22,309.3
===================================  ===============  ===============

At 16 bits every channel needs the ``narrow_stage`` gearbox with its 32-word FIFO, and
the FC-1200 input FIFO doubles to 32 words (see FC-1200 path). In r14's hierarchical
synthesis of both widths, ``narrow_stage`` adds 12,899 cells, the FC-1200 path 3,580
and the client-buffer staging 208, in the four channels together. The 16-bit netlist
was not placed. Every other run was made at 32 bits.

The testbench passes all twelve runs at 32 bits (r13). At 16 bits (r14) seven of them
pass. The other five clock the lanes at 1 ns or faster, which offers up to 0.99 word
per core cycle, and the 32-word FIFOs overflow, because at 16 bits they drain about
half a word per cycle.

Size and timing at placement
----------------------------

Both runs used the ``func`` constraints and were timed at the slow corner with ideal
clocks and placement parasitics.

=================================  ===============  ===============
Figure                             r01 (ed0abe0)    r02 (49fd5c9)
=================================  ===============  ===============
synthesized cells                  126,611          81,492
flops                              26,633           22,238
clock gates                        296              380
SRAM macros                        16               16
``fc_path`` cells per channel      9,449            4,817
instances after placement          125,293          84,515
taps after placement               7,193            6,078
buffers after placement            15,433           10,201
core (um)                          177.39 x 284.04  157.79 x 252.72
utilization                        53.4%            52.9%
core_clk WNS, global placement     -10.2 ps         +79.6 ps
core_clk WNS, detailed placement   -8.8 ps          +75.1 ps
=================================  ===============  ===============

In r02 the lane clocks keep more than 1.5 ns of slack and ``ring_clk`` 1.9 ns. The
worst core endpoints are the elastic-buffer read pointers, whose enable comes from
the deskew's pop decision in bonded mode.

The design is 1.6 times the estimate (84,515 against 52,000 instances). The estimate
left out two things that this specification requires in every channel. The FC-1200
chain takes about 19,300 cells in the four channels at r02, and the three overhead
banks per channel take about 14,000 cells in all. Together they account for the
difference. In r01 the FC-1200 chain was twice as large, because the expander built
all eight 66-bit blocks of a 513-bit block at once. Run r02 made the expander serial
and sized its input FIFO from the drain rate, as described under FC-1200 path.

Units and pipeline
------------------

================================  ================================================  ====================
Unit                              Modules                                           Clock
================================  ================================================  ====================
lane front end (x4)               ``lane_rx``, ``lane_framer``,                     ``laneN_clk``
                                  ``lane_descrambler``
elastic buffer (x4)               ``lane_ebuf``, ``sram_ebuf``                      both
deskew (x4 queues)                ``deskew``, ``deskew_queue``, ``sram_deskew``     ``core_clk``
reassembly                        ``reassembly``                                    ``core_clk``
channel demap (x4)                ``chan_demap``, ``oh_bank``, ``jc_vote``,         ``core_clk``
                                  ``byte_compactor``, ``narrow_stage``
FC-1200 path (x4)                 ``fc_path``, ``sync_fifo``, ``gfp_delineate``,    ``core_clk``
                                  ``gfp_descrambler``, ``fc_expander``,
                                  ``fc_rescrambler``, ``gearbox``
client buffer and rate loop (x4)  ``client_buffer``, ``rate_loop``,                 ``core_clk``
                                  ``sram_client``
control ring                      ``ring_node``, ``ring_regs``, ``xreq_source``,    ``ring_clk`` and the
                                  ``xreq_target``, ``cfg_capture``                  target domains
wrappers                          ``sync_2ff``, ``reset_sync``, ``clock_gate``      any
================================  ================================================  ====================

Lane front end
~~~~~~~~~~~~~~

The input register sits at the pins. The framer keeps a 64-bit window of the
previous and current word and compares all 32 candidate offsets with the frame
alignment word in one lane cycle, which fits easily in 2.88 ns. A log shifter aligns
each word to the found offset, and the descrambler removes the frame-synchronous
scrambler, 32 bits per cycle. In bonded mode the descrambler also steps its state
over the bytes that the other three lanes carry and reloads at each OTU3 segment,
and all four lanes leave descrambled. The lane position counts 4,080 words, because
under OTL3.4 a lane sees its frame alignment word once in four OTU3 frames of 1,020
lane words each.

Elastic buffer
~~~~~~~~~~~~~~

Each lane has one ``fakeregfile_32x46``, written on ``laneN_clk`` and read on
``core_clk``. The pointers are 6-bit Gray counts (five address bits and a wrap bit)
with two-flop synchronizers in both directions. The read side pops one word per core
cycle whenever the buffer is not empty and the pop is allowed. A pointer never
jumps. A reset of one side alone stops the writer and lets the reader discard until
the buffer is empty, and the pointers are zeroed only while both sides are in reset.
The read data leave the macro on ``core_clk`` and are not a crossing.

Deskew and reassembly
~~~~~~~~~~~~~~~~~~~~~

In bonded mode each lane writes its words into a ``fakeram7_256x32`` of its own. The
deskew logic reads the lane's logical number m from the descrambled MFAS byte in the
word at lane position 1, and numbers each OTU3 frame boundary of the lane (one per
1,020 words) with (m + position / 1020) mod 4. Lockstep reading starts once all four
queues hold a boundary with number 0, and the boundaries are checked again at each
frame. The RAM has one port. A lockstep read takes the port, and the elastic buffer
is popped only in cycles when the port is free. No word waits outside a buffer. In
independent mode the queues are bypassed and their RAMs are disabled.

The reassembly stage registers each lane's RAM output in the lane's stripe. A 4x4
corner turn (two 512-bit banks) collects one 16-byte block from each lane, and a
128-bit mux, selected by logical lane and frame rotation, hands one OTU3 block per
cycle to the four channels. The mux has a pipeline stage of its own, because the
lane stripes are up to 160 um apart.

Channel demap
~~~~~~~~~~~~~

The channel takes a lane word in any cycle and does not stall its input. Overhead
rows 1 to 4, columns 1 to 16, are captured into a bank that is written during the
frame and becomes the last complete bank at the next frame start. A ring read
therefore sees one frame only. The three justification control copies are voted two
of three, and NJO and PJO set the byte count of row 4. Stuff removal drops overhead,
FEC and fixed-stuff columns and compacts the rest into 32-bit words (four bytes per
channel, sixteen in bonded mode). In bonded mode the four units run in lockstep on
the 128-bit word, and channel 3, which carries the justification bytes, broadcasts
the decision.

Where a stage is narrower than 32 bits or its output grows, a FIFO in front of it
absorbs a burst of back-to-back words, and the stage sustains at least 1.5 times the
fastest client. With ``CHANNEL_WIDTH`` = 16 this is the 32-word FIFO of the
``narrow_stage`` gearbox. The FC-1200 path always has one, sized below.

FC-1200 path
~~~~~~~~~~~~

The compacted OPU2e payload passes an input ``sync_fifo``, GFP frame delineation,
the x^43 payload descrambler, superblock and 513-bit block extraction, the expander
to 66-bit blocks, the x^58 rescrambler and the output gearbox.

The expander is serial. It holds one 513-bit block and emits one 66-bit block per
cycle, picking each straight from the held block, so a block takes eight cycles and
the expander's latency is 9 cycles. The stages in front of it advance together and
stop only while a finished 513-bit block waits for the expander. At 32 bits the
gearbox limits the path to 32 output bits per cycle, and the chain sustains 31.9.
The channel is offered 10.3125 / 1.125 = 9.17 payload bits per cycle and must emit
10.52 / 1.125 = 9.35 client bits per cycle, so the margin is more than threefold.

The input FIFO takes the words that arrive while the front stages stop. A payload
word yields 32.74 output bits, so the path drains 32 / 32.74 = 0.98 word per cycle
at 32 bits and 0.49 at 16 bits. A burst of 32 words at one word per cycle, the
elastic buffer's depth, therefore leaves only a few words behind at 32 bits and
about half the burst at 16 bits. We measured the peak fill with 32-word bursts,
pairs of them back to back, and a sustained 0.83 word per cycle shaped by the
elastic buffer. The depth leaves at least 4 words above each peak.

===============  ==========  ==========  =============================================
Width            Depth       Peak fill   Peak cause
===============  ==========  ==========  =============================================
32               16          5           elastic-buffer bursts at 0.83 word per cycle
                                         (2 with back-to-back 32-word bursts)
16               32          28          back-to-back 32-word bursts
===============  ==========  ==========  =============================================

An input word that finds the FIFO full is a design error and fires an assertion in
simulation.

Client buffer and rate loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeram_256x64`` banks per channel, interleaved by 64-bit word address, hold
32 Kbit. Writes are staged into 64-bit words. A read takes a bank when both meet,
and the write waits one cycle in a holding register. The loop samples the fill every
256 core cycles, forms a proportional and an integral term with shift gains, updates
a 24-bit saturating integrator in one cycle, and carries the truncation remainder of
the step code into the next update. A 24-bit phase accumulator advances by the
nominal word rate plus the registered step code, and its carry paces
``chanN_valid``. The pacer and the PHY therefore see the same code in the same
cycle. In bonded mode the loop and pacer of channel 0 drive all four channels.

Control ring
~~~~~~~~~~~~

The ring node forwards bytes with a fixed delay of 12 ``ring_clk`` cycles, decodes
5-byte packets by hop count (no strap pins) and reaches a register file of
configuration and status. Configuration enters the lane and core domains only while
the unit that it drives is disabled, through a synchronized enable (qualified
crossing). Status and counters cross by a toggle request and acknowledge, one
handshake per target domain. A read of the overhead window snapshots the last
complete bank with the handshake of offset 0.

Reset and test
~~~~~~~~~~~~~~

Each reset acts synchronously inside its domain, after a two-flop synchronizer where
the pin is asynchronous. All registers then map to scan flops (no ASAP7 scan flop
has an asynchronous reset). ``ring_rst_n`` is synchronous to ``ring_clk`` and timed
like the other ring inputs. With ``scan_mode`` = 1 the reset synchronizers are
bypassed.

There are 13 scan chains: one for each lane domain, one for the ring and eight for
the core. No chain mixes clocks or ends on the first stage of a synchronizer.
Synchronizers, clock gates (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) and
SRAMs sit behind wrapper modules. Registers that load in fewer than half of the
cycles are clock gated (overhead banks, FC-1200 block registers, client-buffer
staging and the framer search state).

Memories
--------

==============  =====================  =====  ====================  =============  ====================
Use             Macro                  Count  Clocks                Size (um)      Power (mW)
==============  =====================  =====  ====================  =============  ====================
elastic buffer  ``fakeregfile_32x46``  4      write ``laneN_clk``,  6.08 x 16.80   1.5
                                              read ``core_clk``
deskew queue    ``fakeram7_256x32``    4      ``core_clk``          8.36 x 42.00   2.0
client buffer   ``fakeram_256x64``     8      ``core_clk``          16.72 x 42.00  3.0
==============  =====================  =====  ====================  =============  ====================

All macro pins are on the left edge on M4, and M1 to M4 are blocked over the macro.
The Liberty views give 218 ps of read access, 50 ps of setup and 25 fF on each clock
pin. The macros have no GDS and typical timing only. Results that rest on them are
estimates and carry a 10% derate.

Crossings
---------

============  ============  ======================================  ================================
From          To            Signals                                 Scheme
============  ============  ======================================  ================================
lane N        core          write pointer (Gray, 6 bits)            synchronizer
core          lane N        read pointer (Gray, 6 bits)             synchronizer
lane N, core  core, lane N  reset state of each side, for the       synchronizer
                            buffer drain
ring          lane N, core  configuration words and their enable    qualified
lane N, core  ring          status and counters, toggle request     qualified
                            and acknowledge
pins          lane N, core  ``laneN_rst_n``, ``core_rst_n``         reset synchronizer
============  ============  ======================================  ================================

Each Gray bus is held to 500 ps from the source flop to the first synchronizer flop
and to 200 ps of arrival spread across its bits. A project script
(``make gray-report``) measures both, one corner at a time. On the r03 clock tree with
placement parasitics the worst bus took 171.7 ps and spread 51.4 ps at the slow
corner.

The sign-off configuration lists each crossing with its scheme, with the enables,
request toggles and acknowledge toggles as synchronized signals and the words they
qualify as qualified crossings. The resets carry their scheme in the func mode only,
because scan mode takes them straight from the pins. On the r03 tree the crossings
check found 283 crossings and passed in both modes. Synthesis merges the four equal
reset-state registers of the elastic buffers' core side into one flop, which then
feeds the synchronizers of every lane across the stripes.

Sizes and margins
-----------------

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

The writer sees the buffer fuller than it is by the words written during one pointer
round trip. The trip is one pointer register and a two-flop synchronizer with its
sampling phase on each side, about four cycles of each clock. At the slowest lane
(334.7 MHz) this is 4 x 2.988 + 4 x 0.889 = 15.5 ns, or 5.2 lane words. One more
word can wait for a bonded deskew port, and one sits in the write register. The
writer sees at most about 7 words. The 32-word macro leaves 25 words to spare. With
the 1 GHz lanes of the stress run the figure is 4 + 4 x 0.889 / 1.0 + 2 = 9.6 words,
still well inside.

Deskew depth
~~~~~~~~~~~~

The specification's skew of 600 ns is 600 ns x 346.8 MHz = 208 words at the fastest
lane clock. The earliest lane's queue must hold that many words before the latest
lane reaches its boundary. The 256-word RAM leaves 48 words for the difference in
synchronizer latency between lanes and for the alignment pipeline. A lane's frame
boundaries are 1,020 words apart, and the match is unambiguous while the skew stays
under half of that, 510 words. The queue size, not the numbering, is the binding
limit.

Deskew port rate
~~~~~~~~~~~~~~~~

Each word needs a write and a read of the single-port RAM, and a queue sustains 0.5
word per cycle. A lane offers at most 346.8 / 1125 = 0.308 word per cycle, which
leaves a factor of 1.62. Lockstep reads are paced by the latest lane, one read per
word it writes. A pop waits at most one cycle for the port.

Cycle budget
~~~~~~~~~~~~

The core cycle of 888.88 ps less 26.67 ps of uncertainty is 862 ps. The 5% derate
takes about 43 ps, and the capture flop's setup leaves about 810 ps of logic and
wire. An SRAM read is 218 ps plus 22 ps of derate, 240 ps in all, which leaves about
570 ps for the bank mux and the wire to the next register. Paths that the pipeline
keeps to one cycle are listed below.

* The client-buffer read is registered after the bank mux, and the half-word select
  feeds the east-edge output register, which drives its pin alone.
* The deskew RAM output is registered in the lane's stripe, and the 128-bit mux has
  a stage of its own.
* The rate-loop integrator (a 24-bit add and saturate) closes in one cycle.
* The framer compare (32 candidates) runs on the lane clock at 2.88 ns.

Client buffer
~~~~~~~~~~~~~

A channel's two banks hold 512 words of 64 bits, or 1,024 words of 32 bits. Each run
of the channel fills an empty buffer, and reading starts at half fill, 512 words or
16,384 bits, which leaves the same margin against underflow and overflow. When the
run ends, the buffer, the pacer and the rate loop are cleared and wait for the next
run. The output word and the sticky flags are cleared only by reset and disable.

====================  ================  ===================  =======================================
Client                Rate per channel  Half buffer (start)  Full buffer
====================  ================  ===================  =======================================
STM-64                9.953 Gb/s        1.65 us              3.29 us
FC-1200               10.519 Gb/s       1.56 us              3.12 us
STM-256, per channel  9.953 Gb/s        1.65 us              3.29 us
====================  ================  ===================  =======================================

The longest gap in the demapped stream is the FEC and overhead at the end of each
row, 68 lane words or 196 ns. At 9.95 Gb/s that drains 61 words of the 512 in hand.

Rate loop latency
~~~~~~~~~~~~~~~~~

The requirement allows 9 core cycles from the fill sample to the registered step
code. The pipeline below loads the port's step register 6 cycles after F is loaded,
and an assertion in ``rate_loop`` fails if it ever takes more than 9. The fill
counter in front adds one more cycle between the buffer events and the sample.

=====  ===================  ========================================================================
Stage  Register             Operation
=====  ===================  ========================================================================
0      fill counter         updated from the cycle's write and pop
1      sample F             loaded every 256 cycles
2      gain terms           e = F - 512, shifted by KI and by KP at 26 bits
3      integrator I         sat24(I + e shifted by KI)
4      control u            sat24(I + e shifted by KP)
5      shaped v             u plus the 16-bit remainder R
6      code q, remainder R  v shifted right by 16 and saturated to 8 bits, and the new remainder
7      ``chanN_pi_step``    step register at the port (channel 0's code on all four ports in bonded
                            mode)
=====  ===================  ========================================================================

FC-1200 rates
~~~~~~~~~~~~~

The OPU2e payload (3,792 of 4,080 columns of an OTU2e at 255/237 x 10.3125 Gb/s)
runs at 10.3125 Gb/s. It carries back-to-back GFP frames of 8,800 bytes, or 70,400
bits. Each client frame holds 17 superblocks of eight 513-bit blocks, 136 transcoded
blocks in all, which expand to 1,088 blocks of 66 bits, or 71,808 bits. With client
frames back to back the client rate is 10.3125 x 71,808 / 70,400 = 10.519 Gb/s, the
FC-1200 rate, and idle frames absorb any difference. An OTU2e lane carries 11.096
Gb/s, or 346.7 M words per second, which sets the fastest lane clock.

Ring read timing
~~~~~~~~~~~~~~~~

The node executes a packet in the cycle after its frame pulse ends, and the data
byte reaches the last pipeline stage 7 ring cycles later (35 ns). A read of a lane
at 334.7 MHz needs at most 4 lane cycles from the request toggle to the acknowledge
(synchronizer with its sampling phase, read, acknowledge), 12.0 ns, and at most 3
ring cycles to synchronize and register the acknowledge, 15 ns. With the ring cycle
that launches the request this is 32 ns, inside the 35 ns. The core target answers
four core cycles after its read pulse (``core_status`` registers the data three
cycles after the read), about 6.2 ns from the request to the acknowledge, and the
core handshake takes at most about 25 ns.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.6 times as tall as it is wide (ORFS ``CORE_ASPECT_RATIO``
1.6) at a starting utilization of 53% of cells and macros. The plan's first estimate
was 8,000 um2 of cells and 7,430 um2 of macros
(8 x 16.72 x 42 + 4 x 8.36 x 42 + 4 x 6.08 x 16.8), which needs
15,430 / 0.53 = 29,100 um2, or about 135 um x 216 um.

``floorplan.py`` now sizes the outline from the synthesized netlist, with every flop
counted at the area of its scan twin. The width is the square root of the core area
over 1.6, floored to the site, and the height is four stripes snapped to the row.
In r02 this gave a core of 157.79 um x 252.72 um (39,876 um2, 52.9% utilized after
placement), four stripes of 63.18 um and a die of 159.95 um x 254.88 um with a
1.08 um margin. The outline of r01 was 177.39 um x 284.04 um. Since RTL freeze the
outline is fixed (see RTL freeze below).

Stripes and columns
~~~~~~~~~~~~~~~~~~~

The core is cut into four horizontal stripes of equal height, lane and channel 0 at
the south. A 42 um macro with its 2 um halos takes 46 um of the 63.18 um stripe. The
four macros of a stripe sit in one row, centred on the stripe and snapped to the
2.16 um grid on which rows and M4 tracks coincide. Between two macros there is
either no row at all (the halos abut) or a channel, to avoid slivers of rows.

Every macro is placed R0, with its pins on the west edge, and none is mirrored. The
plan's intent stays: each macro faces the logic that drives it from the west, and
data runs west to east through the stripe. The macros and halos of one stripe take
47.88 + 16 = 63.9 um of the width. Columns are sized by rule from west to east, and
the demap column takes what is left.

==============  ==========  ========================================================================
Column          Width (um)  Contents
==============  ==========  ========================================================================
lane            17          15 um of rows and the elastic buffer's west halo. Input registers,
                            framer, descrambler, elastic-buffer write side, read pointer logic and
                            both pointer synchronizers
elastic buffer  6.08        ``fakeregfile_32x46``
gap             4           the two halos abut, no rows
deskew RAM      8.36        ``fakeram7_256x32``, pins facing the gap
demap           61.84       macro edge to macro edge, halos included. Deskew queue control, channel
                            demap, FC-1200 path, rate loop, bank write staging and the channel's
                            share of the corner turn
client bank 0   16.72       ``fakeram_256x64``, pins facing the demap column
bank gap        10.01       macro edge to macro edge, a routing channel without rows that bank 1's
                            pins face
client bank 1   16.72       ``fakeram_256x64``
east            17          the east halo and 15 um of rows for the 41 output registers
==============  ==========  ========================================================================

The side columns get 15 um of rows, because the tap cell step drops a row of exactly
14 um once its end caps are counted. The demap column must keep at least 35 um of
rows (39 um with halos), and in r02 it has 61.84 um, where the plan allocated 43 um
at the estimated width. The deskew RAM and the second client bank have their pins
away from the demap column, so their address, data and enable nets cross the gap
or the macro beside them. They route with no global-route overflow and no router
violation on r13. No density map per column has been measured, and the columns are
still set by the rules above.

Both elastic-buffer ports have their pins on the west edge. The core-side read logic
and the two Gray synchronizers sit in the lane column next to the write side, which
keeps each Gray bus within a few microns.

The reassembly mux and corner turn are meant to sit in the demap column on the
boundary between stripes 1 and 2, so that no lane is more than two stripes from
them. The ring node is meant to run along the north edge of stripe 3 with its
register file in the demap column of that stripe. No region is set for either, and
the placer places them.

Pins
~~~~

Pins are placed by script, by interface and stripe, on M4 and M5.

=========  =====  ==================================================================================
Interface  Edge   Placement
=========  =====  ==================================================================================
lane N     west   ``laneN_clk``, ``laneN_rst_n`` and ``laneN_data`` within stripe N (34 pins)
channel N  east   ``chanN_data``, ``chanN_valid``, ``chanN_pi_step`` within stripe N (41 pins)
ring       north  inputs and ``ring_clk`` on the west half, outputs on the east half
core       south  ``core_clk`` at the centre, ``core_rst_n`` beside it
test       south  scan inputs west of ``core_clk``, scan outputs east of it
=========  =====  ==================================================================================

Clock structure
~~~~~~~~~~~~~~~

The core clock tree is built by the flow's own script ahead of the tree builder, which
then builds only the lane and ring trees. The core clock enters at the south centre,
and a buffer at the pin drives the trunk to the core centre. An H from there feeds a tap
in each of the eight stripes, and every register sits at the same depth below its tap:
a column buffer, a clock gate or a middle buffer, and a leaf buffer of at most 26
registers. Trunk and tap nets are routed at double spacing. Loads that arrive early get
small buffers in front until each lies within half a buffer of the latest, first at the
taps and then at every leaf. All core buffers are SLVT, and the tree is estimated on M5
while it is built. The clock gates are swapped to SLVT gates of twice the drive
(``ICGx2_ASAP7_75t_SL``), because the RTL's ``ICGx1_ASAP7_75t_R`` took 40 to 73 ps to
drive its leaf buffers at SS, against about 29 ps for a middle buffer, and every free
branch was padded up to them. On one placement the swap took the latest late arrival
at the clock tree stage from 382.7 to 336.2 ps and removed 1,708 pad buffers (run r18).

Each of the 20 SRAM clock pins (16 on ``core_clk``, 4 on the lane clocks) is taken off
the clock before the tree is built and given a buffer of its own beside the pin, at the
depth of the flops, so the tree builder cannot put the macros on a tree of their own.
Each lane clock enters at its stripe's west edge and clocks only the lane column.
After the tree builder has built the lane and ring trees, any register that it left on
a net which also feeds tree buffers is moved to the nearest leaf net below that net
(run r17), since one such ring flop on r16 read 78.3 ps of clock slew at TT.

The built trees in func mode (r19, extracted, ``make clock-report``; shift mode gives
the same figures). Each range runs from the earliest early arrival to the latest late
arrival with the constraints' derates and driving cells, and the skew is its width:

==============  =======  ==================  =========  ==================  =========
Clock           Sinks    Insertion at SS     Skew, SS   Insertion at FF     Skew, FF
==============  =======  ==================  =========  ==================  =========
``core_clk``    20,108   247.6 to 321.9 ps   74.3 ps    172.1 to 228.5 ps   56.4 ps
``lane0_clk``   448      117.8 to 150.7 ps   33.0 ps    74.5 to 96.6 ps     22.2 ps
``lane1_clk``   448      118.8 to 152.7 ps   33.8 ps    74.1 to 94.3 ps     20.2 ps
``lane2_clk``   448      111.5 to 147.3 ps   35.8 ps    69.7 to 88.0 ps     18.3 ps
``lane3_clk``   448      110.2 to 145.4 ps   35.1 ps    68.8 to 88.6 ps     19.8 ps
``ring_clk``    410      146.0 to 194.4 ps   48.4 ps    92.3 to 127.6 ps    35.3 ps
==============  =======  ==================  =========  ==================  =========

The 16 core SRAM clock pins see 255 to 313 ps at SS.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails,
M5 and M6 stripes at 5.4 um that step down to the rails and run over the macros
(whose supply pins are on M4), an M7 strap every 10.8 um, M8 straps 1.6 um wide
every 5.4 um and M9 straps 1.6 um wide every 10.8 um for each rail. Over the client
banks the M5 pitch is halved, and over the elastic buffer register files it is a
quarter. The power pins are on M9.

The feed points for IR analysis are the chip's bumps, taken as a 50 um grid for each
rail with VSS offset by 25 um from VDD. Each bump is a 16 um pad that lands on the
M9 straps under it. Because the block's position under the bump grid is not known
yet, the M9 straps of each rail are spaced closer than 16 um less the strap width
(10.8 um against 14.4 um), so that each pad covers a strap of its rail. The r02
outline holds about 16 bumps per rail. ``make bump-sources`` places the grid from the
die's south-west corner and writes the feed points of the IR check into
``signoff/cbr_demap.bumps.toml``, as points 1.6 um apart along every strap of the
rail under each pad. At the r02 outline that is 18 VDD pads and 15 VSS pads, since
the VDD column at x = 0 lands on no VDD strap.

Power and IR estimate
~~~~~~~~~~~~~~~~~~~~~

The first estimate is 60 to 80 mW at the typical corner. It gives the SRAMs 38 mW at the
stated macro powers (8 x 3 + 4 x 2 + 4 x 1.5 = 38 mW). The remaining 22 to 42 mW for
logic and clock tree is an allowance, not the result of a run. It was made for
52,000 instances, and the r02 design is 1.6 times that size, so the logic share can
be higher. Over the r02 core (0.0399 mm2) the block averages 1.5 to 2.0 W/mm2, and
the SRAMs alone are 0.95 W/mm2. A client bank pair with its gap (43.4 um x 42 um)
dissipates 6 mW of SRAM power, 3.3 W/mm2, and about 3.5 W/mm2 with its staging and
mux logic. These are the hot spots, and the M5 pitch is halved over each bank.

At 0.7 V the block draws 86 to 114 mA, about 5 to 7 mA per bump. The limit is 3% of each
rail (21 mV at 0.7 V, 19 mV at 0.63 V). The bumps feed the block's M9 directly, and
no drop of a parent grid is added to the block's. Sign-off on r13 measured 118.5 mW
on the workload and a static IR drop of 2.71% on VDD and 2.27% on VSS. ``make
power-classes`` on r13 puts 92.3 mW of the workload power in the SRAMs (their Liberty
power plus the stated macro powers).

Budgets
-------

Port budgets
~~~~~~~~~~~~

The east-edge output delay of 400 ps is counted from the mean ``core_clk`` arrival
at the output registers, not from the port edge. A tree at the full 350 ps insertion
delay, plus 5% OCV, would use 368 ps of the 462 ps (888.88 - 26.67 - 400) that a
port-edge check leaves, and a ``DFFHQNx1_ASAP7_75t_R`` driving 5.76 fF takes about
115 ps from clock to output at SS in the kit's Liberty. That path would fail. The
top balances the PHY's clock to the block's published insertion delay, so the mean
arrival is where the PHY captures.

* Setup leaves 462 ps after the register's own clock for clock to output (about
  115 ps) and the pin wire, whatever the insertion delay.
* Hold is checked against the same mean arrival with 0 ns minimum output delay. An
  output register that launches earlier than the mean by more than its clock to
  output at FF (about 55 ps) less 8 ps of uncertainty fails. The port register skew
  limit keeps every output register close to the mean.
* Sign-off times these outputs against the same mean arrival at SS, TT and FF in
  both modes, so no check of our own is needed, and every output passes on r13.

On the west edge, lane data arrive 1.15 ns after the lane clock, which leaves
2883.5 - 86.5 - 1150 = 1647 ps plus the lane tree's latency for the input register.
With 0 ns minimum input delay, hold repair must add about the lane tree's FF latency
on the lane inputs, which the setup margin covers. The ring inputs and outputs leave
5000 - 150 - 2500 = 2350 ps.

Clock, cells and supply
~~~~~~~~~~~~~~~~~~~~~~~

* The core tree must reach 16 macros and most of the 22,238 flops of r02 within
  350 ps with 80 ps of skew. Each lane tree must meet the same figures. A project script measures
  insertion, skew and slew at each clock pin, macros included, at each corner.
* Lane words arrive at 346.8 MHz at most, and each channel is offered a word in
  30.8% of core cycles. The workload run prints this figure as ``FIGURE
  accept_pct``, and the limit is 30.5%.
* SLVT cells are at most 25% of all cells.
* Static IR drop is at most 3% of each rail, at the workload's power plus the stated
  SRAM powers.
* The first placement is judged at global placement against about 5% of the period
  (44 ps) at the slow corner, with scan flops, clock gates, OCV and uncertainty
  included. Run r02 had +79.6 ps.

Verification
------------

The self-checking top-level testbench ``cbr_demap_tb`` is written from this
specification and the ports-and-registers note, by someone other than the RTL's
author, against a reference model that also writes the test cases in
``tests/cases``. It plays the case files into the lanes, acts as the only other node
on the ring and compares every client bit on each enabled channel. Bring-up reads ID
in the first ring cycle after reset and then writes CTRL and LANE_EN, each channel's
configuration (LOOP_GAIN 0F, so KP 15 and KI 0) and CHAN_EN. The framers therefore
hunt while the channels are configured.

A channel's checker takes the first start candidate that matches 128 output bits and
descrambles FC-1200 output from zero history. Only a disturbance that the run causes
itself (a reset, a loss of frame, or a lane that carries another lane's words) may
move the output to a later candidate, or to an earlier one where the run replays a
lane file or steps lanes back by whole frames (``reset_sweep``, ``resets_all`` and
``bonded_b``). In every cycle the testbench also holds the
outputs to the port rules. Data keeps its last word between valids, the step code
stays 0 before reading starts and moves at most once in 256 cycles, valids never
outrun a pacer model (P += NOMINAL + 8 x code), a disabled channel gives no valid,
and bonded valids and step codes are equal. A run passes only if each enabled
channel compared its minimum number of words (400 to 4,200), and at least 300 more
after each resynchronisation (500 in ``framing``).

Since commit cadfc5a the runs skip what the checks do not need. Each lane starts 64
words before its first frame alignment word, and bonded lanes all skip the same
number of words, which keeps their skew. A run at the case's own lane rates plays
its lanes at 1 ns until they are in frame, and at the case's period from the frame
where the channel starts. Bonded lanes slow down together 300 words before the
frame 0 boundary at which lockstep reading can start, because a deskew queue takes
only half a word per cycle. ``ring``, ``framing`` and ``resets_all`` measure no lane
rate and play the lanes at about 1 ns, with NOMINAL scaled to match. ``reset_sweep``
and ``resets_all`` play them at their own period around each reset alone.

============  ===============  ==================================================  ======
Run           Case             What it adds                                        Result
============  ===============  ==================================================  ======
workload      workload         real clocks and FC-1200 on all lanes, client frame  pass
                               headers at bytes 0, 1, 3 and 2 of the channel
                               word, ``FIGURE accept_pct`` over 6,000 core
                               cycles, power activity
stm64_jc      stm64_jc         334.7 and 346.8 MHz, justification counters from    pass
                               the lane files
bonded_a      bonded_a         2 ns lanes in the order 2, 0, 3, 1, logical lane    pass
                               in LANE_STATUS. Lane 1 first carries the words of
                               lane 0, and deskew must not start (CHAN_STATUS
                               bits 0, 4 and 5 stay 0) until a lane reset gives
                               lane 1 its own words
bonded_b      bonded_b         real clocks with 600 ns of skew and lanes at        pass
                               different phases. The lane that carries logical
                               lane 0 is reset for its minimum length during
                               lockstep reading, the output resumes at a later
                               frame 0, and REALIGN_COUNT reads at least 1 on
                               channel 0 and 0 on channels 1 to 3. A core reset
                               alone for its minimum length follows during
                               lockstep reading, every lane steps back by two
                               frames, the output resumes at a frame 0 after
                               deskew has learned each logical lane again, and
                               REALIGN_COUNT reads 0 on every channel
bonded_c      bonded_c         334.7 MHz for 4,200 words, with the NJO, PJO and    pass
                               JC disagreement counters each at least 1 and
                               equal on all four channels
stress        stress           900 ps lanes (0.99 word per core cycle), lane 3     pass
                               repeating the FC-1200 stream of lane 0, no
                               overflow. Lane 0 carries the words of lane 1 for
                               2,270 words, so channel 0 meets an errored GFP
                               core header, counts it in GFP_HEC_ERR_COUNT and
                               resumes
resets_alone  stm64_jc         two core and three lane resets at minimum length,   pass
                               at different points of a pointer transfer, each
                               with a read right after it, the second core reset
                               with ``scan_mode`` = 1, and a ring reset with a
                               packet in its first cycle, after which every
                               configuration register reads 00
resets_all    workload         while every channel delivers FC-1200, all resets    pass
                               together, then a core reset alone and a reset of
                               lane 3 alone for their minimum length at 346.8
                               MHz, with exact data after each. Every
                               configuration register reads 00 after the resets
                               together, and GFP_HEC_ERR_COUNT reads 0 after the
                               core reset alone and on channel 3 after its lane
                               reset
ring          stm64_jc         register classes, refusals, 02 from a lane or core  pass
                               in reset, malformed frames, packets around ring
                               reset, two register reads back to back, overhead
                               window reads across frame starts that return one
                               frame's bytes, the windows of channels 1 and 2,
                               and justification counters read where the count
                               is exact. Lane 3 is released with its FAS word on
                               the pins and must still be out of frame a frame
                               later. Channel 3 then runs with NOMINAL 0 until
                               FILL reads FF and PI_STEP 7F. Two reads cut by a
                               core reset just after the request leaves the node
                               return 02
framing       framing          OOF and FAS error counts against a reference        pass
                               framer, LANE_STATUS out of frame, data before and
                               after the loss of frame, output that resumes no
                               earlier than the lane regains frame, and the
                               overhead windows of channels 2 and 3 (channel 2
                               at its errored FAS frame and the next)
rate_loop     workload lane 0  lanes at +100 and -1,900 ppm, with the step code    pass
                               trend over 16,000 core cycles compared
reset_sweep   stm64_jc         lane, core and all resets at minimum length,        pass
                               started in every core cycle of a pointer transfer
                               (see below), each lane and core reset cutting a
                               status read at another ring cycle of its
                               handshake, and a read in the first ring cycle
                               after each reset. Ring resets alone at minimum
                               length in each ring cycle of a lane read, a core
                               read and two configuration writes
============  ===============  ==================================================  ======

In ``reset_sweep`` the lanes run at 1 ns between resets and at their own period
(2.988 ns on lanes 0 and 1, 2.884 ns on lanes 2 and 3) from shortly before each
reset until it ends, so every reset has its minimum length at a clock inside the
range. A start is counted from the edge at which the testbench drives a chosen lane
word. That word is written into the elastic buffer on the seventh lane edge, the core
sees its write pointer and reads it three to four core cycles later, and the read
pointer is back on the lane side by the tenth edge. With the three lane edges that a
lane reset needs to stop the writer and one cycle of margin, we take the transfer
window to be 14 lane cycles (45 to 47 core cycles). Every lane cycle of the window
holds the next word at the same stage. Starts that lie less than one core cycle
apart across a whole lane cycle therefore place a reset edge in every core cycle of
the window.

============  =====  =====================================================  =========================
Reset         Count  Starts                                                 Read cut by the reset
============  =====  =====================================================  =========================
lane alone    20     lane N at 12N + 0.75k core cycles after a word of its  LANE_STATUS of that lane,
                     own (k = 0 to 4), the lanes in turn                    ring cycles 0 to 19
core alone    8      12 core cycles after the frame alignment word of lane  CHAN_STATUS of channels 0
                     0 or lane 2 in turn, then one lane cycle and 0.84      to 3 in turn, ring cycles
                     core cycles later at each turn of that lane            5 to 12
ring alone    36     ring cycle k of a packet train (k = 0 to 35), lanes    all four packets of the
                     0 to 3 and channels 0 to 3 in turn                     train
all together  5      26 + 0.75k core cycles after a word of lane 0 and,     none (ring reset)
                     within 0.06 core cycles, after a word of lane 2
============  =====  =====================================================  =========================

Lanes 0 and 1, and lanes 2 and 3, share their edges through the core and all-reset
sweeps, so those starts hold for all four lanes. Within a lane cycle the starts of
each lane lie at most 0.84 core cycles apart for each kind of reset. A ring cycle
counts from the edge after which the testbench drives the first byte of the read,
or of the train.

After a lane reset the lane replays its file from the frame before its first
IN_FRAME word, and a core reset makes every lane step back by whole frames, which
keeps it in frame. The checks are:

* After each reset every channel must resume at a start candidate and match from
  there. The core reset starts follow the frame alignment word of lane 0 or 2
  through its transfer, so its channel must wait for the next frame. A reader that
  kept a stale word would start it early.
* A read cut by the reset returns the value before or after the reset with status
  01, or 00 with status 02. The last answer of the domain before the reset
  (EB_OVERFLOW_COUNT 00, or FILL) is no such value, so a stale answer shows.
* The read in the first ring cycle after the reset returns 01 and the reset value
  (LANE_STATUS 02, CHAN_STATUS 00, or 01 once the channel's lane has driven a frame
  alignment word after the reset began), and no reply follows it.
* At the end every lane is in frame with zero counters, including
  EB_OVERFLOW_COUNT, which is also read before each lane reset.

Reads cut at ring cycles 0 to 10 of a lane read and 5 to 10 of a core read returned
02, and later ones the value before the reset. Every read in the first ring cycle
after a reset returned 01 with the reset value.

Ring resets alone come after the lane resets. Each is asserted for 16 ring cycles
from cycle k of a train of four packets, six cycles apart: a read of LANE_STATUS of
one lane, a read of byte 0 of the overhead window of one channel, and writes of 0F
to LANE_EN and CHAN_EN. The testbench stands for a node upstream that is in reset
too, so the train stops where the reset starts. A packet is taken five cycles after
its first byte and its last byte leaves 17 cycles after it, so k = 0 to 35 places a
reset in each of cycles 0 to 17 of every packet. Every overhead window must first
read F6 at byte 0, which it must do within two frames of its channel's start. The
first ring reset comes while every channel delivers. The checks are:

* A byte that enters in cycle e of the train leaves the node only if e + 12 <= k,
  so the reply to packet j shows exactly min(5, k - 11 - 6j) bytes, or none. They
  are the bytes of the normal reply: hop FF, command, address, DATA (in frame or
  out of frame for LANE_STATUS, F6 for the window, 0F for a write) and status 01.
* From the first cycle after the reset, reads of EB_OVERFLOW_COUNT of the lane,
  REALIGN_COUNT of the channel, LANE_EN and CHAN_EN return 01 with 00, and no other
  reply comes. A stale answer of either domain (LANE_STATUS or F6) would show.
* No channel gives a valid from the first reset on. A CHAN_EN write that a late
  reset lets through enables channels with NOMINAL 0, which never tick.
* At the end the lanes step back to their first frame, the device is configured
  again, and every channel must resume at a start candidate and match.

LANE_STATUS is only held to in frame or out of frame here, because this
specification does not say whether a disabled lane keeps its frame. Every reply
showed the predicted number of bytes, none for k up to 11, and every read after a
ring reset returned 01 with 00.

``reset_sweep`` came after the sign-off run below. In three bench checks of all
twelve runs (``signoff run --only lock,design,bench``, once with ``mutants``) every
run passed, ``reset_sweep`` took 6.9 to 8.4 s and the twelve runs 25.9 to 30.3 s of
simulation. Coverage stayed at 1,227 of 1,235 lines and 549 of 552 branches, and the
mutant check caught 29 of 30 and 18 of 20 of its mutants, the same three surviving
as below. On a scratch copy of the RTL
whose elastic-buffer reader does not discard after a core reset, ``reset_sweep``
failed while ``resets_alone`` and ``resets_all`` passed::

    BENCH FAIL reset_sweep: read of 090 in the first ring cycle after the reset returned 01 status 01 at 21938.6 ns

``bonded_b`` and ``resets_all`` hold the resets alone in bonded mode and with
FC-1200 traffic. In ``bonded_b`` the lane reset lasts its minimum length (16 cycles
at 346.8 MHz) and ends at least 24 words before the lane's next frame alignment
word. The core reset alone that follows starts while no lane is within 80 words of
its frame alignment word, and 4.4 ns into it every lane steps back by 8,160 words.
The lanes run at 1 ns until 300 words before the first frame 0 boundary that
follows a frame alignment word of every lane, because deskew must learn each
logical lane again. The output resumed at a frame 0 start candidate, and
REALIGN_COUNT read 1 on channel 0 before the core reset and 0 on every channel at
the end.

``resets_all`` plays the ``workload`` lanes at 1 ns. Its resets together are the
same as before, with the lanes at 1 ns for 16 lane cycles, and the channels resumed
at candidate 6 as before. After its core reset alone every lane steps back by whole
frames as in ``reset_sweep``, and every channel resumed at a start candidate. The
reset of lane 3 alone failed on the RTL frozen at 5f676e0, which is the reason for the
one RTL change since (see RTL freeze)::

    BENCH FAIL channel 3: output word 1564 (expected word at bit 241408): expected 19a3c66d actual 2c0ab500, first difference at bit 2, no later start candidate follows the mismatch

In a trial run whose checker could skip output, a lane 3 reset 660 words into a
client frame was followed, about 0.2 us after the lane's IN_FRAME word, by 1,584
words that completed that client frame, which is too early for a new GFP hunt. The
FC-1200 path was cleared only by core reset and by disable, so GFP delineation kept
SYNC and its place in the client frame while its channel dropped out on words with
``in_frame`` = 0. With the change the run passes.

Each addition was seen failing on a scratch copy of the RTL with one fault planted:

* A reading-started flag of channels 1 to 3 that core reset does not clear, in the
  core status reads. ``reset_sweep`` failed at the first core reset that cut a read
  of channel 1::

      BENCH FAIL reset_sweep: read of 0b0 in the first ring cycle after the reset returned 20 status 01 at 15558.6 ns

* LANE_EN and CHAN_EN that ring reset does not clear. ``reset_sweep`` failed at its
  first ring reset::

      BENCH FAIL reset_sweep: ring reset in cycle 0 of the train: read of 002 after the reset returned 5 bytes ff00020f01 at 93013.6 ns

* REALIGN_COUNT cleared while BONDED is 0 instead of by core reset. ``bonded_b``
  failed after its core reset, and ``bonded_a`` passed::

      BENCH FAIL bonded_b: REALIGN_COUNT reads 1 without a disturbance at 34238.6 ns

``resets_all`` failed on the RTL of 5f676e0 at the lane reset that it was extended for.
Request toggles of the ring that keep their state through ring reset, and node
packet slots that keep theirs, passed ``reset_sweep`` on scratch copies, and so
did an FC-1200 path that core reset does not clear in ``resets_all``, and deskew
queues that keep their logical lane through core reset in ``bonded_b``. They change
nothing at the ports: the 16-cycle ring reset outlasts every handshake and slot,
the channel enable falls during a core reset and clears the FC-1200 path, and the
deskew mode register falls during a core reset and clears the queues.

With the RTL change every run passes. Its check on the RTL change (``signoff run
--only lock,design,bench,coverage,mutants``, with a detailed route running beside it)
took 29.5 s of simulation, where the runs before this revision took 26.9 s, and gave
1,227 of 1,235 lines, 549 of 552 branches, and 29 of 30 and 18 of 20 mutants, the same
three surviving as below. Simulated time grows from 435 us to 483 us. A bench check
of the same runs on a machine loaded by a detailed route and two timing sessions took
41.6 s. In a first order of
``resets_all``, whose resets together made every lane replay its file, the mutant
of GFP delineation that trusts the x^43 history at once survived, because no hunt
then started on an idle frame. The resets together therefore stay as they were.

All eleven runs pass in the sign-off run on the content of commit f2e79e5
(``signoff run --only lock,design,bench,coverage,mutants``), which gave the figures
below. Commit cadfc5a had cut the simulation time of the runs from 34.1 s to
18.3 s, and the checks added up to f2e79e5 brought it to 26.5 s, inside the 40 s that
sign-off allows the runs together. In ``rate_loop`` of that run the step codes of
the fast lanes moved 5.0 and 4.9 more than those of the slow lanes, against 4.67
expected, and the run fails below 2.34.

====================================  ======================================
Figure                                Sign-off run at f2e79e5
====================================  ======================================
bench items                           19 of 19
``bench_accept_pct``                  30.82 (1,849 words in 6,000 cycles)
simulation time of the 11 runs        26.5 s
bench check with its Verilator build  92 s
line coverage                         99.35% (1,227 of 1,235, at least 90%)
branch coverage                       99.46% (549 of 552, at least 90%)
mutants caught                        29 of 30 (at least 26)
mutants caught in control logic       18 of 20 (at least 14)
====================================  ======================================

The lines and branches left uncovered are a framer in PRESYNC that misses the frame
alignment word and returns to HUNT, an elastic-buffer overflow, and an overhead
snapshot in the same cycle as a bank swap. No run causes them.

The mutant check has run past its baseline since commit 5f676e0. Yosys writes a
variable part-select on the left-hand side as a part-select with a negative base,
which the check's simulator (Verilator 5.046) reads as 0, so channel fields of the
ring register file did not hold what was written. The register file now writes
each field through a constant select. Three mutants survive:

========================================  ==========================================
Surviving mutant                          Why no run catches it
========================================  ==========================================
bit 4 of the fill of channel 1 held at 0  The testbench knows the fill exactly only
                                          when the buffer is full, so it reads FILL
                                          only then (channel 3 in ``ring``).
FC-1200 input FIFO write pointer reset    Every word leaves the FIFO four reads
to 4 (channels 0 and 2, control logic)    late, behind four stale words, and the
                                          output is otherwise unchanged. The
                                          specification gives no latency from lane
                                          to client.
========================================  ==========================================

Each drop-out that a run causes is followed by restart checks, written from the start
rules and the client buffer rules of the ports-and-registers note. No valid of the cut
run may follow the drop-out, CHAN_STATUS reads 0 in bits 0 and 5 during the outage,
and the step code stays 0 until reading starts again. FILL must read 448 to 576 words
(70 to 90) as reading of the new run starts, the first word read must begin at a start
candidate, and the output must match from there. Some valids later CHAN_STATUS shows no
underflow, FILL lies between 384 and 640 words and the step code between -64 and 63.
The checks follow the lane resets of ``resets_alone`` and ``resets_all``, the loss of
frame in ``framing``, the GFP-only loss of SYNC in ``resets_all`` and the deskew
realignment of ``bonded_b``. In ``bonded_b`` all four channels are watched, because
channel 0's buffer and loop pace them, and the checks add no simulated time.

After GFP alone has left SYNC the rescrambler goes on from blocks that the buffer
emptied at the drop-out, so no client descrambler can decode the first 58 scrambled
payload bits of the new run. For that restart the checker requires the sync header of
a start candidate in the first output bit after the outage, leaves those 58 bits
uncompared, and compares every later bit with the history taken from the output, as
the client does. The first block must not decode from zero history, because the
history goes on. A checker that may skip output searches again from its last compared
bit, also after its expected stream has ended.

We saw the new checks fail on scratch copies. A stale word forced onto channel 2 in
the first valid after the outage gave::

    BENCH FAIL resets_all: channel 2: the new run starts at output bit 440832, but reading after the outage started at bit 369024 at 49015.8 ns

A rescrambler cleared while GFP is out of SYNC gave::

    BENCH FAIL resets_all: channel 2: the first block after GFP regained SYNC descrambles from zero history, so the x^58 history did not go on at 46736.1 ns

An output gearbox cleared only by reset and disable passed, because every GFP frame is
71,808 bits, a whole number of words at either width, so the gearbox is empty when GFP
leaves SYNC in this run.

Two checks hold reset values that the data compare cannot see. Bring-up writes every
configuration field, so a field that ring reset leaves alone changes no output. After
the ring reset of ``resets_alone`` and after the resets together of ``resets_all``,
CTRL, LANE_EN, CHAN_EN and each channel's CHAN_CFG, NOMINAL and LOOP_GAIN must
therefore read 00 before they are written again. Each restart makes GFP hunt,
and a hunt counts no header error, so in ``resets_all`` GFP_HEC_ERR_COUNT must read 0
on every channel once the output has resumed after the core reset alone, and on
channel 3 after its lane reset. Channels 0 and 1 are not judged at the end of the run,
because lanes 0 and 1 drive 0 after their files end, which a channel in SYNC can count
as an errored header.

On scratch copies of the RTL with one fault planted, these checks failed:

* CHAN_CFG that ring reset does not clear::

      BENCH FAIL resets_all: channel 0 CHAN_CFG after the resets together: register 080 reads 01, expected 00 under mask ff at 10146.1 ns

* NOMINAL that ring reset does not clear, in both runs::

      BENCH FAIL resets_alone: channel 0 NOMINAL byte 0 after ring reset alone: register 081 reads af, expected 00 under mask ff at 50391.1 ns

* GFP delineation whose state a core reset, a disable or a restart does not return to
  HUNT. It stays in SYNC with its header position cleared, so the first word of the
  new run is checked as a header, fails and is counted::

      BENCH FAIL resets_all: channel 0 GFP_HEC_ERR_COUNT reads 1 without a disturbance at 30636.1 ns

  Without the check after the core reset, the check at the end failed::

      BENCH FAIL resets_all: channel 3 GFP_HEC_ERR_COUNT reads 2 without a disturbance at 49246.1 ns

With both checks in,
``signoff run --only lock,design,bench,coverage,mutants`` on commit f7794f0 passed
20 of 20 bench items with 18.7 s of simulation, 1,237 of 1,245 lines, 559 of 562
branches, and 29 of 30 and 18 of 20 mutants, the three survivors listed above.

``make bench-extra`` builds two more benches with Verilator and runs what sign-off
cannot hold. The first holds the ``bonded_enable_tb`` wrapper at 32 bits. The second
holds ``cut_word_tb`` with the design at ``CHANNEL_WIDTH`` = 16, set through the
macro ``BENCH_CHANNEL_WIDTH`` because a netlist has no parameter. The wrapper counts
the 16-bit pieces that the cut run writes into the client buffer and fails unless the
cut ends inside a 32-bit word (6,567 pieces). The old RTL below is that of 837568b
with the fixed-stuff columns of 2d85989.

====================  =====  ==========================================  ======  ===================================
Run                   Width  What it adds                                Result  Old RTL
====================  =====  ==========================================  ======  ===================================
``bonded_c``          32     channel 3's synchronized enable held back   pass    output word 1613 expected 0a7e89b2,
                             one core cycle at a frame start (a force)           actual f50a7e89
``framing``           32     random words after a lane reset, LOF due    pass    a word of the cut run after the
``+lof_noise=1``             at the 1,003,680th word outside IN_FRAME            drop-out, at the earlier restart
                                                                                 check
``framing``           32     the same with a lone F6F6F628 every 5,000   pass    as above
``+lof_noise=2``             to 60,000 words
``workload +cut``     32     lane 1 reset for 16 of its own cycles in    pass    a word of the cut run 0.2 ns after
                             mid-run, lanes at their own rate                    the drop-out
``workload +cut``     16     the same, with the cut inside a 32-bit      pass    as above
                             word
``resets_alone``      16     the STM-64 resets and restarts              pass    a word of the cut run 0.6 ns after
                                                                                 the drop-out
====================  =====  ==========================================  ======  ===================================

With only the LOF counter of 837568b both LOF runs failed as they should::

    BENCH FAIL framing: lane 0 LANE_STATUS 1003287 words outside IN_FRAME: register 010 reads 06, expected 02 under mask 07 at 1043996.1 ns

With only the staging index of 837568b, which restart does not clear, the cut at 16 bits
failed on the first word of the new run, whose first half was the stale half word::

    BENCH FAIL channel 1: output word 2739 (expected word at bit 159456): expected 5d23b563 actual e186a462, first difference at bit 0, no later start candidate follows the mismatch

On the old RTL four sign-off runs fail at the restart checks: ``resets_alone``,
``resets_all`` and ``framing`` on a word of the cut run after the drop-out, and
``bonded_b`` on a step code of 03 during the outage of the realignment. On the
repaired RTL all twelve pass (``signoff run --only lock,design,bench``). Their
simulated time is the same as before the restart checks (521 us against 523 us for
the runs of 2d85989, whose ``resets_all`` stopped at its failure), and sign-off gave
25.9 s of simulation against 24.7 s for the runs of 2d85989 just after it, on a
machine loaded by a layout flow.

Known weaknesses:

* ``resets_all``, ``reset_sweep`` and ``bonded_b`` start from running traffic, not
  from a random start state. Sign-off's gate-level simulation runs every run from
  three random starts and from all ones.
* ``reset_sweep`` runs in independent mode on STM-64 lanes only. The bonded and
  FC-1200 resets alone (``bonded_b``, ``resets_all``) are single starts, not swept
  over a transfer. The all-reset starts of ``reset_sweep`` are not timed from a
  frame alignment word, so a stale word from before such a reset shows only if it
  starts a frame. A lane reset that zeroes the write pointer alone passes the run,
  because the reader discards up to the zeroed pointer as this specification
  allows.
* The ring resets of ``reset_sweep`` cut packets whose node upstream is in reset
  too. Packets that start during a ring reset are sent only in ``ring``.
* The reset value of a client field other than STM-64 is read only after the resets
  together of ``resets_all``, the one run with a ring reset while a channel is set to
  FC-1200, not after a ring reset alone. GFP delineation that keeps SYNC through a
  reset shows only in GFP_HEC_ERR_COUNT, and only where the first word of the new run
  is not a header. From the RTL, that fault would also hold CHAN_STATUS bit 1 at 1
  from the reset or disable until the first word of the new run, and no run reads the
  bit then.
* The ECO stage mends setup and hold by threshold-voltage swaps only. Its repairs with
  new cells (``ECO_ROUTE = 1``) make the router lay every net again, a whole detailed
  route of about 38 GB, and on r13's database both attempts stopped with DRT-1231 at
  one flop input in the third pass (run r15). A repair that needs new cells is made by
  a new run of the flow.
* The cut at 16 bits is a lane reset only. Five errored FAS words are not tried there,
  because the ``workload`` lane files hold six frames, and the errored FAS words and the
  return to IN_FRAME need seven after the channel starts. The cut falls inside a 32-bit
  word for the timing of this run, which the wrapper checks, not by construction.
* No run has a loss of frame on an FC-1200 lane without a reset. It drops the
  channel out as the lane reset of ``resets_all`` does, and takes the same restart.
* The runs took 29.0 s of simulation in the release run of r19, but a heavily loaded
  machine can push them over the 40 s that sign-off asks of them together (41.6 s
  once, with the runs of f734515).
* The bonded justification counters and REALIGN_COUNT are checked against lower
  bounds, not exact counts.
* The reads cut by a core reset and the release of lane 3 with its FAS word on the
  pins depend on exact ring and lane timing. They must be aimed again when the
  node's delay or the lane timing changes.
* Lanes lock at 1 ns (900 ps in ``stress``), outside the lane clock range of 334.7
  to 346.8 MHz. Only ``workload``, ``stm64_jc``, ``bonded_b``, ``bonded_c``,
  ``resets_alone`` and ``rate_loop`` then move to rates inside the range, and
  ``reset_sweep`` around each reset.
* Gate-level simulation ran in sign-off on the synthesized netlist and the final
  netlists of r06, r10 and r12 (22 of 22 items, the eleven runs before
  ``reset_sweep``) and of r13 (24 of 24, all twelve runs), each run from three random
  starts and from all ones, and on the r08 clock tree netlist. It holds ``scan_en``
  at 0. On r16 (RTL of f734515) and on r19 (the repaired RTL of 2d85989) it passed
  24 of 24. With the reset-value checks of f7794f0 it passed 24 of 24 on r20, whose
  database repeats r19's.

The four-state simulation (``make four-state``, run in CI) plays the ``stress`` case
in Icarus. Every reset is held for its minimum length from the first clock edge.
From the release of the last one, every channel output, both ring outputs and
``scan_out`` must be free of x and z at each core and ring clock edge, through
configuration, 64 words on every channel, and a core, a lane and a ring reset
alone. It passed at commits 5f676e0 and f2e79e5. On a scratch copy without the
reset of the client buffer's output data it failed, as it should::

    FOUR-STATE FAIL: chan0_data is xxxxxxxx at 79.776 ns

The scan shift simulation (``make scan-check``) passed through every chain of the
r03 placed netlist and of the r06 final netlist. The Gray pointer report is given
under Crossings.

The clock script (``make clock-report``) runs one OpenROAD session for each mode and
corner. It reads every register and SRAM clock pin, traces each back through the
tree to its port, and gives the insertion delay and skew of each clock, split into
free, gated and SRAM sinks, the slew at every pin of the tree and the slack of each
clock. Each pin is read at its early and late arrival with the constraints' derates
and driving cells. The insertion delay is the latest late arrival, and the skew runs
from the earliest early arrival to it, so it holds the whole OCV spread with no credit
for the shared part of the tree. The script fails where the insertion delay of
``core_clk`` or a lane clock is over 350 ps or its skew over 80 ps. The constraints set no clock-path slew limit, so the
worst tree slew is reported and not judged. On the routed r06 database, whose tree
is the stock one, it failed as it should (``core_clk`` 330.1 to 409.0 ps at SS), and
the worst tree slew was 99.5 ps at the root buffer. Judged on early and late arrivals,
it failed again on the clock tree database of the r18 trial with the RTL's clock gates
(``core_clk`` insertion delay 382.7 ps and skew 82.1 ps at SS, placement parasitics).

The east-edge hold case of the design review (S3) is covered by sign-off's own port
timing. The output delay of ``chan*`` counts from the mean core clock arrival at the
output registers at each corner, for setup and for hold, which is the capture of the
client PHY with a clock delayed by the balanced latency. The sign-off items are
``output_hold/func/ss`` and ``output_hold/func/ff`` with the setup items beside them,
so no project script repeats them.

RTL freeze
----------

RTL freeze was declared on the RTL of commit 5f676e0. The RTL has changed since only
for these repairs, each with its testbench check (see Verification):

* The FC-1200 path of a channel is cleared in the cycle that carries the first word of
  each run (``restart`` of ``fc_path``, from ``class_begin`` of ``chan_demap``).
* The fixed stuff of OPU2 and OPU3 is dropped at G.709's columns, lane words 476 to
  479 and OTU3 blocks 79 and 159.
* The client buffer, pacer and rate loop are held clear while the channel's run is
  stopped (``out_run`` of ``chan_demap``, which also needs GFP in SYNC for FC-1200
  and falls as soon as the core sees a reset of a feeding lane), and the FC-1200
  output gearbox is held empty while GFP is out of SYNC.
* LOF counts lane words outside IN_FRAME.
* In bonded mode the four channels take channel 0's synchronized enable.

The RTL is frozen again at commit 2d85989, from which r19 was built (81,411
synthesized cells).

``CHANNEL_WIDTH`` is 32. The outline is fixed with it: a die of 159.84 um x
254.88 um with the core 1.08 um inside (157.68 um x 252.72 um, four stripes of
63.18 um), which is what the sizing rule above gives for the netlist of 5f676e0. Run r08
placed it at 53.1% utilization. ``floorplan.py`` now holds these figures and prints
a note when a netlist would want another width. Coverage runs in CI.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes from the block into
``build/cbr_demap/handoff``. It reads the final database (``6_final``) unless
``REPORT_STAGE`` names another one, and it fails when any file below is missing or
empty or when one of the reports fails.

====================================  ==========================================  ==========================================
File                                  Content                                     How it is made
====================================  ==========================================  ==========================================
``cbr_demap.gds``                     layout                                      copy of the flow's ``6_final.gds``
``cbr_demap.lef``                     abstract with the outline, the signal pins  ``write_abstract_lef
                                      on M4 and M5, the supply pins on M9, and    -bloat_occupied_layers``
                                      M1 to M9 blocked over the whole block
``cbr_demap.v``                       netlist without taps, fillers and decaps    ``write_verilog -remove_cells``
``cbr_demap.spef``                    parasitics of every net                     ``extract_parasitics`` with the kit's
                                                                                  extraction rules, then ``write_spef``
``cbr_demap_slow.lib``                timing model at SS, 0.63 V, 100 C           ``write_timing_model`` in ``func`` mode,
                                      (library ``cbr_demap_slow``)                slow corner loaded alone
``cbr_demap_fast.lib``                timing model at FF, 0.77 V, 0 C             ``write_timing_model`` in ``func`` mode,
                                      (library ``cbr_demap_fast``)                fast corner loaded alone
``cbr_demap_func.sdc``                functional constraints                      copy of ``constraints/``
``cbr_demap_shift.sdc``               scan shift constraints                      copy of ``constraints/``
``cbr_demap_gray_CORNER.txt``         worst bit and spread of each of the eight   ``flow/gray_report.tcl`` on the same
                                      Gray pointer buses, then the delay and      database and ``cbr_demap.spef``, one
                                      arrivals of every bit (``slow``, ``fast``)  corner a session
``cbr_demap_clock_MODE_CORNER.txt``   insertion delay and skew of every clock,    ``flow/clock_report.tcl`` on the same
                                      the worst tree slew and the slack of each   database and ``cbr_demap.spef``, one
                                      clock (``func``, ``shift``)                 mode and corner a session
====================================  ==========================================  ==========================================

Each timing model is written in an OpenROAD session that loads one corner, because
with both corners loaded the fast model takes the slow clock-to-output and hides
hold misses at the top. The session reads the functional constraints, propagates
the clocks and extracts the parasitics of the routed database. Each clock pin then
carries its insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. Each data input has setup and hold arcs to its clock, and each output a
clock-to-output arc as a table over the load. An earlier stage is read with the
estimated parasitics of the other reports and gives no SPEF, so the target fails
there.

* The driving cells of the functional constraints are left out, because
  ``write_timing_model`` adds the clock port's driver to every arc. A later
  ``set_input_transition`` or ``set_drive`` does not replace a driving cell in
  OpenSTA, so the script reads a copy of the constraints without that line.
* The arcs carry no derate, although the session reads the derates of the sign-off
  constraints. The top must apply its own (5% on cells and nets, 10% on the SRAMs).
* Each output has a single clock-to-output arc, from the late path, and the top
  reads it for hold as well. At the receiver that is later than the flat block's
  early arrival (see Model comparison below).
* ``scan_en`` and ``scan_mode`` are held at 0 in ``func`` mode and have no arcs.
  The lane and core reset pins have setup arcs only, since their hold paths are
  false. No model is written for shift mode.
* ``VDD`` and ``VSS`` appear in the models as plain inputs without arcs, because
  ``write_timing_model`` writes no supply pins.
* The constraint copies source the port budget procedures of the sign-off
  installation, as the originals do.

On the final database of run r06 (``make handoff``, four threads) the target wrote
all eight views and passed in 13 minutes: a GDS of 129 MB, a SPEF of 151 MB, and
timing models whose ``core_clk`` pin carries a minimum clock tree path of 288.1 ps
(rise) and 312.0 ps (fall) at SS and 180.5 ps and 187.3 ps at FF, for r06's stock
tree. Earlier trials on the r06 routed database before its final stage and on the
r08 clock tree database failed, as they should, on the views that those stages lack.

The Gray pointer and clock reports of the hand-off are the project scripts of
Crossings and Clock, cell and supply. They run after the views, on the same
database, and read ``cbr_demap.spef`` instead of extracting again, one corner (and
mode) a session. All of them run before the verdict. The Gray report fails when one
of the 48 pointer bits of the eight buses is missing, and the clock report when
``core_clk``, a lane clock or ``ring_clk`` is not defined or reaches no sink. The
constraints define no generated clock, so the sinks behind the clock gates are given
in the ``gated_ps`` column of their clock.

On the final database of run r13 (``make -o final handoff NUM_CORES=2`` on a copy)
the target wrote all fourteen files and passed in 28 minutes 44 seconds. Both Gray
reports and all four clock reports passed, with the same bus figures as r13's own
reports, which extract the parasitics again.

==========  ======  ==================  ==================  ======================
Corner      Mode    Worst Gray bus      Worst Gray spread   ``core_clk`` insertion
==========  ======  ==================  ==================  ======================
SS          func    150.7 ps (lane 3    32.4 ps (lane 3     291.2 to 320.3 ps
                    read)               read)
FF          func    77.5 ps (lane 3     15.8 ps (lane 3     193.4 to 221.0 ps
                    read)               read)
==========  ======  ==================  ==================  ======================

The shift mode gave the same insertion delays as ``func`` at both corners. The r13
models carry a ``core_clk`` clock tree path of 273.1 ps (minimum, rise) to 318.7 ps
(maximum, rise) at SS and 184.7 ps to 220.1 ps at FF.

Model comparison
~~~~~~~~~~~~~~~~

``make model-compare`` runs after ``make handoff``. For each corner it times the
flat block (the database with ``cbr_demap.spef``), and then the timing model with
the abstract in a wrapper netlist of one instance. Both sessions take the clocks,
case analysis and loads of the functional constraints, with propagated clocks, zero
external delays on the compared ports and no uncertainty. The flat block also takes
the derates, and it is timed a second time with the driving cells added. The table
goes to ``reports/model_compare_CORNER.txt``, and the target fails when an item
cannot be measured on either side. The differences are reported and not judged.

On run r13 at SS (``make -o final model-compare NUM_CORES=2``, 2 minutes 52
seconds for both corners):

==================================  ========  ========  ==========  ==============
Item                                Model     Flat      Model less  Driving cells
                                    (ps)      (ps)      flat (ps)   add (ps)
==================================  ========  ========  ==========  ==============
``core_clk`` insertion, minimum     273.1     259.4     13.6        8.5
``core_clk`` insertion, maximum     318.7     334.6     -15.9       11.0
``lane0_clk`` insertion, maximum    120.4     126.4     -6.0        22.7
``ring_clk`` insertion, maximum     147.8     155.2     -7.4        27.0
``lane0_data[0]`` setup             19.2      29.7      -10.5       -12.2
``lane0_data[0]`` hold              11.9      22.6      -10.7       16.4
``chan0_data[0]`` output, late      420.5     442.6     -22.1       11.0
``chan0_data[0]`` output, early     416.8     380.7     36.1        8.5
``ring_in_data[0]`` setup           -9.9      2.5       -12.4       -15.9
``ring_out_data[0]`` output, late   345.0     362.6     -17.6       27.0
==================================  ========  ========  ==========  ==============

In every clock row the flat figure is the model's times the derate, to 0.1 ps
(273.1 ps x 0.95 = 259.4 ps, 318.7 ps x 1.05 = 334.6 ps, and 184.7 ps x 0.95 =
175.5 ps at FF), so the model carries no derate. Every port arc of the model is
optimistic against the flat block, by 5.8 to 30.7 ps over both corners, as missing
derates would make it. Output rows give the arrival at the port with the 5 fF
load. The early clock to output of the model is 26.7 to 36.1 ps later than the flat
block's at SS and 15.2 to 21.5 ps at FF, which is optimistic for hold at the
receiver.

The functional constraints set a driving cell (``BUFx4_ASAP7_75t_R``) on every
input, the six clock ports included. A trial model written from the unchanged
constraints on r13 at SS carried clock tree paths 8.7 to 25.7 ps longer than the
hand-off model, setup arcs up to 19.2 ps shorter and hold arcs up to 20.0 ps longer,
and clock-to-output arcs up to 25.7 ps longer. The hand-off models are written
without the driving cells, and their clock tree paths match the flat block without
them.
