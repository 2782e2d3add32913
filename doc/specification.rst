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
with OpenROAD-flow-scripts. It runs its core at 1.125 GHz and holds about 52,000
placed instances (estimate) and 16 SRAM macros. We considered four hardened channel
partitions and rejected them, because bonded mode ties all four lanes together on
the core clock (deskew, 128-bit reassembly and lockstep demap).

Formats, ports, registers, reset behaviour and the outcome of conflicts are given in
the companion note *cbr_demap ports and registers*. This note covers the structure,
the floorplan, the clocks and the budgets. Nothing has been synthesized, placed or
simulated yet. The figures below are estimates, derived as shown, or values read
from the kit's LEF and Liberty files.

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
  repair. In ``func`` both pins are 0.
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
quarter of STM-256, 9.95 Gb/s). The value is chosen after the first synthesis to
bring the placed instance count nearest 52,000.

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

Where a stage is narrower than 32 bits or its output grows, a 32-word FIFO in front
of it absorbs a burst of back-to-back words, and the stage sustains at least 1.5
times the fastest client. With ``CHANNEL_WIDTH`` = 16 this is the ``narrow_stage``
gearbox. The FC-1200 path always has one.

FC-1200 path
~~~~~~~~~~~~

The compacted OPU2e payload passes a 32-word ``sync_fifo``, GFP frame delineation,
the x^43 payload descrambler, superblock and 513-bit block extraction, the expander
to 66-bit blocks, the x^58 rescrambler and the output gearbox. The expander sustains
32 x 513 / 528 = 31.1 input bits per cycle. The channel is offered
10.3125 / 1.125 = 9.17 payload bits per cycle and must emit 10.52 / 1.125 = 9.35
client bits per cycle. The margin is more than threefold at 32 bits.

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
and to 200 ps of arrival spread across its bits. A project script measures both on
the routed design.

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

A channel's two banks hold 512 words of 64 bits, or 1,024 words of 32 bits. Reading
starts at half fill, 512 words or 16,384 bits, which leaves the same margin against
underflow and overflow.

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
code. The pipeline below registers the code 7 cycles after the sample, counting the
cycle in which F is loaded as the first. The fill counter in front of it adds one
more cycle between the buffer events and the sample.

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
that launches the request this is 32 ns, inside the 35 ns. The core handshake takes
about 24 ns.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.6 times as tall as it is wide (ORFS ``CORE_ASPECT_RATIO``
1.6) at a starting utilization of 53% of cells and macros. The first estimate is
8,000 um2 of cells and 7,430 um2 of macros
(8 x 16.72 x 42 + 4 x 8.36 x 42 + 4 x 6.08 x 16.8). That needs
15,430 / 0.53 = 29,100 um2, or about 135 um x 216 um. This outline is an estimate,
to be replaced by the first synthesis.

Stripes and columns
~~~~~~~~~~~~~~~~~~~

The core is cut into four horizontal stripes of 54 um, lane and channel 0 at the
south. A 42 um macro with its 2 um halos takes 46 um. Each stripe's four macros sit
in one row, centred, with a 4 um band of rows above and below. The macros and halos
of one stripe take 47.88 + 16 = 63.9 um of the 135 um width. Between two macros
there is either no row at all (the halos abut) or a channel of at least 14 um from
edge to edge, to avoid slivers of rows.

Columns are sized by what they hold, not evenly. The figures below are the first
allocation at the estimated width, from west to east. The first placement's density
map per column replaces them.

==============  ==========  ========================================================================
Column          Width (um)  Contents
==============  ==========  ========================================================================
lane            12          input registers, framer, descrambler, elastic-buffer write side, read
                            pointer logic and both pointer synchronizers
elastic buffer  10.08       ``fakeregfile_32x46``, pins west, halos abutting the deskew RAM's
deskew RAM      12.36       ``fakeram7_256x32``, mirrored so that its pins face east
demap           43.1        deskew queue control, channel demap, FC-1200 path, rate loop, the
                            channel's share of the corner turn
client bank 0   20.72       ``fakeram_256x64``, mirrored so that its pins face the bank channel
bank channel    10          bank mux, write staging and holding register (14 um edge to edge)
client bank 1   20.72       ``fakeram_256x64``, pins west, facing the bank channel
output          6           the 41 output registers of the channel
==============  ==========  ========================================================================

Both elastic-buffer ports have their pins on the west edge. The core-side read logic
and the two Gray synchronizers sit in the lane column next to the write side. That
keeps each Gray bus within a few microns. The deskew RAM is mirrored because the
logic that writes and reads it is in the demap column, and its halo then abuts the
elastic buffer's with no row between them. This arrangement gives the demap column
43 um, above the 35 um it needs.

Macros face the logic that drives them and are placed by script from the stripe
geometry, on the placement grid. The reassembly mux and corner turn sit in the demap
column on the boundary between stripes 1 and 2, so that no lane is more than two
stripes from it. The ring node runs along the north edge of stripe 3, and its
register file sits in the demap column of that stripe.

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

The core clock enters at the south centre and runs on M7 with a non-default rule. A
balanced trunk reaches the core centre (108 um) and splits along the vertical centre
line, first to the middle of each stripe pair (54 um) and then to a tap in the
middle of each stripe (27 um). Each tap sees 189 um of trunk with equal buffering.
The tree builder finishes the leaves below the taps.

Each of the 20 SRAM clock pins (16 on ``core_clk``, 4 on the lane clocks) has a
clock buffer beside the pin, built as a tree sink and balanced with the flops. This
keeps the 25 fF macro pin off the leaves that drive flops. The output registers of
the east edge get a separate branch, balanced to 300 ps (see Port budgets). Each
lane clock enters at its stripe's west edge and clocks only the lane column.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails,
M5 and M6 stripes that step down to the rails and run over the macros (whose supply
pins are on M4), and M8 and M9 straps. The power pins are on M9.

The feed points for IR analysis are the chip's bumps, taken as a 50 um grid for each
rail with VSS offset by 25 um from VDD. Each bump is a 16 um pad that lands on the
M9 straps under it. Because the block's position under the bump grid is not known
yet, the M9 straps of each rail are spaced closer than 16 um less the strap width,
so that each pad covers a strap of its rail. The outline holds about 11 bumps per
rail.

Power and IR estimate
~~~~~~~~~~~~~~~~~~~~~

The first estimate is 60 to 80 mW at the typical corner. The SRAMs take 38 mW at the
stated macro powers (8 x 3 + 4 x 2 + 4 x 1.5 = 38 mW). The remaining 22 to 42 mW for
logic and clock tree is an allowance, not the result of a run. Over 135 um x 216 um
(0.0292 mm2) the block averages 2.1 to 2.7 W/mm2, and the SRAMs alone are 1.3 W/mm2.
A client bank pair with its channel (43.4 um x 42 um) dissipates 6 mW of SRAM power,
3.3 W/mm2, and about 3.5 W/mm2 with its staging and mux logic. These are the hot
spots, and the M5, M6 and M8 pitch is halved over each bank pair.

At 0.7 V the block draws 86 to 114 mA, about 10 mA per bump. The limit is 3% of each
rail (21 mV at 0.7 V, 19 mV at 0.63 V). The bumps feed the block's M9 directly, and
no drop of a parent grid is added to the block's. The first workload run on the
placed netlist replaces this estimate.

Budgets
-------

Port budgets
~~~~~~~~~~~~

On the east edge the block's check captures at the ``core_clk`` port edge with no
latency. Data must reach the pin 888.88 - 26.67 - 400 = 462 ps after that edge. A
tree at the full 350 ps insertion delay, plus 5% OCV, would use 368 ps and leave 94
ps. A ``DFFHQNx1_ASAP7_75t_R`` driving 5.76 fF takes about 115 ps from clock to
output at SS in the kit's Liberty, and that path would fail.

* The output registers get a separate clock branch at 300 ps at SS (315 ps with
  OCV), which leaves 147 ps for clock to output (about 115 ps) and the pin wire. The
  rest of the tree stays within 300 to 350 ps, inside the 80 ps skew limit.
* The top balances the PHY's clock to the block's published insertion delay. The
  real capture edge is later than the block's check assumes. For hold this is the
  dangerous direction. A project script, the east-edge hold check, captures
  ``chan*`` with a clock delayed by the balanced latency at each corner, with 0 ns
  minimum output delay and 8 ps of uncertainty. The output branch may lead the
  balanced latency by no more than the flop's clock to output at FF (about 55 ps)
  less 8 ps. The 50 ps lead at SS shrinks at FF, and we expect no hold repair there
  (estimate).

On the west edge, lane data arrive 1.15 ns after the lane clock, which leaves
2883.5 - 86.5 - 1150 = 1647 ps plus the lane tree's latency for the input register.
With 0 ns minimum input delay, hold repair must add about the lane tree's FF latency
on the lane inputs, which the setup margin covers. The ring inputs and outputs leave
5000 - 150 - 2500 = 2350 ps.

Clock, cells and supply
~~~~~~~~~~~~~~~~~~~~~~~

* The core tree must reach 16 macros and about 11,000 flops within 350 ps with 80 ps
  of skew. Each lane tree must meet the same figures. A project script measures
  insertion, skew and slew at each clock pin, macros included, at each corner.
* Lane words arrive at 346.8 MHz at most, and each channel is offered a word in
  30.8% of core cycles. The workload run prints this figure as ``FIGURE
  accept_pct``, and the limit is 30.5%.
* SLVT cells are at most 25% of all cells.
* Static IR drop is at most 3% of each rail, at the workload's power plus the stated
  SRAM powers.
* The first placement is judged at global placement against about 5% of the period
  at the slow corner, with scan flops, clock gates, OCV and uncertainty included.

Verification
------------

The self-checking top-level testbench is written from this specification and the
ports-and-registers note, by someone other than the RTL's author, against a
reference model that also writes the test cases. None of the runs below has been
made yet, and all of them are planned.

================  =================================  ===============================================
Run               Workload                           Checks
================  =================================  ===============================================
``workload``      FC-1200 on four independent lanes  GFP delineation, both scramblers, 513-bit
                  at 2,884 ps, bit offsets 0, 7, 19  expansion and each client bit. Prints ``FIGURE
                  and 30, six lane frames, JC        accept_pct`` and records the activity for
                  always 00                          power.
``stm64_jc``      STM-64 on four lanes at 2,988 and  JC vote with NJO data (01), PJO stuff (11), 10,
                  2,884 ps, five frames              and one disagreeing copy, with the NJO, PJO and
                                                     disagreement counters
``bonded_a``      STM-256, lane order 2, 0, 3, 1,    logical lane from MFAS, frame numbering,
                  no skew                            reassembly mux
``bonded_b``      STM-256, order 3, 2, 1, 0, skews   600 ns of skew at 346.8 MHz with no word lost
                  of 0, 208, 104 and 50 words
``bonded_c``      STM-256 at 2,988 ps, order 1, 3,   broadcast of the decision from channel 3 and
                  0, 2, skews of 208, 0, 160 and 30  the 16-byte compactor
                  words, JC events
``stress``        FC-1200 on two lanes and STM-64    channel input at close to one word per cycle,
                  on two, lanes at 1,000 ps          FIFOs in front of narrow and growing stages, no
                                                     overflow or underflow
``resets_alone``  each reset alone in mid-traffic,   drain rules, ports during reset, an access in
                  at its minimum length, in each     the first cycle after each reset ends
                  cycle of a pointer and handshake
                  transfer
``resets_all``    all resets together at their       pointers zeroed, clean restart of all lanes and
                  minimum lengths from a random      channels
                  state
``ring``          register traffic during running    register map and access types, status codes,
                  traffic and resets                 malformed packets, a packet in the first cycle
                                                     after ring reset and one across it, a read of a
                                                     domain in reset, the overhead snapshot across a
                                                     bank swap
``framing``       STM-64, lane 0 with five errored   HUNT, PRESYNC and IN_FRAME, OOF and
                  FAS, lane 1 with a 5-bit slip,     re-acquisition, the lane counters
                  lane 2 with one errored FAS, lane
                  3 clean
``rate_loop``     a client offset from NOMINAL on    9-cycle latency, sign and weight of the step
                  one channel, long enough to        code, ticks equal to the sum of NOMINAL plus
                  settle                             eight times the code, saturation, start at half
                                                     fill
================  =================================  ===============================================

Each run compares every output bit from an allowed start point to the end of the
run. Besides the testbench, project scripts cover the scan shift simulation through
all chains, a short four-state simulation in which no control output is unknown
after reset, the per-bus Gray pointer report, the clock script and the east-edge
hold check. All of them are planned.

RTL freeze
----------

RTL freeze has not been declared yet. At freeze ``CHANNEL_WIDTH`` and the outline
are fixed from the first synthesis, and the outline joins the block's limits.
