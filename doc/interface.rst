.. ===========================================================================
.. interface.rst : ports, words, registers and port timing
.. ===========================================================================

=======================================
Kloten-PIMC canceller macro: interface
=======================================

1 Design
========

``pimc`` takes the transmit samples of two antennas on its north edge and
their receive samples on its south edge, and returns each receive sample
with its cross-band PIM estimate subtracted. Configuration packets share
the transmit port, and their readback words share the output port. The
block runs on one clock, ``clk``, at 889 ps. Each input and output is
registered at its pin, and all timing below counts rising edges of ``clk``
at those registers. A word is *taken* at the edge at which its port
register loads it.

The arithmetic of the canceller (formats, rounding, kernel, filter,
subtraction and tracker) is defined in sections 4 and 10 of the
specification and is not repeated here.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below with their functional-mode delays. Pin
placement is given in the integration notes.

.. table:: Ports

   =========== === ===== ================= ======== ==========================================
   Port        Dir Width Edge              Delay    Content
   =========== === ===== ================= ======== ==========================================
   clk         in  1     south, center              Clock, 889 ps in ``func``, 10 ns in ``shift``
   rst_n       in  1     west              355 ps   Synchronous reset, active low
   tx_data     in  128   north, whole edge 355 ps   Transmit sample word or configuration packet
   tx_valid    in  1     north, west end   355 ps   Transmit word is valid
   tx_cfg      in  1     north, west end   355 ps   Transmit word is a configuration packet
   rx_data     in  64    south, region G   355 ps   Receive sample word
   rx_valid    in  1     south, region G   355 ps   Receive word is valid
   out_data    out 64    south, region G   400 ps   Corrected sample word or readback word
   out_valid   out 1     south, region G   400 ps   Output word is valid
   out_rdbk    out 1     south, region G   400 ps   Output word is a readback word
   scan_en     in  1     west              355 ps   Scan shift enable, 0 in ``func``
   scan_in     in  8     west              355 ps   Scan chain inputs
   scan_out    out 8     east              400 ps   Scan chain outputs
   =========== === ===== ================= ======== ==========================================

2.2 Port timing
---------------

The input and output delays are counted from the mean arrival of ``clk``
at the block's registers, not from the ``clk`` pin. The minimum input and
output delays are 0 ps. Each input is driven by a ``BUFx2_ASAP7_75t_R``
and each output drives 4 fF. After the 27 ps setup uncertainty, the
budgets leave the block the following time within the period, before
on-chip variation.

.. table:: Port budgets in mode func

   ====== =================== ================= =========================================
   Path   Outside the block   Left to the block Spent on
   ====== =================== ================= =========================================
   Input  355 ps              507 ps            Pin to port register, register setup
   Output 400 ps              462 ps            Register clock to output, register to pin
   ====== =================== ================= =========================================

In mode ``shift`` the input and output delays of all ports are 40% of the
10 ns period.

3 Words
=======

3.1 Transmit sample word
------------------------

A word with ``tx_valid`` = 1 and ``tx_cfg`` = 0 is a sample word. It holds
four complex samples of 16-bit two's complement I and Q, laid out as
follows.

.. table:: Transmit sample word

   ========= ========= ===================
   I bits    Q bits    Sample
   ========= ========= ===================
   [15:0]    [31:16]   Antenna 0, band A
   [47:32]   [63:48]   Antenna 0, band B
   [79:64]   [95:80]   Antenna 1, band A
   [111:96]  [127:112] Antenna 1, band B
   ========= ========= ===================

3.2 Receive and corrected sample words
--------------------------------------

The receive word on ``rx_data`` and the corrected sample word on
``out_data`` (``out_rdbk`` = 0) have one layout, shown below. Samples are
16-bit two's complement.

.. table:: Receive and corrected sample word

   ========= ========= ==========
   I bits    Q bits    Antenna
   ========= ========= ==========
   [15:0]    [31:16]   0
   [47:32]   [63:48]   1
   ========= ========= ==========

3.3 Configuration packet
------------------------

A word with ``tx_valid`` = 1 and ``tx_cfg`` = 1 is a configuration packet.
A word with ``tx_valid`` = 0 is ignored whatever ``tx_cfg`` holds. The
packet carries the fields below, and all other bits of ``tx_data`` are
ignored.

.. table:: Configuration packet

   ========= ======== ===========================================================
   Bits      Field    Use
   ========= ======== ===========================================================
   [3:0]     OPCODE   1 write register, 2 read coefficients, 3 read status.
                      Other values are ignored
   [15:8]    ADDR     Register address (opcode 1), source in ADDR[1:0] (opcode 2)
   [23:16]   TAG      Returned in each readback word of the request
   [63:32]   DATA     Write data (opcode 1)
   ========= ======== ===========================================================

3.4 Readback word
-----------------

A readback word leaves on ``out_data`` with ``out_valid`` = 1 and
``out_rdbk`` = 1. Its fields are given in the table below.

.. table:: Readback word

   ========= ===============================================================
   Bits      Content
   ========= ===============================================================
   [63:56]   TAG of the request
   [55:52]   Kind, 1 coefficient or 2 status
   [51:48]   Index, the tap i or the status word 0 to 2
   [47:0]    Payload
   ========= ===============================================================

A coefficient payload holds the committed coefficient C of the source and
tap as follows. The bits not listed are zero.

.. table:: Coefficient payload

   ========= ===============================================================
   Bits      Content
   ========= ===============================================================
   [15:0]    Real part of C, 12 bits sign-extended
   [31:16]   Imaginary part of C, 12 bits sign-extended
   [33:32]   Source
   ========= ===============================================================

The three status words carry the counters below. Each counter is 16 bits
wide, saturates at 0xFFFF and is cleared by reset only.

.. table:: Status payload

   ====== ================ ================ ================
   Word   [15:0]           [31:16]          [47:32]
   ====== ================ ================ ================
   0      TX_DROPPED       RX_UNPAIRED      FRAME_UNPAIRED
   1      FRAME_OVERLAP    RDBK_DROPPED     SNAP_ABANDONED
   2      UPDATES          RECURSION_CYCLES 0
   ====== ================ ================ ================

The counters change at the edges below, where t is the edge of the
transmit word, t_c that of the packet, h the start edge of the frame
concerned and r the edge of the receive word.

.. table:: Counter edges

   ================ ========= ==================================================
   Counter          Edge      Counted event
   ================ ========= ==================================================
   TX_DROPPED       t + 1     Sample word dropped for spacing (section 5.1)
   RX_UNPAIRED      r + 1     Receive word with no frame (section 5.2)
   FRAME_UNPAIRED   h + 13    Frame with no receive word
   FRAME_OVERLAP    h         Frame not run, at its would-be start edge
   RDBK_DROPPED     t_c + 1   Read request without room in the queue
   SNAP_ABANDONED   h + 13    Snapshot frame with no receive word, unless an
                              initialization started at h to h + 12
   UPDATES          h         Frame that carries a coefficient commit
   RECURSION_CYCLES           Length in cycles of the last covariance
                              recursion, at most 192 at four taps
   ================ ========= ==================================================

4 Registers
===========

4.1 Register map
----------------

The registers are write-only and are set by opcode 1. The Bits column
gives the bits of DATA that a register takes (DATA[0] is ``tx_data[32]``),
and the other bits of DATA are ignored. A write to an address not listed
is ignored. The reset values are shown below.

.. table:: Register map

   ===== ============ ======== ========== =============================================
   ADDR  Name         Bits     Reset      Function
   ===== ============ ======== ========== =============================================
   0x00  DELAY_A0     [7:0]    0          History delay, antenna 0 band A, in samples
   0x01  DELAY_B0     [7:0]    0          History delay, antenna 0 band B
   0x02  DELAY_A1     [7:0]    0          History delay, antenna 1 band A
   0x03  DELAY_B1     [7:0]    0          History delay, antenna 1 band B
   0x04  FRAME_DELAY  [7:0]    0          Frame delay D, in cycles
   0x05  NCO_FCW1     [31:0]   0          Kernel 1 frequency control word
   0x06  NCO_FCW2     [31:0]   0          Kernel 2 frequency control word
   0x07  SHIFT        [15:0]   0x5555     Estimate shift of source s in [4s+3:4s]
   0x08  TRK_R        [30:0]   0x00000100 Tracker measurement noise R
   0x09  TRK_Q        [30:0]   0          Tracker process noise Q
   0x0A  TRK_P0       [30:0]   0x10000000 Tracker initial covariance P0
   0x0B  TRK_CTRL     [1:0]    0          Bit 0 tracker enable. Bit 1 = 1 starts an
                                          initialization and is not stored
   ===== ============ ======== ========== =============================================

A SHIFT field of 15 acts as 14. The formats of R, Q and P0 belong to the
tracker (specification, section 10.2).

4.2 Write timing
----------------

A write packet taken at edge t_c changes its register at edge t_c + 1. A
frame that starts at edge h uses the register values as they stand after
edge h − 1, in all four slots and in every stage. A write at t_c therefore
applies to each frame with h ≥ t_c + 2 and to no earlier frame. The
tracker latches its settings at fixed edges instead (section 6).
FRAME_DELAY is the exception: a frame at edge h uses it as it stands after
edge h − 2, so a FRAME_DELAY write applies to frames with h ≥ t_c + 3.

FRAME_DELAY should be written only when no sample has been accepted in
the last 256 cycles, and no sample should follow in the cycle after the
write. Section 8 gives the outcome of a FRAME_DELAY write with samples in
flight.

5 Normal operation
==================

5.1 Sample acceptance
---------------------

A sample word taken at edge t is accepted if no sample word was accepted
at edges t − 3 to t − 1. A sample word that comes sooner is dropped and
counted. It is not written to the history, starts no frame and gets no
sample number. Only accepted words count for the spacing, so words at t,
t + 2 and t + 4 give two accepted samples (t and t + 4) and one drop.
Configuration packets do not count for the spacing and may be taken in
any cycle, back to back or between samples.

Accepted samples are numbered n = 0, 1, 2, ... from reset, and sample n
is written to history address n mod 256. The frame of sample n reads band
b of antenna a from address (n − DELAY_ba) mod 256, antenna 0 at the
frame's start edge h and antenna 1 at edge h + 2 (section 5.2). Each read
sees every sample accepted up to the edge before it. At delay d the read
returns sample n − d if fewer than 256 − d samples were accepted after
sample n by then, and otherwise the newer sample that has reused the
address. An address not written since reset reads as zero.

Accepted samples are at least 4 edges apart, so at frame delay D at most
⌊D/4⌋ samples follow sample n before antenna 0's read and ⌊(D + 2)/4⌋
before antenna 1's. The delays in the table below therefore always return
sample n − d, whatever the pattern of sample gaps. Longer delays return
n − d only while the samples come further apart.

.. table:: Longest history delay at frame delay D

   ======= ========= =====================
   Antenna Read edge Longest delay d
   ======= ========= =====================
   0       h         255 − ⌊D/4⌋
   1       h + 2     255 − ⌊(D + 2)/4⌋
   ======= ========= =====================

Both reach 255 only for D ≤ 1, and at D = 255 they are 192 and 191.
Section 5.2 gives them by receive offset.

5.2 Frames and pairing
----------------------

Each accepted sample starts one frame. The frame of sample n, accepted at
edge t, starts at edge h = t + 1 + D, where D is FRAME_DELAY (0 to 255).
Its four slots, one per source, enter the pipeline in cycles h to h + 3,
and its four estimates meet one receive word in the subtract cycle h + 12.

A receive word taken at edge r pairs with the frame whose start edge is
h = r − 12. The receive chain's offset W is the number of edges from the
transmit word of sample n to the receive word of sample n. Pairing holds
for any pattern of 4- and 5-cycle gaps when the frame delay is set from
W as follows::

    D = W − 13,    13 ≤ W ≤ 268

The 13 cycles are those of the pipeline from the frame start to the
output port register (section 5.5), which is fixed in this release, so
the block pairs every offset in that window. A receive word with no frame
in its subtract cycle is passed with zero estimates, so its corrected
sample equals the receive sample. A frame with no receive word gives no
output. Both cases are counted.

Written with W, the longest history delays of section 5.1 are
255 − ⌊(W − 13)/4⌋ for antenna 0 and 255 − ⌊(W − 11)/4⌋ for antenna 1.
Both antennas have the whole 255-sample history only at W = 13 and
W = 14, and every further 4 cycles of W take one sample off each
antenna's longest delay. The table gives the shortest offsets and the
longest one.

.. table:: Longest history delay by receive offset W

   ======== ======== ========= =========
   W        D        Antenna 0 Antenna 1
   ======== ======== ========= =========
   13, 14   0, 1     255       255
   15, 16   2, 3     255       254
   17, 18   4, 5     254       254
   19, 20   6, 7     254       253
   21, 22   8, 9     253       253
   267, 268 254, 255 192       191
   ======== ======== ========= =========

5.3 Output selection
--------------------

The output port register loads at each edge e by the rule below.

.. table:: Output selection at edge e

   ============================================ ========= ======== ================
   Condition                                    out_valid out_rdbk out_data
   ============================================ ========= ======== ================
   A receive word was taken at edge e − 1       1         0        Corrected sample
   Otherwise, the readback queue is not empty   1         1        Queue head
   Otherwise                                    0         0        Unchanged
   ============================================ ========= ======== ================

A corrected sample is never delayed by readback. A readback word waits
for an edge whose previous edge took no receive word.

5.4 Readback
------------

A read request (opcode 2 or 3) taken at edge t_c is accepted if the
readback queue, as it stands after edge t_c, has room for the whole
response. The queue holds 8 words. Opcode 2 for source s returns T words,
one per tap i = 0 to T − 1 in that order, and opcode 3 returns the three
status words in order. The words enter the queue at edge t_c + 1 with the
values that stand after edge t_c, and leave in order. The first word can
appear on ``out_data`` at edge t_c + 2. The design is built with T = 3.

5.5 Latency
-----------

Latency is counted in edges from the edge that gives a history SRAM its
read address to the edge that loads the output port register. Neither
latency depends on configuration.

.. table:: Latency

   ========================== ======== ===== ================================
   Path                       Cycles   Bound Note
   ========================== ======== ===== ================================
   History read, antenna 0    13       20    Edges h to h + 13
   History read, antenna 1    11       20    Edges h + 2 to h + 13
   Receive input to output    2        4     Pin register and output register
   ========================== ======== ===== ================================

A receive word taken at edge r loads the output port register at edge
r + 1.

5.6 Timing example
------------------

Sample n is accepted at edge t, and FRAME_DELAY is 7, so W = 20. The
table gives the edges at which its frame acts.

.. table:: Frame of a sample accepted at edge t with D = 7

   ============ ============ ====================================================
   Edge         Frame edge   Event
   ============ ============ ====================================================
   t                         Transmit word taken and accepted
   t + 1                     Sample n in the write buffers at address n mod 256
   t + 8        h            Frame start. Antenna 0 read addresses, NCO phases
                             advance, tracker requests sampled
   t + 10       h + 2        Antenna 1 read addresses
   t + 15       h + 7        Coefficient bank read by slot 0, and written by a
                             commit or clear for source 0
   t + 18       h + 10       Same for slot 3
   t + 20       h + 12       Receive word of sample n taken (W = 20)
   t + 21       h + 13       Corrected sample n on ``out_data``, ``out_valid`` = 1,
                             ``out_rdbk`` = 0. Pairing counters, tracker residual
   ============ ============ ====================================================

In general slot s reads the coefficient bank in cycle h + s + 7. Its
estimate register loads at edge h + s + 9, and the last one at h + 12.

6 Coefficient updates
=====================

The coefficients used by the filter and returned by readback change only
by a commit, a clear or reset. Reset clears them to zero and clears the
tracker enable.

TRK_R must be set by the rule of specification section 10.2 before
TRK_CTRL bit 0 is set. With TRK_CTRL bit 0 set, the tracker updates the
sources in the order 0, 1, 2, 3, 0, ... An update takes a snapshot of its
source in one frame F, the first frame that starts while the snapshot
request stands. If frame F
meets a receive word, the update starts at edge h + 13 of F and latches
TRK_R and TRK_Q as they stand after edge h + 12. If frame F meets no
receive word, the snapshot is abandoned and counted at edge h + 13, and
the next frame that starts at an edge h′ ≥ h + 14 takes it again.

The new coefficients of source s are committed in slot s of frame F + 64,
the 64th frame run after F (the frame of the 64th accepted sample after
that of F while FRAME_DELAY is steady). They are written at edge
h + s + 7 of that frame, so sample F + 64 is the first corrected sample
that uses them, at any pattern of sample gaps. UPDATES counts at
the start edge of frame F + 64. The snapshot request of the next update
stands from frame F + 64, and updates follow each other every 64 samples.

An initialization writes P = P0·I and c = 0 for all four sources into the
covariance SRAM and takes exactly 64 cycles from its start edge t_i. It
starts at t_i = t_r + 3 after every reset (section 7), and at
t_i = t_c + 2 after a TRK_CTRL write with bit 1 set taken at edge t_c.
TRK_P0 is latched as it stands after edge t_i − 1. The first snapshot
after an initialization is taken from the first frame that starts at
h ≥ t_i + 64.

An initialization started by a command also cancels a running update and
a pending commit. The first frame that starts at h ≥ t_i + 1 carries a
clear in all four slots, which zeroes the coefficients of source s at
edge h + s + 7. The first update after the command therefore starts from
cleared coefficients.

7 Reset
=======

``rst_n`` is synchronous and active low. It reaches the registers three
edges after the pin. Let t_a be the first edge at which ``rst_n`` is low
and t_r the first edge at which it is high again. The reset must hold
``rst_n`` low for at least 16 consecutive edges. A word at the ``tx_`` or
``rx_`` pins at edge e is taken only if ``rst_n`` was high at edge e − 3.

.. table:: Reset sequence

   ============== ==============================================================
   Edge           Event
   ============== ==============================================================
   t_a + 1, 2     Output words of the traffic before reset can still appear
   t_a + 3        Registers with a reset cleared. ``out_valid`` = 0,
                  ``out_rdbk`` = 0, ``out_data`` = 0. Frames in flight, the
                  readback queue, counters, coefficients, NCO phases, fill
                  count and configuration registers (reset values) cleared.
                  A write taken at t_a + 1 or t_a + 2 is lost.
                  No word is taken from here to t_r + 2
   t_r + 3        First edge at which ``tx_`` and ``rx_`` take a word (sample
                  word, packet or receive word). The first accepted sample is
                  n = 0. Tracker initialization starts
   t_r + 4        First corrected sample possible, from a receive word at
                  t_r + 3, which meets no frame
   t_r + 4 + D    First frame start possible
   t_r + 5        First readback word possible, for a request at t_r + 3
   t_r + 67       Initialization over. First snapshot possible from a frame
                  starting here or later
   ============== ==============================================================

``out_valid`` and ``out_rdbk`` stay 0 from t_a + 3 until the first output
word after reset. The SRAMs keep their contents through reset, but a
history address not written since reset reads as zero and the covariance
SRAM is initialized before the first update.

8 Requests that meet
====================

The outcome of each case in which two requests meet on one address or
resource is given in the table below. Where the outcome is left open, the
table says so, and the testbench must not check it.

.. table:: Meeting requests and their outcome

   ===================================== ===========================================================
   Case                                  Outcome
   ===================================== ===========================================================
   Corrected sample and readback word    The corrected sample is output. The readback word stays at
   for one output edge                   the queue head for the next edge whose previous edge took
                                         no receive word
   Configuration write and a frame in    A frame with h ≤ t_c + 1 uses the old values in all slots
   flight                                and stages, a frame with h ≥ t_c + 2 the new ones. SHIFT
                                         travels with each slot
   FRAME_DELAY write with samples in     A frame starts at h when a sample was accepted at
   flight                                h − 1 − D, with D as it stands after edge h − 2, so a
                                         sample's frame can start twice or not at all. A start
                                         blocked by the 4-edge rule is counted in FRAME_OVERLAP
   A frame start fewer than 4 edges      The frame is not run and is counted at its would-be start
   after the start of the last frame     edge. This follows only from a FRAME_DELAY change in
   that ran                              flight
   Commit or clear and the filter's      Written at edge h + s + 7 of the frame that carries it.
   read of the bank                      That frame's slot s and all later frames use the new
                                         coefficients, earlier frames the old ones
   Commit or clear and a coefficient     The response holds the coefficients as they stand after
   read request                          edge t_c of the request
   History write and read of one SRAM    The one-entry write buffer drains in the first cycle in
                                         which its SRAM is not read. A read of the buffer's address
                                         returns the buffer's word. Reads see every sample accepted
                                         up to edge h − 1 (antenna 0) or h + 1 (antenna 1)
   History address reused                A delay beyond the limit of section 5.1 returns the newer
                                         sample that has reused the address
   Receive word with no frame            ``out_data`` carries the receive word unchanged, counted
                                         in RX_UNPAIRED
   Frame with no receive word            No output. Counted in FRAME_UNPAIRED. A snapshot taken in
                                         that frame is abandoned and taken again (section 6)
   Sample word within 3 edges of the     Dropped and counted in TX_DROPPED. No history write, frame
   last accepted sample                  or sample number
   Packet in the cycle pattern of        Decoded as a packet. It does not count for sample spacing
   samples or between them
   Read request without room in the      Dropped whole and counted in RDBK_DROPPED. No word of it
   readback queue                        enters the queue
   Two read requests back to back        Each is checked against the queue after its own edge,
                                         which holds the earlier request's words. Accepted
                                         responses leave in request order without interleaving.
                                         At T = 3, while receive words hold the output, two
                                         coefficient requests hold six words and a third request
                                         at the next edge is dropped
   TRK_CTRL initialization and a         The update is cancelled and is not committed
   running update
   TRK_CTRL initialization and a         The commit is cancelled. Only a frame that starts at edge
   pending commit                        t_i itself still carries the requests as they stood before
                                         the command, and can commit. The clear in the next frame
                                         zeroes the coefficients again
   TRK_P0 write and an initialization    P0 is taken as it stands after edge t_i − 1. A later write
                                         applies to the next initialization
   TRK_R or TRK_Q write and an update    R and Q are taken after edge h + 12 of the snapshot frame.
                                         A later write applies to the next update
   Snapshot request during an            No snapshot is taken from a frame that starts before
   initialization                        t_i + 64
   Transfer in the first cycles after    No word is taken before edge t_r + 3 (section 7)
   reset
   ===================================== ===========================================================

9 Limitations
=============

The limitations of this release that are seen at the ports are listed
below. Neither is checked as an error by the block.

.. table:: Limitations

   =================== ==========================================================
   Limitation          Effect at the ports
   =================== ==========================================================
   History depth       A history delay above the limit of section 5.1 can return
                       a newer sample than n − d. The limit is 255 only for
                       D ≤ 1 (W ≤ 14)
   Tracker convergence With both sources of an antenna active, their trackers
                       learn from one residual, and the corrected samples
                       approach the noise floor only after tens of thousands of
                       samples. The integration notes (section 11) give the
                       figures
   =================== ==========================================================
