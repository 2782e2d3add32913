Design review
=============

The plan was reviewed before design work through independent reads of the block's
requirements and the plan, by readers who had no part in it, and each case below was
checked against the plan and the kit's files before the plan was fixed. R1 to R11
come from a first round of three reads (ordinary operation, limits and mode changes,
budgets) and S1 to S4 from a second read, all of whose cases held. No test or run
named below has been made yet.

===  =====================================  ========  =================================  =======================
ID   Failing case                           Severity  Fix, or reason for none            Covered by (planned)
===  =====================================  ========  =================================  =======================
R1   Bonded OTU3 at zero skew. A lane sees  serious   Align on the OTU3 frame boundary   ``bonded_a``,
     its FAS once in four OTU3 frames, so             every 1,020 lane words, numbered   ``bonded_b``,
     the lanes' frame starts lie 1,020 to             (m + position / 1020) mod 4, and   ``bonded_c``
     3,060 words apart, which overflows               start reading at number 0.
     the queue and pairs different frames.
R2   Logical lane 2 on physical lane 0.     serious   The deskew reads m from the        as R1, three lane
     The mux selects by logical lane, but             descrambled MFAS byte of the word  orders
     m was known only in the lane domain              at lane position 1. No new
     and the 46-bit buffer word has no                crossing.
     room for it.
R3   Bonded mode at one lane word per core  serious   A lockstep read takes the port     ``bonded_b``,
     cycle. The single-port queue needs a             and the elastic buffer pops only   ``bonded_c`` at 600 ns
     write and a read per word, and a                 when it is free. The queue is      of skew, ``stress``
     two-word staging register overflows              specified at 0.5 word per cycle,
     on the third word.                               1.62 times the fastest lane.
R4   ``CHANNEL_WIDTH`` = 16 with OTU2       serious   A 32-word FIFO sits in front of    ``stress`` at the
     words back to back needs two cycles a  at 16     each narrower or growing stage,    chosen width, FC-1200
     word, and FC-1200 grows a 32-bit word  bits      which sustains 1.5 times the       on two lanes
     to 32.94 bits. Without a buffer or               fastest client. The width rule
     backpressure, words are lost.                    stays, because 16 bits still
                                                      carry 18 Gb/s.
R5   Lane reset alone with both pointers    serious   Pointers do not jump. A reset of   ``resets_alone``,
     at 13. The lane zeroes its pointer               one side stops the writer and the  ``resets_all``
     and the core reads 51 stale words. A             reader drains. Pointers are
     4-cycle core reset ends before the               zeroed only while both sides are
     lane sees it.                                    in reset. Minimum lengths are 16
                                                      lane, 32 core and 16 ring cycles.
R6   Shift mode with ``scan_en`` = 1 by     serious   Shift sets only                    sign-off timing of
     case analysis. OpenSTA passes no edge            ``scan_mode`` = 1. ``scan_en`` is  ``shift`` at SS and FF,
     through an ICG with SE at 1, so 4,400            a timed input (2.0 ns) in the      scan shift simulation
     gated flops get no repair in the                 flow and in sign-off.
     flow.
R7   A ring packet in the first cycle       serious   ``ring_rst_n`` is synchronous and  ``ring``, a packet
     after ``ring_rst_n`` rises. A                    timed like the ring inputs. A      after reset and one
     synchronized reset loses the header              packet that starts in the first    across it
     and reads the rest as one, so a write            cycle after reset is executed,
     can reach the wrong slice.                       and one whose first byte came
                                                      during reset is forwarded but not
                                                      executed.
R8   A ring read of the 4-byte APS/PCC      minor     Three overhead banks rotate at     ``ring``, a read across
     field in bonded mode. Four byte reads            frame start, and a read of offset  a bank swap
     take 60 ns or more, and 2% of them               0 snapshots the last complete
     straddle the row-4 rewrite of a                  frame with one handshake.
     single bank.
R9   A 135 um stripe with four macros       serious   Columns are sized by content: 12   first placement,
     (47.9 um plus 16 um of halos) and                um lane, 43 um demap, 10 um        density per column
     five even 14 um gaps leaves a 15 um              between the banks, 6 um output.
     demap column, less than its flops                They are derived again after the
     alone.                                           first synthesis.
R10  Static IR drop with one feed point     serious   Bumps are 16 um pads on the M9     sign-off IR on the
     per bump at 50 um. The SRAMs alone               straps, a power estimate is        workload's power
     are 1.3 W/mm2 and the block at least             stated, and the grid is finer
     1.9 W/mm2, and the kit's recorded                over the client banks.
     2.7% at 1.6 W/mm2 scales to over 3%.
R11  A 25 fF SRAM clock pin hung on a flop  serious   Each of the 20 SRAM clock pins     clock script at each
     leaf after the tree is built. A BUFx4            has a clock buffer of its own,     corner
     leaf at 46 fF slews 108 ps at the                built as a tree sink and balanced
     typical corner (limit 60 ps) and                 with the flops.
     delays its flops by about 23 ps.
S1   FC-1200 taken as bare 513-bit blocks.  serious   GFP delineation, x^43              ``workload``,
     The 10.31 Gb/s payload expanded by               descrambling, superblock           ``stress``
     528/513 gives 10.61 Gb/s, not 10.52.             extraction, expansion to 66-bit
     GFP headers and CRCs go out as client            blocks and x^58 rescrambling are
     data, and block starts are lost.                 specified. The stimulus is built
                                                      from the ITU-T G.709 mapping.
S2   Pacing and step code at different      serious   The truncation remainder is        ``rate_loop``, ticks
     precision. At 100.25 steps, valid                carried into the next code, the    against the sum of
     paces at 100.25 while the code stays             pacer adds the registered code,    NOMINAL plus eight
     at 100. At 1 ppm a step, a 9.95 Gb/s             and the code's sign, weight and    times the code
     client slips one word in 13 ms and a             update interval are specified.
     16-word PHY FIFO overflows in about
     0.1 s.
S3   East-edge timing without insertion     serious   The output registers get a clock   sign-off port timing,
     delay. Data are due 462 ps after the             branch at 300 ps (147 ps left),    east-edge hold check
     port edge, and a 350 ps tree leaves              and a project check captures
     94 ps. An output register 80 ps early            ``chan*`` with a clock delayed by
     fails hold at the PHY at FF, yet the             the balanced latency at each
     block's check passes.                            corner.
S4   A status read of a lane held in        serious   The wait is bounded by the node's  ``ring``,
     reset. No acknowledge returns, the               delay and answered with status     ``resets_alone``
     reply is undefined, and a late                   02. No new request starts while a
     acknowledge after the reset can be               handshake is open, and each
     taken for the next read.                         reset's rules and minimum length
                                                      include the handshake.
===  =====================================  ========  =================================  =======================
