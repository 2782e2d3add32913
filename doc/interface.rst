cbr_demap ports and registers
=============================

This note gives everything that ``cbr_demap`` shows at its ports and registers, in
enough detail to verify the block from outside. The block takes four lanes of OTN
words on the west edge and delivers four clients on the east edge, and a register
ring on the north edge configures it. Structure, floorplan and budgets are in the
*cbr_demap specification*.

Byte 0 of a frame is the first byte transmitted, and within a byte the MSB goes
first. A 32-bit word carries byte 0 in bits 31:24, and a 128-bit word carries it in
bits 127:120. Positions count from 0. OTN rows (1 to 4) and columns (1 to 4080)
count from 1, as in ITU-T G.709.

Ports
-----

======================================  ===  =====  =============  =================================
Port                                    Dir  Width  Clock          Use
======================================  ===  =====  =============  =================================
``lane0_clk`` .. ``lane3_clk``          in   1                     recovered lane clock, 334.7 to
                                                                   346.8 MHz
``lane0_rst_n`` .. ``lane3_rst_n``      in   1      async          lane reset, active low,
                                                                   synchronized inside
``lane0_data`` .. ``lane3_data``        in   32     ``laneN_clk``  one lane word per cycle
``chan0_data`` .. ``chan3_data``        out  32     ``core_clk``   client word, valid with
                                                                   ``chanN_valid``
``chan0_valid`` .. ``chan3_valid``      out  1      ``core_clk``   one pacing tick of the client
``chan0_pi_step`` .. ``chan3_pi_step``  out  8      ``core_clk``   signed frequency step code for
                                                                   the client PHY
``ring_clk``                            in   1                     200 MHz
``ring_rst_n``                          in   1      ``ring_clk``   ring reset, active low,
                                                                   synchronous and not synchronized
``ring_in_data``, ``ring_in_frame``     in   8, 1   ``ring_clk``   ring bytes from the previous node
``ring_out_data``, ``ring_out_frame``   out  8, 1   ``ring_clk``   ring bytes to the next node
``core_clk``                            in   1                     1.125 GHz
``core_rst_n``                          in   1      async          core reset, active low,
                                                                   synchronized inside
``scan_en``                             in   1                     scan shift enable, also the test
                                                                   enable of the clock gates
``scan_mode``                           in   1                     1 bypasses the reset
                                                                   synchronizers (reset taken from
                                                                   the pin)
``scan_in``                             in   13                    chain inputs, unused in the RTL
``scan_out``                            out  13                    chain outputs, 0 in the RTL
======================================  ===  =====  =============  =================================

All outputs come straight from a flop. The parameter ``CHANNEL_WIDTH`` (16 or 32)
changes no port. After scan insertion chains 0 to 3 are the lane domains, chain 4 is
the ring and chains 5 to 12 are the core.

Lane streams
------------

Each ``laneN_clk`` cycle delivers one word. The word boundary may fall at any of the
32 bit offsets of the serial stream, and the framer finds it.

OTU2 and OTU2e frame
~~~~~~~~~~~~~~~~~~~~

A frame is 4 rows of 4,080 columns, 16,320 bytes or 4,080 lane words. Word w of the
frame (0 to 4079) holds bytes 4w to 4w+3. Row r occupies words 1020(r-1) to 1020r-1,
and column c of row r is byte 4080(r-1) + c-1.

===========  ===============  ========================  ============================================
Field        Columns          Lane words of the row     Handling
===========  ===============  ========================  ============================================
FAS          row 1, 1 to 6    0, bytes 0 and 1 of 1     F6 F6 F6 28 28 28, not scrambled
MFAS         row 1, 7         byte 2 of word 1          logical lane in bonded mode
overhead     1 to 16          0 to 3                    into the overhead bank, then dropped
JC           rows 1 to 3, 16  byte 3 of word 3          two LSBs, voted
NJO          row 4, 16        byte 3 of word 3 (frame   data when the vote is 01
                              word 3063)
PJO          row 4, 17        byte 0 of word 4 (frame   stuff when the vote is 11
                              word 3064)
payload      17 to 3824       4 to 955                  client bytes
fixed stuff  1905 to 1920     476 to 479                dropped                                     
FEC          3825 to 4080     956 to 1019               dropped
===========  ===============  ========================  ============================================

Frame alignment
~~~~~~~~~~~~~~~

The framer keeps a 64-bit window of the previous and the current word and compares
the 32 candidates ``window[63-k -: 32]`` (k = 0 to 31) with F6F6F628. A found offset
k aligns the words that follow. The aligned word at lane position 0 is the FAS word,
and an errored FAS is a FAS word that differs from F6F6F628.

========  ==========================================================================================
State     Behaviour
========  ==========================================================================================
HUNT      A match at offset k moves to PRESYNC with offset k and position 0 at that word. The
          position runs freely meanwhile and ``in_frame`` is 0.
PRESYNC   At position 0 of the next frame (4,080 words later) an exact match moves to IN_FRAME, and
          anything else returns to HUNT. The FAS word that completes the check already carries
          ``in_frame`` = 1.
IN_FRAME  Each FAS word is checked. Five consecutive errored FAS return to HUNT and count an OOF
          event. The word with the fifth errored FAS carries ``in_frame`` = 0.
========  ==========================================================================================

LOF is set when the lane has spent 246 frame periods (1,003,680 lane words, about
2.9 ms) in a row outside IN_FRAME, as in ITU-T G.798, and is cleared on entering
IN_FRAME. The words are counted whatever HUNT and PRESYNC do meanwhile. OOF_COUNT counts IN_FRAME to HUNT transitions, and FAS_ERR_COUNT counts
errored FAS seen in IN_FRAME.

Scrambler
~~~~~~~~~

The frame-synchronous scrambler of ITU-T G.709, clause 11.2, has a 16-bit state S
and the polynomial x^16 + x^12 + x^3 + x + 1. For each bit, the output is S[15], the
feedback is S[15] ^ S[11] ^ S[2] ^ S[0], and S becomes {S[14:0], feedback}. S is set
to FFFF just before the MSB of byte 6 (MFAS). Bytes 0 to 5 are not scrambled, and
each later byte up to byte 16319, FEC included, is XORed MSB first with consecutive
output bits.

Justification
~~~~~~~~~~~~~

The three JC copies are voted two of three, bit by bit, on their two LSBs. The
decision taken from rows 1 to 3 of frame f applies to row 4 of frame f, as in the
AMP mapping of ITU-T G.709, clause 17.2. A frame whose three copies differ in their
two LSBs counts once in JC_DISAGREE_COUNT. Bits 7:2 are ignored.

====  =====  =====  ================================================================================
Vote  NJO    PJO    Counted in
====  =====  =====  ================================================================================
00    stuff  data
01    data   data   NJO_COUNT
10    stuff  data
11    stuff  stuff  PJO_COUNT
====  =====  =====  ================================================================================

OTU3 over four lanes
~~~~~~~~~~~~~~~~~~~~

An OTU3 frame is 4 x 4,080 bytes, or 1,020 blocks of 16 bytes (255 per row), striped
as OTL3.4 (ITU-T G.709, Annex C, OTU3 over multichannel parallel interfaces). Block
j of the OTU3 frame with MFAS value f goes to logical lane (f + j) mod 4. Block 0,
which carries the FAS, goes to logical lane f mod 4. Each lane receives 255 blocks
(1,020 words) per OTU3 frame, four words per block, in block order.

* A lane sees F6F6F628 once in 4,080 words. Its frame is therefore 4,080 words as in
  OTU2, and the framer is the same in both modes.
* The lane whose FAS block carries an MFAS with low bits m is logical lane m. Its
  word at lane position 1 holds bytes 4 to 7 of that block, and byte 6 (bits 15:8,
  descrambled) is the MFAS.
* At lane position p the lane is in segment s = p / 1020 and carries blocks
  j = 4q + ((4 - s) mod 4), q = 0 to 254, words 0 to 3 of each.
* The scrambler runs over the whole 16,320-byte OTU3 frame. The lane descrambler
  reloads at each segment start with the state for byte 16 j0 (j0 = (4 - s) mod 4),
  advances 32 bits per word inside a block, and 32 + 384 bits after the last word of
  a block. Segment 0 starts with the FAS block.
* The OTU3 frame boundary at lane position p (p mod 1020 = 0) has frame number
  (m + p / 1020) mod 4.

===========  =======================================================================================
Field        OTU3 blocks
===========  =======================================================================================
overhead     block 0 of each row
JC           byte 15 of block 0 in rows 1 to 3
NJO          byte 15 of block 0 in row 4
PJO          byte 0 of block 1 in row 4
payload      blocks 1 to 238 of each row
fixed stuff  blocks 79 and 159 of each row (columns 1265 to 1280 and 2545 to 2560)     
FEC          blocks 239 to 254 of each row
===========  =======================================================================================

Clients
-------

STM-64 and STM-256
~~~~~~~~~~~~~~~~~~

The client bytes are the payload data bytes in order, after stuff removal. In bonded
mode the STM-256 byte stream is split into 16-byte words, and channel N carries
bytes 16k+4N to 16k+4N+3 as its 32-bit words. The four ports form one 128-bit word
``{chan0_data, chan1_data, chan2_data, chan3_data}``, channel 0 first in time.

FC-1200 over OTU2e
~~~~~~~~~~~~~~~~~~

Client type 1 uses the column map and justification of OTU2e, and its payload bytes
carry back-to-back GFP frames. The format follows the mapping of FC-1200 into OPU2e
by timing transparent transcoding in ITU-T G.709, with GFP framing as in ITU-T
G.7041. The demapper implements the following.

* The core header is a 2-byte PLI and a 2-byte cHEC. The cHEC is CRC-16
  (x^16 + x^12 + x^5 + 1, initial value 0, MSB first, no final XOR) over the PLI.
  The four header bytes are XORed with B6 AB 31 E0 on the line. No header error is
  corrected.
* PLI = 0 is an idle frame of 4 bytes. PLI = 8796 is a client frame. Any other PLI
  is a header error.
* The 8,796-byte payload area of a client frame is a 4-byte type header (type field
  1802, then a tHEC computed like the cHEC), 17 superblocks of 516 bytes, and 20
  reserved bytes that are ignored. The tHEC is checked only on delivered frames. A
  mismatch counts in GFP_HEC_ERR_COUNT, and the frame is still used.
* Payload areas are scrambled with the self-synchronous x^43 + 1 scrambler, so
  d[i] = s[i] ^ s[i-43] over the payload areas only, with the history carried across
  frames.
* A superblock is eight 513-bit blocks (4,104 bits) and a CRC-24. The CRC is removed
  and not checked.

Delineation has three states.

* HUNT checks each byte offset for a header with a correct cHEC and a PLI of 0 or
  8796, and moves to PRESYNC on the first one found.
* PRESYNC expects the next header 4 + PLI bytes later. A correct header there moves
  to SYNC, and anything else returns to HUNT.
* In PRESYNC and in SYNC an errored core header (a cHEC mismatch, or a PLI other
  than 0 and 8796) returns to HUNT and counts in GFP_HEC_ERR_COUNT.

Delineation is in HUNT after a core reset and while the channel is disabled, and it
returns to HUNT at the first word of each new run of the channel (Start rules). A
hunt counts no header error.

The x^43 history is unknown after a hunt, until the payload area of one client frame
has passed the descrambler. A frame is delivered only when that has happened before
its header is checked in PRESYNC or SYNC.

* The frame whose header HUNT found is never delivered.
* When that frame is a client frame, delivery starts with the next frame, whose
  header moves PRESYNC to SYNC.
* When it is an idle frame, the client frame that follows it is not delivered
  either, and output starts one client frame later.
* Once delivery has started, every client frame seen in SYNC is delivered until the
  next return to HUNT.

A 513-bit block starts with a flag bit.

* Flag 1: the rest is eight 64-bit data blocks, in order, each sent as a 66-bit
  block with sync header 01.
* Flag 0: the first 64-bit fields are control blocks ``{POS[2:0], FC, CB_TYPE[3:0],
  bytes 1 to 7}``, in order of POS, where FC = 1 means that another control block
  follows. The data blocks follow in their original order and fill the positions
  that no control block took. A control block is sent with sync header 10, its type
  byte from the table below, and its bytes 1 to 7.

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ====================
CB_TYPE  0    1    2    3    4    5    6    7    8    9    A    B    C    D    E    F
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ====================
type     1E   1E   2D   33   4B   55   66   78   87   99   AA   B4   CC   D2   E1   FF
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ====================

Code 0 is sent as type 1E, the error block. A 66-bit block is ``{sync[1:0], byte 0,
..., byte 7}``, sent from bit 65 down. The 64 bits after the sync header are
rescrambled with the self-synchronous x^58 + x^39 + 1 scrambler of IEEE 802.3,
clause 49, in sending order, so t[i] = d[i] ^ t[i-39] ^ t[i-58]. Its history is zero
at core reset, whenever the channel is enabled, and at each start after a word with
``in_frame`` = 0 or a reset. After GFP alone has left SYNC it continues from the last
block sent.
The 66-bit blocks are concatenated MSB first into the 32-bit client words.

Client output
-------------

Start rules
~~~~~~~~~~~

A channel delivers nothing until it starts. After the start its words follow the
client stream without a gap until the stream is disturbed (a word with
``in_frame`` = 0, a deskew realignment, GFP leaving SYNC, a disable or a reset). The
start rule then applies again.

=======  ===========================================================================================
Client   First client bit
=======  ===========================================================================================
STM-64   The first payload byte (row 1, column 17) of the first frame whose FAS word carries
         ``in_frame`` = 1 after the channel was enabled or last dropped out.
FC-1200  The first 66-bit block of the first superblock of the first client frame delivered under
         the delineation rules, in a frame taken as for STM-64. Idle frames deliver nothing.
STM-256  The first payload byte (row 1, block 1) of the first OTU3 frame read in lockstep after the
         channels were enabled. Lockstep reading starts at frame number 0. Channel N starts with
         bytes 4N to 4N+3 of that block.
=======  ===========================================================================================

Deskew starts once all four lanes are in frame with distinct logical numbers and
each queue holds a frame-number-0 boundary. A lane that leaves frame, a queue that
overflows, or a boundary that does not match on all four lanes at a frame start,
causes a realignment, counted in REALIGN_COUNT.

Valid and data
~~~~~~~~~~~~~~

The client buffer holds 1,024 words of 32 bits. It is empty at each start, and
reading starts when the fill reaches 512 words. From then on each pacing tick pops one word, which appears on
``chanN_data`` with ``chanN_valid`` = 1 as the pacer below gives. A tick that
finds the buffer empty gives no valid and sets the underflow flag. A 64-bit write
that finds more than 1,022 words in the buffer is dropped and sets the overflow
flag. Both flags are judged on the fill at the start of the cycle. ``chanN_data`` is
0 after reset and while the channel is disabled, and keeps its last word between
valids.

Reading ends at each drop-out (the disturbances listed under Start rules, a lane
reset from the cycle in which the core sees it). The buffer is emptied, CHAN_STATUS
bit 5 falls, and the pacer, I, R and the step code return to 0. ``chanN_data`` keeps
its last word, and no underflow is counted until reading starts again. The sticky
flags keep their value.

The pacer is a 24-bit phase accumulator P. In each core cycle t,
P = P + NOMINAL + 8 x code, where code is the value on ``chanN_pi_step`` in cycle t
(signed, sign extended). A carry out of bit 23 pops one word, which appears on
``chanN_data`` with ``chanN_valid`` = 1 in cycle t + 4. Valid pacing and the PHY
therefore use the same code in the same cycle. NOMINAL is round(client
rate / 32 / 1.125 GHz x 2^24).

=============================  =========  ======  ==================================================
Client                         NOMINAL    Hex     One step
=============================  =========  ======  ==================================================
STM-64, STM-256 (per channel)  4,638,565  46C765  1.72 ppm
FC-1200                        4,902,093  4ACCCD  1.63 ppm
=============================  =========  ======  ==================================================

Step code
~~~~~~~~~

``chanN_pi_step`` is a signed (two's complement) frequency offset. One step is
8/2^24 of the core clock rate in words, 536.4 words/s or 17.17 kb/s, and the code
runs from -128 to 127. It applies from the cycle in which it changes. It is 0 until
reading starts, changes at most once every 256 cycles while reading runs, and
returns to 0 when reading ends.

The loop samples the fill F (0 to 1,024 words) every 256 core cycles, the first
sample 256 cycles after reading starts. KP and KI come from LOOP_GAIN (0 means a
shift of 0). I and u are 24-bit signed, and the shifted terms are formed at full
width before the saturating add. R is a 16-bit unsigned remainder.

* e = F - 512
* I = sat24(I + (e <<< KI))
* u = sat24(I + (e <<< KP))
* v = u + R
* code = sat8(v >>> 16), and R = v[15:0], or R = 0 when the code saturated

The remainder is carried into the next update, and the mean code equals
mean(u) / 65,536. The step code on the port is registered 6 core cycles after the
fill sample is taken, and never more than 9 (an assertion in the RTL). I, R and the
code are held at 0 while reading has not started.

In bonded mode the pacer and loop of channel 0 drive all four channels. The four
fills are equal, because each 16-byte word writes all four buffers in one cycle. The
four valids move together and all four step ports show channel 0's code.

Control ring
------------

The node forwards ``ring_in_data`` and ``ring_in_frame`` to ``ring_out_data`` and
``ring_out_frame`` 12 ``ring_clk`` cycles later and adds or removes no byte outside
reset. A packet is a frame pulse of five bytes, and a pulse must be followed by at
least one cycle with ``ring_in_frame`` = 0.

====  ======  ======================================================================================
Byte  Name    Content
====  ======  ======================================================================================
0     HOP     The node takes the packet when HOP = 0. Each node forwards HOP - 1 (mod 256), the
              target included.
1     CMD     bit 7 = 1 for a write and 0 for a read, bits 1:0 = ADDR[9:8], bits 6:2 = 0
2     ADDR    ADDR[7:0]
3     DATA    Write data. For a read the target replaces it with the read data, or 00 when the
              status is not 01.
4     STATUS  Sent as 00. The target replaces it with the status code.
====  ======  ======================================================================================

Non-target nodes forward DATA and STATUS unchanged. The node executes a packet when
its frame pulse has ended.

====  ===========  =================================================================================
Code  Meaning      Cases
====  ===========  =================================================================================
01    done         read or write completed
02    unavailable  the domain did not answer in time, its previous handshake is still open, or it is
                   in reset
03    refused      unmapped address, write to a read-only register, configuration write while the
                   unit is enabled, CMD bits 6:2 not 0
====  ===========  =================================================================================

A frame pulse shorter or longer than five bytes, or a packet whose first byte
arrived during ring reset, is forwarded with its first byte decremented and
otherwise unchanged, and no node executes it.

Reads of the lane and core domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers in the lane and core domains are read through one toggle request and
acknowledge handshake per domain (four lanes and the core), with the address and
data held across the crossing. The answer must arrive before the DATA byte leaves
the node, about 35 ns after the read starts. Otherwise the packet leaves with status
02 and DATA 00.

* A read of a domain whose previous handshake is still open gets 02 at once and
  starts no request.
* A domain in reset does not answer, and the read gets 02.
* An answer that arrives after its packet left is dropped and is not taken for a
  later read.
* A lane handshake takes at most about 27 ns (6 ring cycles). The core target
  answers four core cycles after its read, and a core handshake takes at most about
  25 ns (5 ring cycles). Both answer within the node's fixed delay.
* Reads of one domain in packets that start at least 8 ring cycles apart do not find
  it open.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

Configuration registers are in the ring domain, and a write takes effect at once.
CTRL is refused while any LANE_EN or CHAN_EN bit is set, and the configuration of
channel N is refused while CHAN_EN[N] is set. LANE_EN and CHAN_EN are always
accepted. The lane and core domains copy their configuration continuously while
their synchronized enable is 0 and hold the copy while it is 1. A running unit
therefore does not see its configuration change.

In bonded mode software sets all four LANE_EN and CHAN_EN bits, the NOMINAL and
LOOP_GAIN of channel 0 apply, and CHAN_CFG is ignored. The four channels take CHAN_EN
bit 0 through one synchronizer, so they are enabled in the same core cycle, and bits
1 to 3 have no effect.

Register map
------------

Registers are 8 bits wide, and addresses and values are hexadecimal. Any address not
listed is refused (03). Bits that a register does not list read 0, and writes to them
are ignored. Counters are 8 bits, wrap at 255, and are cleared only by
the reset of their domain. The sticky flags are cleared by core reset and while the
channel is disabled.

=======  ========  ======  =====  ==================================================================
Address  Register  Access  Reset  Bits
=======  ========  ======  =====  ==================================================================
000      ID        RO      C7
001      CTRL      RW      00     0 BONDED
002      LANE_EN   RW      00     3:0, one per lane. A lane frames and counts whatever its bit,
                                  and writes words into its elastic buffer only while the bit
                                  is 1.
003      CHAN_EN   RW      00     3:0, one per channel
=======  ========  ======  =====  ==================================================================

Lane N registers sit at 010 + 10 x N (010, 020, 030, 040) in the lane domain and are
read through the handshake.

======  =================  ======  =====  ==========================================================
Offset  Register           Access  Reset  Bits
======  =================  ======  =====  ==========================================================
+0      LANE_STATUS        RO      02     0 in frame, 1 OOF (not in frame), 2 LOF, 5:4 logical lane
                                          m, taken from the MFAS of each in-frame frame in
                                          either mode, and used only when bonded
+1      OOF_COUNT          RO      00     OOF events
+2      FAS_ERR_COUNT      RO      00     errored FAS in frame
+3      EB_OVERFLOW_COUNT  RO      00     lane words dropped at a full elastic buffer
======  =================  ======  =====  ==========================================================

Channel N configuration sits at 080 + 20 x N in the ring domain.

========  =========  ======  =====  ================================================================
Offset    Register   Access  Reset  Bits
========  =========  ======  =====  ================================================================
+0        CHAN_CFG   RW      00     1:0 client (0 STM-64, 1 FC-1200). STM-256 follows from BONDED.
+1 to +3  NOMINAL    RW      00     NOMINAL[7:0], [15:8] and [23:16]
+4        LOOP_GAIN  RW      00     3:0 KP, 7:4 KI
========  =========  ======  =====  ================================================================

Channel N status sits at 090 + 20 x N in the core domain and is read through the
handshake.

======  =================  ======  =====  ==========================================================
Offset  Register           Access  Reset  Bits
======  =================  ======  =====  ==========================================================
+0      CHAN_STATUS        RO      00     0 frame lock (channel started), 1 GFP in SYNC, 2 underflow
                                          (sticky), 3 overflow (sticky), 4 deskew aligned (bonded),
                                          5 reading started
+1      NJO_COUNT          RO      00     frames with NJO data
+2      PJO_COUNT          RO      00     frames with PJO stuff
+3      JC_DISAGREE_COUNT  RO      00     frames whose JC copies differ
+4      FILL               RO      00     bits 9:2 of the fill in words, FF when full (1,024
                                          words)
+5      PI_STEP            RO      00     current step code
+6      GFP_HEC_ERR_COUNT  RO      00     core header errors in PRESYNC and SYNC, tHEC
                                          mismatches of delivered frames
+7      REALIGN_COUNT      RO      00     deskew realignments, channel 0 only (0 elsewhere)
======  =================  ======  =====  ==========================================================

In bonded mode all four channels count the broadcast justification decision, so
their NJO, PJO and disagreement counters agree.

The overhead window of channel N sits at 200 + 40 x N, 64 bytes in the core domain,
read through the handshake. Offset 16(r-1) + (c-1) holds row r, column c (columns 1
to 16). A read of offset 0 takes a snapshot of the last complete frame in one core
cycle and returns its byte 0, and offsets 1 to 63 read that snapshot. The bank
captures the frames of the channel's runs, from each start frame on, and keeps the
last complete one through a drop-out or a disable. After a core reset the window
reads 0 until such a frame is complete. In bonded mode channel N captures only
columns 4N+1 to 4N+4 of each row, and the other offsets read 0.

Resets
------

Each reset can be asserted alone at any time. Its minimum length covers each clock,
pipeline and handshake that it must clear, with the clock at the end of its range
that makes the time shortest.

===============  ====================================  =============  ==============================
Reset            Clears                                Minimum        Reason
===============  ====================================  =============  ==============================
``laneN_rst_n``  framer, descrambler, position, lane   16             The synchronizer takes 3 lane
                 counters and status, the write side   ``laneN_clk``  cycles. The core needs 3
                 of the elastic buffer, the lane's     cycles         cycles to see the reset and 32
                 handshake target                                     to drain the buffer,
                                                                      3 x 2.884 + 35 x 0.889 = 39.8
                                                                      ns, within 16 x 2.884 = 46.1
                                                                      ns. The drain ends before the
                                                                      first new word is written.
``core_rst_n``   all ``core_clk`` registers: read      32             The synchronizer takes 3 core
                 sides, deskew, demap, FC-1200 paths,  ``core_clk``   cycles (2.7 ns). Each lane
                 client buffers, rate loops, channel   cycles         must see the reset and stop
                 counters, overhead banks, the core                   writing, 3 lane cycles at
                 handshake target                                     334.7 MHz (9.0 ns) plus one.
                                                                      32 cycles (28.4 ns) give twice
                                                                      that.
``ring_rst_n``   ring node state, all registers of     16             12 pipeline stages plus the
                 the ring domain (LANE_EN and CHAN_EN  ``ring_clk``   last 4 bytes of a packet in
                 return to 0), the handshake sources   cycles         progress all leave while the
                                                                      output is held at 0. The
                                                                      request toggles return to 0,
                                                                      and the domains follow within
                                                                      about 27 ns.
===============  ====================================  =============  ==============================

The elastic buffer follows these rules in reset.

* Lane reset alone: the writer stops and its pointer holds. The core sees the reset
  and discards each word that it pops until the buffer is empty. Discarding pops do
  not use the deskew port and run at one word per cycle in both modes.
* Core reset alone: each lane sees it and stops writing, and the read pointer holds.
  After the reset the reader discards words until the buffer is empty and then
  resumes.
* Both pointers are zeroed only while both sides are in reset. Each side zeroes its
  pointer while its reset and the synchronized reset of the other side are both
  active. Resets that overlap by at least 32 core cycles zero both.
* A shorter overlap can zero one pointer only. The reader then sees a fill of up to
  63 words, discards them as it drains, and the lane can count overflows meanwhile.
  The lane is still in HUNT then, and no word of a frame is lost.
* A word that arrives at a full buffer is dropped and counted in EB_OVERFLOW_COUNT.

The ring handshakes follow these rules in reset.

* A lane or core reset returns the domain's acknowledge toggle to 0, and an open
  read gets 02. When request and acknowledge then differ, the target serves the
  request once more after its reset and the ring drops that answer. Until then reads
  of the domain get 02, for at most about 27 ns after a lane reset ends.
* A ring reset returns the request toggles to 0. A domain whose acknowledge was 1
  serves once more and returns to 0 within about 27 ns, inside the 16-cycle reset,
  so every handshake is idle when the ring reset ends.

A reset of one domain alone leaves the others running. After a lane reset the lane
hunts again, and its channel waits for a new frame start (in bonded mode the deskew
realigns). After a core reset the lanes keep their frame, and each enabled channel
starts again under the start rules with its held configuration. A ring reset stops
every channel and every lane's delivery of words, because the enables return to 0,
and the configuration must be written again. The lanes keep framing.

=====================================  ===================================  ========================
Port                                   While its logic is in reset          First cycle after
=====================================  ===================================  ========================
``laneN_data``                         sampled, but no word enters the      The framer takes the
                                       framer or the buffer                 word that the input
                                                                            register captures three
                                                                            ``laneN_clk`` edges
                                                                            after the pin rises
                                                                            (four when the rise is
                                                                            close to an edge), in
                                                                            HUNT.
``chanN_valid``, ``chanN_data``        0                                    0, and valid stays 0
                                                                            until reading starts
``chanN_pi_step``                      0                                    0 until the first loop
                                                                            update
``ring_in_data``, ``ring_in_frame``    shifted into the pipeline, nothing   A packet whose first
                                       executed                             byte is presented in
                                                                            this cycle is executed.
``ring_out_data``, ``ring_out_frame``  0                                    The bytes that entered
                                                                            12 cycles earlier,
                                                                            during reset,
                                                                            unexecuted.
ring reads of the domain               status 02                            answered normally
=====================================  ===================================  ========================

With ``scan_mode`` = 1 the reset synchronizers are bypassed and ``laneN_rst_n`` and
``core_rst_n`` act directly from the pin.

Where requests meet
-------------------

==========================  =============================  =========================================
Resource                    Requests                       Outcome
==========================  =============================  =========================================
deskew RAM port             lockstep read, elastic-buffer  The read wins and the pop waits in the
                            pop for a write                elastic buffer. A pop waits at most one
                                                           cycle.
client bank                 read, write of a staged word   The read wins and the write waits one
                                                           cycle in the holding register. The next
                                                           read of that bank is at least two cycles
                                                           away, and no second write waits.
elastic-buffer entry        write, read                    They cannot meet, because an entry is
                                                           read only after its write pointer has
                                                           crossed.
client buffer fill          tick, write in the same cycle  A tick on an empty buffer underflows even
                                                           if a word is written in that cycle. A
                                                           word counts in the fill once its 64-bit
                                                           word is in the bank.
status register or counter  ring read, update              The read returns the value before or
                                                           after the update, either is allowed. Each
                                                           counter is one byte, and a read cannot
                                                           tear.
overhead bank               frame-start swap, snapshot     The snapshot copies the last complete
                                                           bank in one cycle. In the cycle of a swap
                                                           it takes the bank that was complete
                                                           before the swap. A swap does not change
                                                           the snapshot.
configuration               write, enable                  A configuration write is refused while
                                                           the unit is enabled. The ring executes
                                                           one packet at a time, and a write and an
                                                           enable cannot meet.
domain handshake            new read, open handshake       The new read gets 02 and starts no
                                                           request.
sticky flag                 event, disable                 The disable wins and the flag is 0.
==========================  =============================  =========================================
