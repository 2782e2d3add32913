cbr_demap integration notes
===========================

``cbr_demap`` is one of the four demapper slices that the OTN mapper chip places behind
its backplane SerDes. Each slice takes four lanes on its west edge, delivers four
clients to the client PHY on its east edge, is one node of the register ring on its
north edge and takes the core clock at the centre of its south edge. The function,
the ports and the registers are specified in *cbr_demap ports and registers*, and
the structure and budgets in the *cbr_demap specification*.

Every figure in these notes is from run r19 unless it names another run. Run r19 is
release 1.0: ``make signoff NUM_CORES=12`` from a clean checkout of commit 2d85989,
whose release run in the same checkout, at commit 4599f9b with the same RTL,
constraints and flow, gave SIGNOFF PASS. ``make -o final handoff`` and ``make -o final
model-compare`` ran in the same checkout once the final stage had ended.

Outline and placement
---------------------

The block is a hard macro of 159.84 um x 254.88 um (40,740 um2), with its origin at
the south-west corner of the die. The core sits 1.08 um inside the die on every side
(157.68 um x 252.72 um) and is cut into four stripes of 63.18 um. Lane N and channel N
share stripe N, with stripe 0 at the south, so lane 0 and client 0 sit at the same
height on opposite edges.

The block is placed R0. The abstract declares no symmetry, and the pin sides, the
clock entry and the bump positions used for the IR check all assume R0. We have not
analysed another orientation.

Pins
~~~~

The hand-off LEF has 350 signal pins and two supply pins. Signal pins sit on the die
boundary, 0.084 um deep. East and west pins are on M4 and about 1.08 um apart (1.056 um
and 1.104 um in turn, on the M4 tracks). North and south pins are on M5 and 2.16 um
apart. Positions are pin centres, along the edge, in um from the origin.

=====  =====  ==============================================================  =======================================
Edge   Layer  Pins, in order from south or west                               Position (um)
=====  =====  ==============================================================  =======================================
west   M4     ``lane0_data[0:15]``, ``lane0_clk``, ``lane0_rst_n``,           y 14.844 to 50.508 (clock 32.124,
              ``lane0_data[16:31]``                                           reset 33.228)
west   M4     lane 1, same order                                              y 78.012 to 113.676 (clock 95.292,
                                                                              reset 96.396)
west   M4     lane 2, same order                                              y 141.228 to 176.844 (clock 158.508,
                                                                              reset 159.564)
west   M4     lane 3, same order                                              y 204.396 to 240.012 (clock 221.676,
                                                                              reset 222.732)
east   M4     ``chan0_data[0:31]``, ``chan0_valid``, ``chan0_pi_step[0:7]``   y 11.052 to 54.252
east   M4     channel 1, same order                                           y 74.268 to 117.468
east   M4     channel 2, same order                                           y 137.436 to 180.636
east   M4     channel 3, same order                                           y 200.604 to 243.804
north  M5     ``ring_in_data[0:7]``, ``ring_in_frame``, ``ring_clk``,         x 29.148 to 50.748
              ``ring_rst_n``
north  M5     ``ring_out_data[0:7]``, ``ring_out_frame``                      x 111.228 to 128.508
south  M5     ``core_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[0:12]``   x 23.772 to 56.172
south  M5     ``core_clk``                                                    x 79.932
south  M5     ``scan_out[0:12]``                                              x 106.908 to 132.828
=====  =====  ==============================================================  =======================================

``VDD`` and ``VSS`` are pins on M9, described under Power.

Abstract and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract blocks M1 to M9 and the threshold-voltage layers over the whole
outline. The top may route nothing over the block. It connects to the signal pins at
the edge and to the M9 supply straps from above.

=====  ==========================  ============================  ================================
Layer  Signals                     Signal wire (mm)              Supply
=====  ==========================  ============================  ================================
M1     none                        0                             rails
M2     routing                     94.4                          rails
M3     routing                     222.5
M4     routing, east and west      104.6                         SRAM supply pins (inside the
       pins                                                      macros)
M5     routing, north and south    105.7                         stripes
       pins
M6     routing                     15.4                          stripes
M7     routing                     2.9                           straps
M8     none                        0                             straps
M9     none                        0                             straps, supply pins
=====  ==========================  ============================  ================================

Any top-level net that would cross a slice must go around it, and the ring
connections between slices are such nets.

Clocks
------

Every clock enters at a pin and is buffered inside. No clock is generated or divided
in the block, and all clocks are asynchronous to each other. The insertion delays
below are the clock tables of the hand-off (extracted parasitics), from the clock pin
to every register and SRAM clock pin, with the constraints' 5% derates and driving
cells. Each range runs from the earliest early arrival to the latest late arrival,
and the skew is the width of that range, so it holds the whole OCV spread with no
credit for the shared part of the tree. Shift mode gave the same figures as
functional mode.

=============  ===========  =============  ========================  ========================  ======
Clock pin      Period,      Period,        Insertion at SS, ps       Insertion at FF, ps       Sinks
               ``func``     ``shift``      (early to late, skew)     (early to late, skew)
=============  ===========  =============  ========================  ========================  ======
``core_clk``   888.88 ps    5.0 ns         247.6 to 321.9 (74.3)     172.1 to 228.5 (56.4)     20,108
``lane0_clk``  2883.5 ps    5.0 ns         117.8 to 150.7 (33.0)     74.5 to 96.6 (22.2)       448
``lane1_clk``  2883.5 ps    5.0 ns         118.8 to 152.7 (33.8)     74.1 to 94.3 (20.2)       448
``lane2_clk``  2883.5 ps    5.0 ns         111.5 to 147.3 (35.8)     69.7 to 88.0 (18.3)       448
``lane3_clk``  2883.5 ps    5.0 ns         110.2 to 145.4 (35.1)     68.8 to 88.6 (19.8)       448
``ring_clk``   5.0 ns       5.0 ns         146.0 to 194.4 (48.4)     92.3 to 127.6 (35.3)      410
=============  ===========  =============  ========================  ========================  ======

* ``core_clk`` runs at 1.125 GHz. Its sinks are 20,092 scan flops and the clock pins
  of 16 SRAMs, which sit at 255 to 313 ps at SS, inside the register spread. The
  latest late arrival, 321.9 ps, is the insertion delay that the specification caps.
  The port budgets count from the mean arrival instead (next section).
* The lane clocks are recovered by the SerDes at 334.7 to 346.8 MHz, and the block is
  timed at the fastest. Each reaches 447 flops and the write clock of its elastic
  buffer.
* The specification caps the insertion delay of ``core_clk`` and of each lane clock
  at 350 ps and their skew at 80 ps. ``ring_clk`` has no cap.
* Setup uncertainty is 26.67 ps on ``core_clk``, 86.5 ps on the lane clocks and 150 ps
  on ``ring_clk`` (150 ps on every clock in shift), and hold uncertainty 8 ps.

What the top must balance
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, not from
the clock pin. These means, as sign-off measured them, are the latencies that the top
balances against.

==============================  ==========  ==========  ==========
Clock                           SS (ps)     TT (ps)     FF (ps)
==============================  ==========  ==========  ==========
``core_clk``                    283.2       227.2       197.9
``lane0_clk`` .. ``lane3_clk``  122.5 to    92.4 to     76.5 to
                                131.6       100.0       83.4
``ring_clk``                    167.3       128.5       108.8
==============================  ==========  ==========  ==========

* ``core_clk``. The top delivers it so that the client PHY TX FIFO flops that capture
  ``chanN_*`` are clocked at the block's mean arrival, and so that all four slices
  see the same latency. The core clocks of the four slices and of the PHY are then
  one balanced tree, with each slice's ``core_clk`` pin taking the place of a group
  of sinks about 283 ps deep at SS and 198 ps at FF.
* Lane clocks. The 1.15 ns of lane N counts from the block's mean arrival of
  ``laneN_clk``, so the SerDes launch flop of lane N must be clocked at that time,
  122.5 to 131.6 ps after the pin at SS and 76.5 to 83.4 ps at FF. A launch flop
  clocked earlier takes from the hold margin at our input registers, and one clocked
  later takes from the 1.15 ns.
* ``ring_clk``. One ring clock serves all four slices and the ring master, balanced
  so that each slice's mean arrival lines up with its neighbours' (see Control ring).

Port timing
-----------

Each external delay below counts from the mean arrival of its clock at the block's
registers (the reference edge), as the sign-off procedure ``at_mean_arrival`` defines
it. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF in both modes.

=================  ===============================================  ================  ===================  ==============
Group              Ports                                            Clock             ``func`` max / min   ``shift``
=================  ===============================================  ================  ===================  ==============
lane data          ``laneN_data[31:0]``                             ``laneN_clk``     in 1.15 / 0 ns       in 2.0 / 0 ns
client outputs     ``chanN_data``, ``chanN_valid``,                 ``core_clk``      out 0.4 / 0 ns       out 2.0 / 0 ns
                   ``chanN_pi_step``
ring inputs        ``ring_in_data``, ``ring_in_frame``,             ``ring_clk``      in 2.5 / 0 ns        in 2.0 / 0 ns
                   ``ring_rst_n``
ring outputs       ``ring_out_data``, ``ring_out_frame``            ``ring_clk``      out 2.5 / 0 ns       out 2.0 / 0 ns
lane, core reset   ``laneN_rst_n``, ``core_rst_n``                  own clock         asynchronous         in 2.0 / 0 ns
scan inputs        ``scan_in[N]``                                   chain N's clock   in 40% of the        in 2.0 / 0 ns
                                                                                      period / 0
scan outputs       ``scan_out[N]``                                  chain N's clock   out 40% of the       out 2.0 / 0 ns
                                                                                      period / 0
scan enable        ``scan_en``                                      ``core_clk``      held at 0            in 2.0 / 0 ns
scan mode          ``scan_mode``                                    none              held at 0            held at 1
=================  ===============================================  ================  ===================  ==============

* In functional mode the lane and core resets are asynchronous at the pins and pass a
  two-flop synchronizer inside. The pin-to-first-stage wire is held to 500 ps and has
  no hold check, so the top needs no timing on them beyond a clean edge.
* ``ring_rst_n`` is synchronous to ``ring_clk`` and timed like the other ring inputs.
* The scan ports are stitched to real flops, so they carry a functional budget of 40%
  of their chain's period (1.153 ns on lane chains, 2.0 ns on the ring chain, 0.356 ns
  on core chains).

At sign-off the client outputs kept 223.8 ps of setup slack at SS
(``chan0_pi_step[2]``). The port registers of ``core_clk`` sat within 9.4 ps of its
mean arrival at SS (limit 44.4 ps), and those of each lane clock within 2.8 ps.

Output hold at the client PHY
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum output delay of 0 ns on ``chanN_*`` assumes that the PHY captures with a
clock at the block's mean ``core_clk`` arrival and needs no hold time beyond it. The
block's worst output hold slack is 46.8 ps at FF (``chan1_valid``, after the 8 ps
of hold uncertainty), and 100.1 ps at SS. That margin is all the top has for the PHY
flop's hold time, for its clock running late against our mean arrival, and for the
wire. A later PHY clock must be met with hold buffers at the top. Note that the
timing models overstate this margin (see Timing models).

Resets
------

All three resets are active low. Each acts synchronously inside its own domain, and a
port never accepts a transfer while the logic behind it is in reset.

===============  ==================  =======================================================
Reset            Minimum length      A reset of this domain alone
===============  ==================  =======================================================
``laneN_rst_n``  16 ``laneN_clk``    The lane stops writing its elastic buffer and hunts for
                 cycles (46.1 ns at  frame afterwards. The core side discards the lane's
                 346.8 MHz, 47.8 ns  buffered words, channel N waits for a new frame start
                 at 334.7 MHz)       (in bonded mode the deskew realigns), and ring reads of
                                     the lane answer 02 (unavailable) during the reset and
                                     for up to about 27 ns after it.
``core_rst_n``   32 ``core_clk``     Every core unit restarts. ``chanN_valid``,
                 cycles (28.4 ns)    ``chanN_data`` and ``chanN_pi_step`` read 0. The lanes
                                     keep their frame and stop writing while the core is in
                                     reset, and ring reads of the core answer 02. Afterwards
                                     each enabled channel starts again with its held
                                     configuration.
``ring_rst_n``   16 ``ring_clk``     The ring node and register file reset. ``LANE_EN`` and
                 cycles (80 ns)      ``CHAN_EN`` return to 0, so every channel stops and
                                     the lanes, which keep framing, stop
                                     delivering words. All must be
                                     configured again. ``ring_out_frame``
                                     is 0 during the reset, which cuts the ring for every
                                     slice downstream.
===============  ==================  =======================================================

The minimum lengths cover each clock, pipeline and handshake that the reset must
clear, with the clock at the end of its range that makes the time shortest. The rules
for the elastic buffer and the ring handshakes in reset are in *cbr_demap ports and
registers*, section Resets.

With ``scan_mode`` = 1 the reset synchronizers are bypassed and ``laneN_rst_n`` and
``core_rst_n`` act straight from the pins. ``scan_mode`` must be 0 in operation.

Power-up
~~~~~~~~

The specification allows each reset to be asserted alone at any time and fixes no
order of release. We bring a slice up as follows, which is what the four-state
power-up simulation and the testbench do.

#. Start all six clocks and hold all three resets low from power-up, each for at
   least its minimum length of its own running clock. The lane and core resets should
   overlap by at least 32 core cycles, so that both pointers of every elastic buffer
   start at zero. A shorter overlap is harmless (the reader drains the stale fill
   while the lane hunts) but can count elastic-buffer overflows.
#. Release the resets in any order. ``ring_rst_n`` must meet its 2.5 ns input budget
   like any ring input, and a packet may start in the first ring cycle after it.
#. Configure over the ring: read ``ID`` (C7), write ``CTRL``, then ``LANE_EN``, then
   each channel's ``CHAN_CFG``, ``NOMINAL`` and ``LOOP_GAIN``, and last ``CHAN_EN``.
   ``CTRL`` must come before both enables and each channel's configuration before its
   ``CHAN_EN`` bit, because the ring refuses those writes while the enables are set.

We suggest driving the four slices' ``ring_rst_n`` from one register, so that the
whole ring leaves reset on one edge.

Control ring
------------

Each slice is one node of the register ring. The node forwards ``ring_in_*`` to
``ring_out_*`` exactly 12 ``ring_clk`` cycles later (60 ns) and adds or removes no
byte outside reset. A packet is five bytes with ``ring_in_frame`` high, followed by at
least one idle cycle. A node takes a packet whose hop byte is 0 on arrival, and every
node forwards every packet with the hop byte less one. The target puts its data and
status into the same packet, which carries them on round the ring.

Four slices chain in series.

* The ring master drives ``ring_in`` of the first slice, each slice's ``ring_out``
  drives ``ring_in`` of the next, and the last slice's ``ring_out`` returns to the
  master.
* The first slice after the master answers to hop 0, the second to hop 1, the third
  to hop 2 and the fourth to hop 3. A slice has no strap pins, and ``ID`` reads C7 in
  every slice, so the chain order set by the top wiring is the slice numbering. The
  specification fixes no order, and we suggest the order in which the slices sit
  along the SerDes, to keep each hop short.
* A packet returns to the master 48 ring cycles (240 ns) after it leaves, plus any
  register stages that the top adds between slices.
* Reads of one domain of one slice in packets that start at least 8 ring cycles apart
  never find its handshake open. A read that finds it open gets 02.

Between two slices the budgets meet at the middle of the 5 ns period (2.5 ns out, 2.5
ns in). In the timing models ``ring_out_frame`` leaves at most 0.32 ns after the
``ring_clk`` pin at SS into 5.76 fF, and ``ring_rst_n`` needs 0.37 ns of setup, both
before the top's derate. With the ring clock balanced at the slices' pins, a hop
therefore leaves about 4 ns for the wire around the outline and its repeaters.

Scan
----

The design is full scan with 13 chains (``scan_chains.txt`` of the final database). No
chain mixes clocks or ends on the first stage of a synchronizer. Each flop drives the
next through its inverting output, so a chain of odd length inverts the pattern from
``scan_in`` to ``scan_out``.

=======  ===========================  =============  =======  =========
Chain    Ports                        Clock          Flops    Inverting
=======  ===========================  =============  =======  =========
0        ``scan_in[0]``,              ``lane0_clk``  447      yes
         ``scan_out[0]``
1        ``scan_in[1]``,              ``lane1_clk``  447      yes
         ``scan_out[1]``
2        ``scan_in[2]``,              ``lane2_clk``  447      yes
         ``scan_out[2]``
3        ``scan_in[3]``,              ``lane3_clk``  447      yes
         ``scan_out[3]``
4        ``scan_in[4]``,              ``ring_clk``   410      no
         ``scan_out[4]``
5, 7,    ``scan_in[N]``,              ``core_clk``   2,512    no
9, 11    ``scan_out[N]``                             each
6, 8,    ``scan_in[N]``,              ``core_clk``   2,511    yes
10, 12   ``scan_out[N]``                             each
=======  ===========================  =============  =======  =========

The chains hold all 22,290 flops. The 16 SRAMs are not on any chain, and the block has
no memory test of its own.

* ``scan_mode`` is a static test pin. It is 1 for the whole test, which bypasses the
  reset synchronizers, and 0 in operation.
* ``scan_en`` selects shift. It drives the scan enable of every flop and the test
  enable of every clock gate (``ICGx2_ASAP7_75t_SL`` in the layout), so gated registers
  shift too.
  It is timed on ``core_clk`` and reaches every domain through a buffer tree.
* Shift runs at 200 MHz, with all six clock pins on one 5.0 ns clock in phase at the
  pins. The top must deliver the six clocks from one test clock with matched delay to
  the pins in test.
* The shift constraints leave ``scan_en`` free, so they also time the functional
  paths at 5.0 ns, which covers a capture cycle at the shift rate within each clock
  domain. Hold is checked on no crossing between clocks in either mode, and the core
  tree is about 150 ps deeper than the lane trees at SS. A capture with several
  clocks pulsed together is therefore not covered across a crossing, and the patterns
  must capture one domain at a time or mask the receiving synchronizers. No capture at
  the functional rate has been timed.

The scan shift simulation (``make scan-check``) shifted through all 13 chains of the
final netlist and passed.

Power
-----

The supply pins are ``VDD`` and ``VSS``, straps 1.6 um wide on M9 running the full
height of the core (y 1.071 to 253.809 um in the hand-off LEF). ``VDD`` has 14 straps
with left edges at x = 8.38 + 10.8 k um (k = 0 to 13), and ``VSS`` has 15 at
x = 2.98 + 10.8 k um (k = 0 to 14). The nominal supply is 0.7 V, and the timing
corners are 0.63 V (SS) and 0.77 V (FF).

The grid, from the bottom up:

* M1 and M2 rails along every cell row
* M5 stripes at 5.4 um, halved to 2.7 um over the client-buffer SRAMs and to 1.35 um
  over the elastic-buffer register files (the SRAM supply pins are on M4)
* M6 stripes at 5.4 um and M7 straps at 10.8 um
* M8 straps 1.6 um wide at 5.4 um and M9 straps 1.6 um wide at 10.8 um, for each rail

Bumps
~~~~~

The IR check feeds each rail only at the chip's bumps, taken as a 50 um grid for each
rail. The ``VDD`` grid has a bump centre at the block's origin, and ``VSS`` is offset
by 25 um in x and in y. Each bump is a 16 um pad that lands on the M9 straps of its
rail under it. Over the outline this gives 18 ``VDD`` pads (x = 50, 100 and 150 um,
y = 0 to 250 um) and 15 ``VSS`` pads (x = 25, 75 and 125 um, y = 25 to 225 um). The
``VDD`` column at x = 0 lands on no ``VDD`` strap. The M9 pitch is under 16 um less
the strap width, so a pad anywhere covers a strap of its rail, but the drop below was
measured for this position only. A different position needs new feed points from
``flow/bump_sources.py`` (which takes the origin of a ``VDD`` bump) and a new IR run.

Workload power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block draws 117.3 mW in the testbench's workload run (all four lanes carrying
OTU2e, functional mode, TT corner), as sign-off computes it. Sign-off adds each
SRAM's stated power on top of the power of its Liberty view: 3.0 mW per client-buffer
SRAM, 2.0 mW per deskew SRAM and 1.5 mW per elastic-buffer register file, 38 mW for
the 16 macros. The SRAMs are therefore about 94 mW of the 117.3 mW, and the logic and
clock tree about 24 mW. The SRAM views are typical only, so every SRAM figure is an
estimate.

``make power-classes`` splits the same power by class of cell, with the activity file
of the sign-off run. For run r19 it ran on the final database:

=====================================  =========  ==========
Class                                  Cells      Power (mW)
=====================================  =========  ==========
clock buffers and inverters            2,904      4.99
clock gates                            380        0.30
clock nets, wire                                  1.06
clock nets, sink pins                             2.85
clock tree dummy loads                 165        0.04
registers                              22,290     10.46
combinational logic and other buffers  58,315     2.98
hold buffers                           8,241      0.32
SRAMs, Liberty                         16         54.26
SRAMs, stated power                    16         38.00
sum of the classes                                115.27
sign-off                                          117.26
=====================================  =========  ==========

The classes add up to 2.0 mW less than sign-off. The report takes the clock pins at
the rate of the constraints' periods, and sign-off takes the workload's, which clocks
the lanes faster, so the SRAM, clock tree and register classes read low (by about 1.4,
0.3 and 0.2 mW in r13, the one run compared class by class with sign-off).

What the chip team should expect:

* Most of the power is clock power, drawn whether or not the logic behind the clock
  is busy. The SRAM views charge 1.345 pJ for every clock edge, so each core-clocked
  SRAM costs about 3 mW in every cycle whether it is enabled or not, and the stated
  power does not depend on activity. In r13's workload the deskew SRAMs were never
  enabled (no lane is bonded) and the client-buffer SRAMs in 5.3% of the cycles, and
  both drew their full clock power.
* The clock tree takes 9.2 mW, and the register clock pins about 8 mW of the
  registers' 10.5 mW.
* The hold buffers take 0.32 mW.

We therefore expect a slice whose clocks run to draw close to this figure at light
traffic too. These notes give no figure for another workload. The run record of the
hold buffers and workload power (``runs/r13_hold_and_power.rst``) names the causes
and their fixes. A clock gate at each SRAM clock pin, enabled by the macro's own
enable, would save about 42 mW as sign-off counted it in r13. No fix has been made.

At that power the static drop inside the block is 2.70% of ``VDD`` (18.9 mV, at the
lane 0 register file) and 2.28% of ``VSS`` (15.9 mV, at the lane 2 register file),
against 3% per rail at sign-off. The specification gives the block the whole 3%,
because the bumps land straight on its M9 straps and no chip grid lies between. The
block therefore takes 90% of the chip's drop budget on ``VDD`` and 76% on ``VSS``.
Whatever the top adds between a bump and the block's M9 must fit in the remaining
2.1 mV on ``VDD`` and 5.1 mV on ``VSS``.

Timing models
-------------

``make handoff`` writes one Liberty model per corner, each in a session that loads
that corner alone and reads the functional constraints with propagated clocks and
parasitics extracted from the routed database.

=======================  ======================  ==========================
File                     Library                 Corner
=======================  ======================  ==========================
``cbr_demap_slow.lib``   ``cbr_demap_slow``      SS, 0.63 V, 100 C
``cbr_demap_fast.lib``   ``cbr_demap_fast``      FF, 0.77 V, 0 C
=======================  ======================  ==========================

* Each data input has setup and hold arcs to its clock pin, and each output a
  clock-to-output arc as a table over the load. The clock pins carry their insertion
  delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
* The arcs carry no derate, although the session reads the derates of the
  constraints. The top must apply its own, as sign-off does on the block: 5% on cells
  and nets, and 10% on the SRAM arcs.
* Each output has a single clock-to-output arc, from the late path, and the top reads
  it for hold as well. Before the top's derate it is 27.2 to 36.7 ps later than the
  flat block's early arrival at the port at SS and 15.4 to 21.9 ps later at FF, so it
  is optimistic for hold at the receiver, and the top's early derate takes back only
  part of that. Hold at the client PHY and at the next slice's ring inputs must
  keep this margin or be timed with the netlist and SPEF.
* The models are written without the driving cell of the constraints
  (``BUFx4_ASAP7_75t_R`` on every input, the clock pins included), because the model
  would otherwise count it into every arc. The setup, hold and clock tree arcs are
  single values, so they do not follow the transition that the top delivers.

The clock tree arcs of the models (rise, ps, no derate) are below. The models carry
neither the derates nor the driving cell that the clock tables include, and their
figures lie 35.0 ps below to 5.0 ps above the tables'.

=============  ==========  ==========  ==========  ==========
Clock pin      SS min      SS max      FF min      FF max
=============  ==========  ==========  ==========  ==========
``core_clk``   251.9       296.3       177.1       213.0
``lane0_clk``  103.0       121.6       70.7        84.1
``lane1_clk``  101.5       120.6       68.4        76.5
``lane2_clk``  97.4        119.1       65.5        75.7
``lane3_clk``  96.4        117.6       64.6        75.0
``ring_clk``   128.2       159.4       88.4        112.7
=============  ==========  ==========  ==========  ==========

``make model-compare`` is the check of the models. After ``make handoff`` it times the
flat block with the hand-off SPEF and each model with the abstract in a wrapper of one
instance, both with the clocks, case analysis and loads of the functional
constraints, and writes the differences to ``reports/model_compare_slow.txt`` and
``reports/model_compare_fast.txt``. It fails when an item cannot be measured on
either side, and reports the differences without judging them. Every clock insertion
figure of the flat block is the model's times 0.95 (early) or 1.05 (late) to 0.1 ps,
which is how we know that the models carry no derate. Every setup, hold and late
output arc of the model is 5.9 to 24.1 ps optimistic against the flat block over both
corners.

What the models leave out:

* Shift mode. No model is written for it, and the top times test with the netlist and
  SPEF or with the block's own sign-off.
* The TT corner, which sign-off checks but no model covers.
* ``scan_en`` and ``scan_mode``, held at 0 in functional mode, have no arcs. The lane
  and core reset pins have setup arcs only.
* The supplies. ``VDD`` and ``VSS`` appear as plain inputs without arcs.
* The SRAMs have typical views only. Every arc through an SRAM, and every figure in
  these notes that involves one, is an estimate.

Results
-------

The table gives sign-off (``make signoff``, which runs ``signoff run`` on the final
database) and the project's reports on the same database. Every item passed, and the
sign-off run gave SIGNOFF PASS with the release bars. Its recorded figures
(``runs/signoff.csv``, written on r16) were all met within the 2% that the record
allows.

===================================  ==========================  ===========================
Item                                 Limit                       Result
===================================  ==========================  ===========================
setup, ``func`` and ``shift``        0 ps, at SS, TT and FF      +24.1 ps (``func``, SS)
hold, ``func`` and ``shift``         0 ps, at SS, TT and FF      +5.9 ps (FF)
client output setup, hold            0 ps                        +223.8 ps SS, +46.8 ps FF
``core_clk`` insertion, skew         350 ps, 80 ps (SS, OCV)     321.9 ps, 74.3 ps (SS)
lane clock insertion, skew           350 ps, 80 ps (SS, OCV)     152.7 ps, 35.8 ps (SS)
Gray pointer buses                   500 ps, spread 200 ps       187.8 ps, 68.8 ps (SS)
flop clock pin slew                  60 ps at TT                 51.9 ps
signal slew                          320 ps                      247 ps (SS)
static IR drop                       3% per rail                 2.70% VDD, 2.28% VSS
workload power                                                   117.3 mW (TT)
die area                             40,720 to 40,760 um2        40,740 um2
routing, DRC, LVS                    clean                       clean
scan shift                           every chain                 13 of 13
===================================  ==========================  ===========================

Known limitations
-----------------

* The RTL has changed since the freeze only for repairs, each with its testbench
  check: the FC-1200 path restarts at the first word of each run, the fixed stuff
  of OPU2 and OPU3 sits at G.709's columns, the client buffer and its rate loop
  start again with each run, LOF counts lane words, and the bonded channels take one
  enable.
* The core clock skew with the whole OCV spread is 74.3 ps at SS against the
  specification's 80 ps, the smallest margin of the clock targets.
* Repairs that add cells in the ECO stage (``ECO_ROUTE = 1``) are off in the release
  flow, because the router does not keep the untouched nets and each such ECO costs a
  whole detailed route. The release ECO mends timing only by threshold-voltage swaps,
  which keep every wire. A late fix that needs new cells therefore means a new
  detailed route. The run record of the ECO with new cells
  (``runs/r15_eco_new_cells.rst``) gives its time and memory. For comparison, the
  whole detailed route of r19 took 40 min at twelve threads and 36.1 GB.
* The SRAMs have no layout. The GDS holds all 16 as empty cells, and DRC and LVS took
  them as black boxes at their LEF pins. Their timing views are typical only, and
  sign-off adds their stated power to the power of those views.
* The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal and vias
  to the cells' pins without extracting devices, and no antenna check ran.
* The DRC deck ran on 84 of the die's 416 windows. Its 85,012 markers in 18 rules
  that stock blocks also break are not judged.
* The timing models cover functional mode at SS and FF only, carry no derate and are
  optimistic for hold at the receivers of the outputs (see Timing models).
* Both mode constraints source the sign-off installation's ``sdc.tcl`` by its
  absolute path (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. That procedure
  returns ``-clock CLOCK -reference_pin PIN``, naming the register clock pin of the
  clock that lies nearest its mean arrival at every corner, and every external delay
  counts from that pin. A top without that installation must replace each call,
  either with ``-reference_pin`` on a register clock pin that arrives at the mean, or
  with ``-clock CLOCK`` alone and the mean arrival of that clock at the corner (What
  the top must balance) added to every input delay and taken from every output delay.
* The abstract blocks every layer over the block, so no top-level net may cross it.
* The IR result holds for the bump position given under Bumps only.
* The constraints set no slew limit on clock paths. The worst slew in the tree is
  74.0 ps at SS, at the input of the first ``ring_clk`` buffer, and every flop clock
  pin meets sign-off's 60 ps at TT (51.9 ps at worst).

Hand-off set
------------

The commands are::

    make handoff
    make model-compare

``make handoff`` reads the final database (``6_final``, or the stage that
``REPORT_STAGE`` names) and writes into ``build/cbr_demap/handoff``. The Gray pointer
and clock reports run after the views, on the same database and the published SPEF,
one corner (and mode) a session. The target fails when any of the fourteen files is
missing or empty, or when one of the reports fails. ``make model-compare`` then
checks the models against the flat block (see Timing models).

==================================  ==================================================================
File                                Content
==================================  ==================================================================
``cbr_demap.gds``                   layout, a copy of the flow's final GDS
``cbr_demap.lef``                   abstract with the outline, the pins and the blockages above
``cbr_demap.v``                     netlist without taps, fillers and decaps
``cbr_demap.spef``                  parasitics of every net, extracted from the routed database
``cbr_demap_slow.lib``              timing model at SS
``cbr_demap_fast.lib``              timing model at FF
``cbr_demap_func.sdc``              functional constraints
``cbr_demap_shift.sdc``             scan shift constraints
``cbr_demap_gray_slow.txt``         Gray pointer report at SS, with the worst bit and spread of each
                                    of the eight buses and then the delay and arrivals of every bit
``cbr_demap_gray_fast.txt``         Gray pointer report at FF
``cbr_demap_clock_func_slow.txt``   clock table in ``func`` at SS, with the insertion delay and skew
                                    of every clock, the worst tree slew and the slack of each clock
``cbr_demap_clock_func_fast.txt``   clock table in ``func`` at FF
``cbr_demap_clock_shift_slow.txt``  clock table in ``shift`` at SS
``cbr_demap_clock_shift_fast.txt``  clock table in ``shift`` at FF
==================================  ==================================================================

In run r19 ``make -o final handoff NUM_CORES=4`` wrote all fourteen files and passed,
with a GDS of about 121 MB and a SPEF of about 142 MB. Both Gray reports and all four
clock tables passed with the figures given above. ``make -o final model-compare
NUM_CORES=4`` then compared both corners, and the two commands together took 17 min
beside the sign-off run.
