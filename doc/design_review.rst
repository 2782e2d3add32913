Design review
=============

The plan was reviewed before design work through independent reads of the block's
requirements and the plan, by readers who had no part in it, and each case below was
checked against the plan and the kit's files before the plan was fixed. R1 to R11
come from a first round of three reads (ordinary operation, limits and mode changes,
budgets) and S1 to S4 from a second read, all of whose cases held.

The testbench runs named below pass at the commits given. The flow runs r01 (commit
ed0abe0) and r02 (commit 49fd5c9) reached detailed placement, r06 (commit 5f676e0)
was routed and taken through a whole sign-off run, r08 (commit 4f3c14e) was the first
routed with the flow's own core clock tree, r09 (flow at commit 1666379) went through a whole
sign-off run, and r10 (commit 6959fe8) went through a whole sign-off run on one database,
in which only the clock slew at TT on one leaf stayed open, and r12 (commit 8b11e70)
gave SIGNOFF PASS in a whole sign-off run, as did r13, a clean ``make signoff`` at commit
813a1c9 that rebuilt r12's netlist exactly. r14 (commit 93d7de5) synthesized the design at
``CHANNEL_WIDTH`` = 16 and stopped there. r16, a clean ``make signoff`` at commit f734515
with the RTL change, passed every check but the clock slew of one ring flop and the
recorded wire length.

===  =====================================  ========  =================================  ==========================
ID   Failing case                           Severity  Fix, or reason for none            Test or run
===  =====================================  ========  =================================  ==========================
R1   Bonded OTU3 at zero skew. A lane sees  serious   Align on the OTU3 frame boundary   ``bonded_a``,
     its FAS once in four OTU3 frames, so             every 1,020 lane words, numbered   ``bonded_b``,
     the lanes' frame starts lie 1,020 to             (m + position / 1020) mod 4, and   ``bonded_c`` (pass).
     3,060 words apart, which overflows               start reading at number 0.         ``bonded_b`` also resumes
     the queue and pairs different frames.                                               at a later frame 0 after
                                                                                         a realignment (pass at
                                                                                         f2e79e5)
R2   Logical lane 2 on physical lane 0.     serious   The deskew reads m from the        ``bonded_a`` (order 2, 0,
     The mux selects by logical lane, but             descrambled MFAS byte of the word  3, 1, and two lanes of
     m was known only in the lane domain              at lane position 1. No new         one logical number, which
     and the 46-bit buffer word has no                crossing.                          must not start deskew),
     room for it.                                                                        ``bonded_b``, ``bonded_c``
                                                                                         (pass at f2e79e5)
R3   Bonded mode at one lane word per core  serious   A lockstep read takes the port     ``bonded_b`` at 600 ns of
     cycle. The single-port queue needs a             and the elastic buffer pops only   skew, ``stress`` at 900 ps
     write and a read per word, and a                 when it is free. The queue is      lanes, 0.99 word per core
     two-word staging register overflows              specified at 0.5 word per cycle,   cycle (pass at f2e79e5)
     on the third word.                               1.62 times the fastest lane.
R4   ``CHANNEL_WIDTH`` = 16 with OTU2       serious   A FIFO sits in front of each       ``stress`` at 32 bits
     words back to back needs two cycles a  at 16     narrower or growing stage, which   (pass). r14 synthesized
     word, and FC-1200 grows a 32-bit word  bits      sustains 1.5 times the fastest     the 16-bit width (100,254
     to 32.94 bits. Without a buffer or               client. The FC-1200 FIFO is 16     cells, 81,259 at 32 bits
     backpressure, words are lost.                    words at 32 bits and 32 at 16,     in r13). At 16 bits 7 of
                                                      from the measured peaks. The       the 12 bench runs pass.
                                                      width is 32.                       The five that clock the
                                                                                         lanes at 1 ns or faster
                                                                                         overflow the 32-word
                                                                                         FIFOs, which drain half a
                                                                                         word per cycle.
R5   Lane reset alone with both pointers    serious   Pointers do not jump. A reset of   ``resets_alone``,
     at 13. The lane zeroes its pointer               one side stops the writer and the  ``resets_all`` (pass),
     and the core reads 51 stale words. A             reader drains. Pointers are        ``reset_sweep`` (each
     4-cycle core reset ends before the               zeroed only while both sides are   domain reset at minimum
     lane sees it.                                    in reset. Minimum lengths are 16   length in every core cycle
                                                      lane, 32 core and 16 ring cycles.  of a pointer transfer,
                                                                                         pass at 6343e48; with
                                                                                         every channel's status
                                                                                         read cut, pass at
                                                                                         f734515), ``bonded_b`` and
                                                                                         ``resets_all`` with a lane
                                                                                         and a core reset alone in
                                                                                         bonded mode and with
                                                                                         FC-1200 (``resets_all``
                                                                                         failed at its lane reset
                                                                                         on the RTL of 5f676e0 and
                                                                                         passes at f734515, which
                                                                                         restarts the FC-1200
                                                                                         path), and the four-state
                                                                                         simulation with every
                                                                                         reset at its minimum
                                                                                         length from power-up (pass
                                                                                         at f2e79e5). Sign-off's
                                                                                         gate-level simulation runs
                                                                                         every bench run on both
                                                                                         netlists from three random
                                                                                         starts and from all ones
                                                                                         (pass on r13 at b55daf1,
                                                                                         and on r16 at f734515).
R6   Shift mode with ``scan_en`` = 1 by     serious   Shift sets only                    sign-off ``shift`` timing
     case analysis. OpenSTA passes no edge            ``scan_mode`` = 1. ``scan_en`` is  at SS, TT and FF: on r06
     through an ICG with SE at 1, so 4,400            a timed input, with 2.0 ns in      setup clean and hold -25.0
     gated flops get no repair in the                 shift mode and one core period     ps at the core reset
     flow.                                            in the flow.                       synchronizer (its flow did
                                                                                         not time it); on r09, r10
                                                                                         and r12 every item passes
                                                                                         (hold +8.3 ps on r12).
                                                                                         Scan shift simulation on
                                                                                         r03, r06, r09, r10 and r12
                                                                                         (``make scan-check``,
                                                                                         pass)
R7   A ring packet in the first cycle       serious   ``ring_rst_n`` is synchronous and  ``ring``, ``resets_alone``
     after ``ring_rst_n`` rises. A                    timed like the ring inputs. A      (pass), and ``reset_sweep``
     synchronized reset loses the header              packet that starts in the first    with 36 ring resets alone,
     and reads the rest as one, so a write            cycle after reset is executed,     a ring access in the first
     can reach the wrong slice.                       and one whose first byte came      cycle after each (pass at
                                                      during reset is forwarded but not  f734515)
                                                      executed.
R8   A ring read of the 4-byte APS/PCC      minor     Three overhead banks rotate at     ``ring``, window reads
     field in bonded mode. Four byte reads            frame start, and a read of offset  across frame starts (pass)
     take 60 ns or more, and 2% of them               0 snapshots the last complete
     straddle the row-4 rewrite of a                  frame with one handshake.
     single bank.
R9   A 135 um stripe with four macros       serious   Columns are sized by content and   r01 and r02 placement;
     (47.9 um plus 16 um of halos) and                derived from the synthesized       ``make utilization`` on
     five even 14 um gaps leaves a 15 um              area. In r02 they are 17 um lane,  r10's placement: demap
     demap column, less than its flops                61.84 um demap, 10.01 um between   column 56.1%, the others
     alone.                                           the banks and 17 um east.          25.0 to 36.9% (reported,
                                                                                         not judged)
R10  Static IR drop with one feed point     serious   Bumps are 16 um pads on the M9     sign-off IR: 7.07% VDD,
     per bump at 50 um. The SRAMs alone               straps, a power estimate is        5.30% VSS on r06; 3.78%
     are 1.3 W/mm2 and the block at least             stated, and the grid is finer      VDD, 3.55% VSS on r09;
     1.9 W/mm2, and the kit's recorded                over the client banks and the      2.71% VDD, 2.27% VSS on
     2.7% at 1.6 W/mm2 scales to over 3%.             register files, with M7 straps     r10 and r12 (pass)
                                                      every 10.8 um.
R11  A 25 fF SRAM clock pin hung on a flop  serious   Each of the 20 SRAM clock pins     the clock script at every
     leaf after the tree is built. A BUFx4            has a clock buffer of its own,     corner: SRAM pins within
     leaf at 46 fF slews 108 ps at the                built as a tree sink and balanced  the register spread on r08
     typical corner (limit 60 ps) and                 with the flops.                    at global route and on the
     delays its flops by about 23 ps.                                                    r09, r10 and r12 final
                                                                                         databases, extracted (r12
                                                                                         core 291.2 to 320.3 ps SS,
                                                                                         SRAM pins 299 to 313,
                                                                                         pass)
S1   FC-1200 taken as bare 513-bit blocks.  serious   GFP delineation, x^43              ``workload`` (client frame
     The 10.31 Gb/s payload expanded by               descrambling, superblock           headers at bytes 0, 1, 3
     528/513 gives 10.61 Gb/s, not 10.52.             extraction, expansion to 66-bit    and 2 of the channel
     GFP headers and CRCs go out as client            blocks and x^58 rescrambling are   word), ``stress`` (an
     data, and block starts are lost.                 specified. The stimulus is built   errored GFP core header)
                                                      from the ITU-T G.709 mapping.      (pass at f2e79e5)
S2   Pacing and step code at different      serious   The truncation remainder is        ``rate_loop``, and the
     precision. At 100.25 steps, valid                carried into the next code, the    pacer check in every run
     paces at 100.25 while the code stays             pacer adds the registered code,    (pass)
     at 100. At 1 ppm a step, a 9.95 Gb/s             and the code's sign, weight and
     client slips one word in 13 ms and a             update interval are specified.
     16-word PHY FIFO overflows in about
     0.1 s.
S3   East-edge timing without insertion     serious   The output delay counts from the   sign-off output hold and
     delay. Data are due 462 ps after the             mean core clock arrival at the     setup of ``func`` at SS,
     port edge, and a 350 ps tree leaves              output registers, for setup and    TT and FF against the mean
     94 ps. An output register 80 ps early            hold. That is the capture of       arrival: pass on r06, r09,
     fails hold at the PHY at FF, yet the             ``chan*`` at the client PHY with   r10 and r12
     block's check passes.                            a clock delayed by the balanced
                                                      latency at each corner, so
                                                      sign-off's port timing covers it.
S4   A status read of a lane held in        serious   The wait is bounded by the node's  ``ring`` (02 from a lane
     reset. No acknowledge returns, the               delay and answered with status     or core in reset, and for
     reply is undefined, and a late                   02. No new request starts while a  two reads cut by a core
     acknowledge after the reset can be               handshake is open, and each        reset), ``resets_alone``
     taken for the next read.                         reset's rules and minimum length   (pass at f2e79e5)
                                                      include the handshake.
===  =====================================  ========  =================================  ==========================
