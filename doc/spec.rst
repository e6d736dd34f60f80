.. ===========================================================================
.. spec.rst : Kloten-PIMC canceller specification
.. ===========================================================================

==========================================
Kloten-PIMC canceller macro: specification
==========================================

1 Design
========

Kloten-PIMC cancels the cross-band passive intermodulation (PIM) of one
antenna pair in a dual-band FDD radio. Each antenna's band-A and band-B
transmit samples are written into history SRAMs and read back at a
programmed delay. One time-shared kernel pipeline forms the third-order
products A²·conj(B) and B²·conj(A), rotates each by a numerically
controlled oscillator (NCO) to the receive band's center and passes it
through a memory filter. The estimate of each antenna is subtracted from
its receive sample. A Kalman tracker per source updates the filter
coefficients in the background.

The macro is one flat ASAP7 block, ``pimc``, clocked by ``clk`` at
1.125 GHz (889 ps), with about 50,000 placed cells and five SRAMs
(four ``fakeram7_256x32``, one ``fakeram7_128x64``). The chip carries four
instances, one per antenna pair of an 8T8R radio unit.

A *source* is one antenna and one kernel. The sources are numbered as the
slots of a frame:

.. table:: Sources and slots

   ====== ======= ====== ===============================
   Source Antenna Kernel Product
   ====== ======= ====== ===============================
   0      0       1      A0² · conj(B0)
   1      0       2      B0² · conj(A0)
   2      1       1      A1² · conj(B1)
   3      1       2      B1² · conj(A1)
   ====== ======= ====== ===============================

The number of filter taps per source is the parameter ``TAPS`` (T). The
design is built with T = 3, chosen from trial synthesis (section 15).

2 Ports
=======

Every input and output is registered at its pin. The table gives the
ports, their edges and the pin order.

.. table:: Ports

   =========== === ===== ================= ==============================================
   Port        Dir Width Edge              Content
   =========== === ===== ================= ==============================================
   clk         in  1     south, center     Clock, 1.125 GHz
   rst_n       in  1     west              Synchronous reset, active low
   tx_data     in  128   north, whole edge Transmit word; bit 0 at the west end
   tx_valid    in  1     north, west end   Transmit word is valid
   tx_cfg      in  1     north, west end   Transmit word is a configuration packet
   rx_data     in  64    south, region G   Receive word
   rx_valid    in  1     south, region G   Receive word is valid
   out_data    out 64    south, region G   Corrected sample or readback word
   out_valid   out 1     south, region G   Output word is valid
   out_rdbk    out 1     south, region G   Output word is readback, not a sample
   scan_en     in  1     west              Scan shift enable, clock-gate test enable
   scan_in     in  8     west              Scan chain inputs
   scan_out    out 8     east              Scan chain outputs
   =========== === ===== ================= ==============================================

A transmit sample word holds four complex samples of 32 bits. Each holds
I in its low half and Q in its high half.

.. table:: Transmit sample word

   ========= ==================
   Bits      Sample
   ========= ==================
   [31:0]    Antenna 0, band A
   [63:32]   Antenna 0, band B
   [95:64]   Antenna 1, band A
   [127:96]  Antenna 1, band B
   ========= ==================

The receive word holds antenna 0 in ``rx_data[31:0]`` and antenna 1 in
``rx_data[63:32]``, again I low and Q high. A corrected output sample has
the same layout. ``out_data[k]`` is placed beside ``rx_data[k]``.

3 Clocking and reset
====================

3.1 Clock
---------

``clk`` is the only functional clock. In mode ``func`` it runs at 889 ps
with ``scan_en`` at 0. In mode ``shift`` it runs at 10 ns with ``scan_en``
at 1, and the scan chains shift. Every register samples on the rising edge.
Clock gates (``ICGx1``) sit at each pipeline stage group, at the tracker and
at the configuration and counter groups. Each gate is enabled by its stage's
slot token, or by its local reset, or by ``scan_en``.

3.2 Reset
---------

``rst_n`` is synchronous and active low. It is registered at its pin and
passed through two more register levels (the reset tree), so every
register with a reset sees ``rst_n`` three edges late. Let edge *e* be a
rising edge of ``clk``. A register with a reset is cleared at edge e + 3 if
``rst_n`` was low at edge e. The minimum reset length is 16 cycles (16
consecutive edges with ``rst_n`` low).

A word at the ``tx_`` or ``rx_`` pins at edge e is taken only if ``rst_n``
was high at edge e − 3. If t_r is the first edge at which ``rst_n`` is
sampled high after a reset, the first word that either port accepts is the
one at edge t_r + 3. ``out_valid`` and ``out_rdbk`` are 0 from edge
t_a + 3 on, where t_a is the first edge with ``rst_n`` low, until the first
output word after reset. ``out_data`` is cleared to 0 by reset.

Every clock gate is open while its local reset is asserted, so the
synchronous reset reaches registers that the slot tokens would otherwise
keep unclocked.

Reset clears every valid bit and slot token, the frame delay line, the
write and frame pointers and fill count, the estimate registers, the
regressor delay lines, the NCO phases, the coefficient bank, the readback
queue, the status counters, the tracker's state and every configuration
register (to the values of section 5.3). Other datapath registers have no
reset. The SRAMs keep their contents. The fill count makes old history
unobservable (section 6), and the tracker initializes the covariance SRAM
after every reset (section 10.5).

4 Arithmetic
============

4.1 Rounding and saturation
---------------------------

Every narrowing step rounds to nearest with ties away from zero and then
saturates. For an integer v and a shift s ≥ 1::

    rnd(v, s) = (v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s
    sat(v, w) = min(max(v, -2^(w-1)), 2^(w-1) - 1)

``>>>`` is the arithmetic shift right. ``rnd(v, 0)`` is v. A complex value
is rounded and saturated part by part. All products and sums before a
rounding point are exact.

4.2 Formats
-----------

.. table:: Number formats

   ==================== ============== =========================================
   Value                Width          Note
   ==================== ============== =========================================
   Transmit sample      16 + 16        Integer, two's complement
   Receive sample       16 + 16        Integer
   Square S             18 + 18        ``sat18(rnd(X², 14))``
   Cross product P      18 + 18        ``sat18(rnd(S·conj(Y), 16))``
   Phasor               16 + 16        Cosine and sine, at most 32767
   Rotated z            18 + 18        ``sat18(rnd(P·phasor, 15))``
   Coefficient C        12 + 12        Fraction, c = C / 2^11
   Estimate             18 + 18        Two bits below the receive LSB
   Residual e           20 + 20        Exact, in estimate units
   Output sample        16 + 16        ``sat16(rnd(e, 2))``
   ==================== ============== =========================================

4.3 Kernel
----------

For each slot the operands (X, Y) are (A, B) for kernel 1 and (B, A) for
kernel 2, where A and B are the antenna's band-A and band-B history
samples (section 6). With X = xi + j·xq and Y = yi + j·yq::

    S  = sat18(rnd( (xi·xi - xq·xq) + j·(2·xi·xq), 14 ))
    P  = sat18(rnd( S · conj(Y), 16 ))

4.4 NCO and rotation
--------------------

Each kernel k has a 32-bit phase accumulator φk. Frame n of kernel k uses
the phase value φk(n) and then advances it::

    φk(0) = 0 after reset
    φk(n+1) = (φk(n) + FCWk(n)) mod 2^32

FCWk(n) is the register ``NCO_FCWk`` as seen by frame n (section 5.4).
Both antennas' slots of kernel k in frame n use φk(n). The phase index is
p = φk(n)[31:22] (10 bits, truncated). The quarter-wave table holds::

    TAB[i] = round(32767 · cos(2π·i / 1024)),  i = 0 .. 256

with round() to nearest, ties away from zero. With q = p[9:8] and
i = p[7:0], the phasor (cos, sin) is:

.. table:: Quadrant mapping

   === ================ ================
   q   cos              sin
   === ================ ================
   0   TAB[i]           TAB[256 - i]
   1   −TAB[256 − i]    TAB[i]
   2   −TAB[i]          −TAB[256 − i]
   3   TAB[256 − i]     −TAB[i]
   === ================ ================

The rotated sample is ``z = sat18(rnd(P · (cos + j·sin), 15))``. The
generated table is ``rtl/pimc_phasor_rom.sv``, written by
``model/gen_phasor_rom.py``.

4.5 Memory filter
-----------------

Source s keeps its rotated samples in a regressor delay line, so that at
frame n it holds z_s[n−1] .. z_s[n−T+1]. The estimate is the sum of the
conjugated coefficients times the regressor::

    acc_s[n] = Σ_{i=0}^{T-1} conj(C_s,i) · z_s[n−i]
    est_s[n] = sat18(rnd(acc_s[n], SHIFT_s + 6))

SHIFT_s is the source's 4-bit field of register ``SHIFT``. The values 0 to
14 are used as written, and 15 acts as 14, so the rounding shift runs from
6 to 20. The conjugate is required by the tracker's recursion (section 10):
with conj(c)·z the update c ← c + k·e* converges, and with c·z it drives
the imaginary part of the error up.

The delay line of source s shifts once per frame, in that source's slot,
and is cleared by reset. A slot that is not run (no frame) leaves it alone.

4.6 Subtraction
---------------

For antenna a with receive sample r (16 + 16 bits) and the estimates of
its two sources in the same frame::

    e_a   = 4·r − est_{a,1} − est_{a,2}        (exact, 20 + 20 bits)
    out_a = sat16(rnd(e_a, 2))

A receive sample that meets no frame is passed with zero estimates, so
``out_a = r``.

5 Transmit capture and configuration
====================================

5.1 Sample words
----------------

A word with ``tx_valid`` = 1 and ``tx_cfg`` = 0 is a sample word. A sample
word at edge t is *accepted* if no sample word was accepted at edges t − 3
to t − 1. A sample word that comes sooner is dropped and counted
(``TX_DROPPED``). Accepted samples are numbered n = 0, 1, 2, ... from
reset, and sample n is written to history address n mod 256.

5.2 Configuration packets
-------------------------

A word with ``tx_valid`` = 1 and ``tx_cfg`` = 1 is a configuration packet.
Packets may arrive in any cycle, including back to back and between
samples. The packet fields are:

.. table:: Configuration packet

   ======== ======== =========================================
   Bits     Field    Use
   ======== ======== =========================================
   [3:0]    OPCODE   1 write register, 2 read coefficients,
                     3 read status; others are ignored
   [15:8]   ADDR     Register address; for opcode 2, the source
                     in ADDR[1:0]
   [23:16]  TAG      Returned in each readback word
   [63:32]  DATA     Write data
   ======== ======== =========================================

All other bits are ignored, as are the bits of ADDR and DATA that a
request does not use. A word with ``tx_valid`` = 0 is ignored.

5.3 Registers
-------------

The registers are write-only. Readback returns coefficients and counters
(section 9), not registers. A write to an address not listed is ignored.

.. table:: Configuration registers

   ===== ============ ======== ========== ==========================================
   Addr  Name         Bits     Reset      Function
   ===== ============ ======== ========== ==========================================
   0x00  DELAY_A0     [7:0]    0          History delay, antenna 0 band A
   0x01  DELAY_B0     [7:0]    0          History delay, antenna 0 band B
   0x02  DELAY_A1     [7:0]    0          History delay, antenna 1 band A
   0x03  DELAY_B1     [7:0]    0          History delay, antenna 1 band B
   0x04  FRAME_DELAY  [7:0]    0          Frame delay D in cycles
   0x05  NCO_FCW1     [31:0]   0          Kernel 1 frequency control word
   0x06  NCO_FCW2     [31:0]   0          Kernel 2 frequency control word
   0x07  SHIFT        [15:0]   0x5555     Estimate shift, source s in [4s+3:4s]
   0x08  TRK_R        [30:0]   0x00000100 Measurement noise R
   0x09  TRK_Q        [30:0]   0          Process noise Q
   0x0A  TRK_P0       [30:0]   0x10000000 Initial covariance P0
   0x0B  TRK_CTRL     [1:0]    0          Bit 0 tracker enable; writing bit 1 = 1
                                          starts an initialization (not stored)
   ===== ============ ======== ========== ==========================================

The formats of R, Q and P0 are given in section 10.2. They are unsigned
31-bit values, so bit 31 of a write is dropped.

5.4 When a write takes effect
-----------------------------

A packet at edge t_c is decoded in the following cycle, and the register
changes at edge t_c + 1. A frame that starts at edge h (section 7.1) uses
the register values as they stand after edge h − 1, in every slot and
every stage. So a write at edge t_c applies to every frame with
h ≥ t_c + 2 and to no frame before it, and the four slots of a frame
always see one configuration. The estimate shift travels with each slot,
so a ``SHIFT`` write never changes a frame already started.

``FRAME_DELAY`` takes effect one edge later than the other registers: a
frame that starts at edge h uses it as it stands after edge h − 2, so a
write at edge t_c applies to frames with h ≥ t_c + 3. The extra edge lets
the frame-address count start from registers. ``FRAME_DELAY`` should be
changed only when no sample has been accepted in the last 256 cycles nor
in the cycle after the write, because a larger delay reaches back to
samples whose frames have already run.
A change with samples in flight can start frames early or late, start a
sample's frame twice, or skip it, until the delay line has emptied. Only a
start that the overlap rule of section 7.1 blocks is counted (in
``FRAME_OVERLAP``). A frame starts at edge h when a sample was accepted at
edge h − 1 − D, with D as it stands after edge h − 2.

6 History
=========

Four single-port 256x32 SRAMs hold the transmit samples: antenna 0 band A,
antenna 0 band B, antenna 1 band A, antenna 1 band B. Each accepted sample
is written to all four at address n mod 256 through a one-entry write
buffer per SRAM. The buffer is written at edge t + 1 for a sample accepted
at edge t, and it drains into the SRAM in the first cycle in which that
SRAM is not read. A read whose address equals the buffer's returns the
buffer's word.

The frame of sample n reads antenna 0's two SRAMs at its start edge h and
antenna 1's two at h + 2. The address for band b of antenna a is::

    addr = (n − DELAY_ba) mod 256

The result is the word most recently written at that address by a sample
accepted at an edge up to h − 1 (or h + 1 for antenna 1). If that address
has not been written since reset, the result is zero (the fill mask). A
read at delay d therefore returns sample n − d, provided that fewer than
256 − d samples were accepted after n by the read. At frame delay D,
up to ⌊(D + 2)/4⌋ samples can be accepted after n before antenna 1's read,
so delays d ≤ 255 − ⌊(D + 2)/4⌋ return sample n − d. A larger delay returns
a newer sample that has reused the address. Delays up to 255 hold for
D ≤ 1. This limit comes from the history depth and is listed in the
project's open items.

7 Frames, slots and pairing
===========================

7.1 Frame start
---------------

Each accepted sample starts one frame. The frame of sample n, accepted at
edge t, starts at edge h = t + 1 + D, where D is ``FRAME_DELAY``. The
frame address is n's own write address, carried with the delayed strobe,
so the history read never depends on how many samples arrived meanwhile.

A frame whose start falls fewer than 4 edges after the start of the last
frame that ran is not run and is counted in ``FRAME_OVERLAP``. This happens only
when the frame delay changes with samples in flight.

At its start edge a frame also advances both NCO phases, and samples the
tracker's requests (section 10.4) for its slots.

7.2 Slots and pipeline
----------------------

A frame has four slots, one per source, in the cycles h, h+1, h+2 and
h+3. Slot s enters the pipeline in cycle h + s and carries a valid token,
which opens the clock gate of each stage it reaches. Antenna 0's SRAM
words, read at h, serve slots 0 and 1. Antenna 1's words, read at h + 2,
serve slots 2 and 3.

.. table:: Slot pipeline (slot s of the frame that starts at edge h)

   =========================== ============ =======================================
   Stage                       Register at  Work
   =========================== ============ =======================================
   History read                h + s + 1    SRAM access, bypass, fill mask, operand
                                            select, Booth recoding
   Square 1                    h + s + 2    Partial products, 4-2 tree, carry-save
   Square 2                    h + s + 3    Carry-lookahead add, round, saturate
   Cross product 1             h + s + 4    Partial products, tree
   Cross product 2             h + s + 5    Add, round, saturate
   Rotate 1                    h + s + 6    Phasor, partial products, tree
   Rotate 2                    h + s + 7    Add, round, saturate
   Filter 1                    h + s + 8    4T products, one tree per part
   Filter 2                    h + s + 9    Add, shift, round, saturate, estimate
   Subtract                    h + 13       Sum, subtract, round, saturate, output
   =========================== ============ =======================================

The filter's first stage reads the coefficient bank in cycle h + s + 7.
A coefficient commit or clear for source s (section 10.4) is written at
edge h + s + 7 of the frame that carries it, so that frame's slot s uses
the new coefficients and every earlier frame the old ones. The regressor
delay line of source s shifts at edge h + s + 8.

The four estimates of frame n are complete after edge h + 12, and the
subtract cycle is h + 12.

7.3 Pairing
-----------

A receive word taken at edge r is paired with the frame whose subtract
cycle is r, that is the frame with h = r − 12. For sample n accepted at
edge t this gives r = t + 13 + D. The receive chain's offset W, the
number of edges from the transmit word of sample n to its receive word,
fixes the frame delay::

    D = W − 13,    13 ≤ W ≤ 268

Because the transmit and receive strobes come from one sample-rate enable,
W is constant, and pairing holds for any pattern of 4- and 5-cycle gaps.
The pipeline is frozen at 13 cycles, so the block pairs every offset in
that window. The longest correct history delay falls by one sample for
every 4 cycles of W beyond 14, to 255 − ⌊(W − 13)/4⌋ for antenna 0 and
255 − ⌊(W − 11)/4⌋ for antenna 1. Both antennas have the whole
255-sample history only at W = 13 and W = 14 (interface, section 5.2).

A receive word with no frame in its subtract cycle is passed with zero
estimates and counted in ``RX_UNPAIRED``. A frame with no receive word is
dropped and counted in ``FRAME_UNPAIRED``.

8 Output and readback
=====================

The output port register loads at every edge e as follows.

.. table:: Output selection at edge e

   ============================================ ========= ======== ================
   Condition                                    out_valid out_rdbk out_data
   ============================================ ========= ======== ================
   A receive word was taken at edge e − 1       1         0        Corrected sample
   Otherwise, the readback queue is not empty   1         1        Queue head
   Otherwise                                    0         0        Unchanged
   ============================================ ========= ======== ================

Corrected samples always come first, because their latency is fixed. So a
readback word waits for a cycle without a receive word.

A read request (opcode 2 or 3) at edge t_c is accepted if the readback
queue, as it stands after edge t_c, has room for its whole response. The
queue holds 8 words. A request that does not fit is dropped and counted
in ``RDBK_DROPPED``. An accepted request's words enter the queue at edge
t_c + 1, with the values that stand after edge t_c, and leave in order.
Two requests in back-to-back words are taken in order. The response is:

* opcode 2, source s: T words, tap i = 0 .. T−1, with the committed
  coefficient C_s,i;
* opcode 3: 3 status words.

.. table:: Readback word

   ======== ================================================================
   Bits     Content
   ======== ================================================================
   [63:56]  TAG of the request
   [55:52]  Kind: 1 coefficient, 2 status
   [51:48]  Index: tap i, or status word 0 to 2
   [47:0]   Payload
   ======== ================================================================

A coefficient payload holds C's real part sign-extended in [15:0], its
imaginary part sign-extended in [31:16], and the source in [33:32]. The
rest is zero.

.. table:: Status words (payload)

   ====== ======================= ======================= =======================
   Word   [15:0]                  [31:16]                 [47:32]
   ====== ======================= ======================= =======================
   0      TX_DROPPED              RX_UNPAIRED             FRAME_UNPAIRED
   1      FRAME_OVERLAP           RDBK_DROPPED            SNAP_ABANDONED
   2      UPDATES                 RECURSION_CYCLES        0
   ====== ======================= ======================= =======================

The counters are 16 bits wide, saturate at 0xFFFF and are cleared by reset
only. Each counter changes at a fixed edge: ``TX_DROPPED`` at t + 1 for
the word at t, ``RDBK_DROPPED`` at t_c + 1, ``FRAME_OVERLAP`` at the frame's
would-be start edge, ``RX_UNPAIRED`` at r + 1 for a receive word taken at
edge r, ``FRAME_UNPAIRED`` and ``SNAP_ABANDONED`` at edge h + 13, and ``UPDATES`` at the start edge h
of the frame that carries the commit. ``RECURSION_CYCLES`` holds the length of the last covariance
recursion in cycles (section 10.3).

9 Latency
=========

Latency is counted in edges from the edge that gives a history SRAM its
read address to the edge that loads the output port register.

.. table:: Latency

   ========================== ========== ===== ===========
   Path                       Measured   Bound Note
   ========================== ========== ===== ===========
   History read, antenna 0    13         20    h to h + 13
   History read, antenna 1    11         20    h + 2 to h + 13
   Receive input to output    2          4     Edge r − 1 (launch) to r + 1
   ========================== ========== ===== ===========

Both latencies are fixed and do not depend on configuration. The
shortest echo that can be aligned is the one at frame delay 0.

10 Tracker
==========

10.1 Model
----------

The tracker runs one update at a time, for the sources in the order
0, 1, 2, 3, 0, ... For source s of antenna a, with regressor x (the
source's z[n] .. z[n−T+1] in estimate units) and residual e (e_a of the
same frame), the update is::

    u = P·x
    α = xᴴ·u + R
    r = 1/α
    k = u·r
    c ← c + k·e*
    P ← P − k·uᴴ + Q·I

The model assumes the estimate est = Σ conj(c_i)·x_i of section 4.5.

10.2 Fixed-point formats
------------------------

The tracker's arithmetic is one shared 32 × 32 real multiply-accumulate
with a 72-bit accumulator. Every stored or passed result rounds (4.1) and
saturates to 32 bits. The regressor is widened with the source's shift,
latched with the snapshot, so that the tracker always sees it in one
scale whatever the shift::

    X_i = z_s[n−i] · 2^(14 − SHIFT_s)

No bit of z is dropped. The remaining formats, the reciprocal's seed
table and Newton steps, and the meaning of R, Q and P0, are given in
``doc/tracker.rst``.

Both sources of an antenna are updated from one residual, so the noise
that each tracker sees includes the other source's uncancelled echo.
``TRK_R`` must be set to about 64 times the mean receive power
(I² + Q², in receive LSB²) before cancellation, saturated to 0x7FFFFFFF.
With a smaller R the first updates fit the other source's echo, and the
residual rises before it decays. Even with this rule, convergence with
both sources of an antenna active is slow: in the model's shared-residual
case the residual is still 2.4 to 3.4 times the noise floor after 200
updates per source (51,200 samples).
Every tracker learns from its antenna's residual, whether or not its
kernel carries echo, so ``TRK_R`` must be set by this rule before the
tracker is enabled. At the reset value the residual can exceed its
uncancelled level for thousands of samples.

10.3 Schedule
-------------

The covariance recursion (u, α, r, k and the P update) takes at most 192
cycles at four taps. ``RECURSION_CYCLES`` reports the last one's length.
The coefficient update follows it. Both finish long before the commit,
which is counted in samples.

10.4 Snapshot and commit
------------------------

The tracker raises a snapshot request for its next source when it is
enabled and idle. The first frame that starts while the request stands
carries a snapshot flag in that source's slot. At edge h + s + 8 the
filter copies the slot's z[n] .. z[n−T+1] and its shift into the
snapshot register. The residual of that frame arrives at edge h + 13.

* If the frame met a receive word, the update starts at edge h + 13 and
  latches R and Q as they stand after edge h + 12.
* If not, the snapshot is abandoned and counted, and the request stands
  again from edge h + 13. The next frame that starts at h' ≥ h + 14 takes
  the snapshot.

The commit distance is 64 samples. The new coefficients are committed by
the frame that starts 64 frames after the snapshot frame (frame F + 64
for a snapshot in frame F), in that source's slot (section 7.2), so the
first sample with new coefficients is exactly sample F + 64 whatever the
gaps between samples. The next update's snapshot request stands from the
same frame: frame F + 64 also carries the snapshot flag of the next
source, so update intervals are 64 samples.

The request stands only while the tracker is enabled (``TRK_CTRL`` bit 0
as it stands after edge h − 1) and idle: the initialization is over, no
snapshot is outstanding, and no commit is pending unless this frame
carries it. Clearing the enable bit stops new snapshots only, so an update
already started still commits. Frames are counted as they are run, so a
start that the overlap rule blocks does not count towards F + 64.

10.5 Initialization
-------------------

An initialization sets P = P0·I and c = 0 for all four sources, and
takes exactly 64 cycles. Each source is marked fresh, and its first update
reads P0·I and zero coefficients in place of the covariance SRAM's words
and writes the SRAM back, so old SRAM contents are never used. It starts at edge t_r + 3
after every reset, and at edge t_c + 2 after a ``TRK_CTRL`` write with bit
1 set at edge t_c. P0 is latched as it stands after the edge before the
start. A command also cancels a running update and any pending commit, and
the first frame that starts after the initialization's start
(h ≥ t_i + 1, with t_i the start edge) carries a clear flag in all four slots, which zeroes each source's
coefficients as that slot reaches the filter. The first snapshot is taken
from the first frame that starts at h ≥ t_i + 64, so it always uses
cleared coefficients. A frame that starts at edge t_i still sees the
tracker's requests as they stood before the command, so a commit that it
carries is still written and the clear follows in the next frame. After an
initialization the source order restarts at source 0. A snapshot or
update that a command cancels is not counted in ``SNAP_ABANDONED``.
``RECURSION_CYCLES`` is written at the update's start edge plus the
recursion length. An update cancelled before that edge does not write it.
Reset clears it, and an initialization leaves it unchanged.

11 Scan
=======

Scan is full, in eight chains of SDFH flip-flops stitched by placement.
Chain k runs through one horizontal band of the strip, from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge. The
chains invert, because SDFH has only an inverted output. The SRAMs are
outside the chains. Every clock gate takes ``scan_en`` as its test
enable. Shift runs at 100 MHz in mode ``shift``, and capture at speed is
timed in mode ``func``. In the RTL, ``scan_out`` is tied low, and the
chains are stitched after placement. A reset must follow mode shift
before function.

12 Budgets
==========

12.1 Slots
----------

Two antennas, two kernels and 245.76 MSPS need 983.04 M slots/s of the
1,125 M cycles/s, so 87.4% of slots are busy. One sample takes 4.58
cycles at the nominal rate. The pipeline accepts one sample every 4
cycles, 281.25 MSPS per antenna, which the workload run measures as
``FIGURE antenna_msps``.

12.2 Stage timing
-----------------

At SS, 0.63 V, 100 °C with 5% OCV, 27 ps setup uncertainty, and SDFH
flip-flops in LVT (about 94 ps clock to output and 30 ps setup), a stage
has about 650 ps for logic and wire. The canceller stages are the
register-to-register stages from the history read to the output
register. Their worst setup slacks must lie within 15% of the period
(133 ps) of each other in the routed design. Because slack on an SRAM
arc or on a bare register hop cannot be recovered, every cut is placed
by delay and no canceller stage is left without logic: operand select and
Booth recoding share the SRAM read cycle, and the sum of the kernels
shares the subtract cycle. The seven cycles between the 13-cycle latency
and its bound of 20 are the reserve for cuts that placement calls for.

12.3 Fanout
-----------

No register of the canceller pipeline drives more than 24 loads, counted
through buffers. Frame selects, phasors and coefficients are registered
beside the arrays that they feed and cloned by consumer group. Clones
carry a keep attribute.

13 Floorplan
============

The outline is a 5:1 strip with its long edges north and south, set from
the synthesized area at 53% utilization. It was fixed at RTL freeze from
11,032 µm² of cells and SRAMs after the scan swap: a die of 336.150 µm by
67.230 µm (22,599 µm²), with a core of 331.830 µm by 62.910 µm in 233
rows and a margin of 2.16 µm on every side. The regions follow the data flow
from west to east.

.. table:: Regions (first estimates, corrected by trial placement)

   ====== =========== ==================================================
   Region x (µm)      Content
   ====== =========== ==================================================
   A      0 to 48     History SRAMs flush with the south edge in two
                      facing pairs, write buffers and read logic between
                      them; transmit port registers, parser, configuration
                      and the frame delay line above
   B      48 to 68    Square
   C      68 to 92    Cross product
   D      92 to 125   NCO, phasor table, rotate
   E      125 to 200  Filter, coefficient bank at its center
   F      200 to 265  Tracker, covariance SRAM flush with the south edge
   G      265 to 296  Output, above the ``rx_`` and ``out_`` pins
   ====== =========== ==================================================

Signals use M1 to M7. M8 and M9 carry the top-level supply, and the
block's supply pins are on M9. The clock enters at the center of the
south edge and runs along a trunk at mid-height. The SRAM clock pins join
the register tree after clock tree synthesis.

13.1 Clock tree
---------------

The specification's clock slew limit of 60 ps binds every pin of the tree
at SS, the buffer and clock-gate inputs as well as the register and SRAM
clock pins (``constraints/clock_tree.sdc``). Release 2.0 builds its tree to
54 ps on the placement estimate, with the clock wires at the resistance
and capacitance of M5 (19.3 Ω and 0.172 fF per µm). The guard band of
6 ps covers the spread between that estimate and extraction on the same
nets of the release 1.1 tree. Over the twelve nets that runs 13 and 14 read
both ways, extraction read from 16.4 ps faster (the port net) to 4.0 ps
slower (``clknet_3_6_0_clk``, 81.6 ps against 77.6 ps) than the estimate,
and after the run 14 edits it read at most 2.7 ps over the estimate's
54 ps.

The reach of each clock buffer follows from the SS Liberty tables, with
the far-end edge taken as the root sum of squares of the driver's output
edge and ln 9 times the wire's Elmore delay, and a 54 ps edge at the
buffer's input (``scripts/tree_budget.py``). The table gives the largest
lumped load, the longest M5 wire to one BUFx12 input and the longest M5
wire to eight BUFx8 inputs at its end.

.. table:: Reach of the clock buffers at SS within 54 ps

   ======== =========== ========== ============= ==============
   Buffer   Input (fF)  Load (fF)  Wire to one   Wire to eight
                                   BUFx12 (µm)   BUFx8 (µm)
   ======== =========== ========== ============= ==============
   BUFx4    0.53        15.7       73.6          45.1
   BUFx8    0.82        30.3       98.3          71.8
   BUFx12   1.16        43.5       104.7         78.6
   BUFx16f  2.26        56.3       108.4         82.4
   BUFx24   2.27        68.2       108.8         82.9
   ======== =========== ========== ============= ==============

Wire resistance, not drive, sets the reach: above BUFx12 a stronger buffer
gains less than 5 µm. A trunk segment must therefore stay under about
100 µm, and a net that fans out to leaf buffers must keep them within
about 80 µm of its driver. The release 1.1 tree broke this at its third
level, where a BUFx12 at the branching point of the level above drove up
to fourteen leaf buffers over as much as 168 µm of wire
(``clknet_3_4_0_clk_regs``: 142.7 µm to twelve leaf buffers up to 58 µm
away, 88.0 ps extracted).

The release 2.0 tree is therefore built with a buffer every 100 µm along
the trunk and a buffer at the end of every branch of 40 µm or more
(``-distance_between_buffers`` and ``-branching_point_buffers_distance``).
A net of the last level then starts at most 40 µm from the centre of its
region, which leaves about 40 µm of reach to the leaf buffers around
that centre. A buffer at the end of every branch of 10 µm or more met the
limit as well but added two levels and 64 ps of mean insertion delay,
and cost 26 ps of setup slack after the tree (run 15). The sink clusters
keep the builder's choice of 30 registers within 50 µm. After
the builder, every net of the tree is read on the estimate. A net whose
nearest sinks are also over 54 ps gets a stronger driver, up to BUFx24. A
net whose far sinks alone are over is split at the widest gap between its
loads, and the far group gets a copy of the driver at its centre, so that
both groups keep the same number of stages. A BUFx12 beside the clock pin
drives the two roots, so the port net carries one input pin and almost no
wire, and the driving cell assumed in the constraints meets the limit on it.

13.2 Clock gates
----------------

Of the 7,972 registers, 7,497 are clocked through one of the 412 clock
gates and their clones (ICGx1), and 475 are clocked directly. The gates
are enabled in almost every cycle of the workload, so a stage behind a
gate toggles at the clock's rate, and its power counts like that of a
trunk buffer. A gate clone serves a cluster of at most 32 registers
within 30 µm. The clones of release 2.0 hold from 1 to 32 registers,
18 at the median, and 349 of them hold 17 or more.

The SS Liberty gives the reach of the gate and of the smallest clock
buffer within the tree's 54 ps target (``scripts/tree_budget.py``):

.. table:: Reach of the gate cell at SS within 54 ps

   ======================== ========== ==================================
   Cell                     Load (fF)  Remark
   ======================== ========== ==================================
   ICGx1 output             4.3        21.8 µm of M5 to one BUFx4 input
   BUFx4                    15.7       73.6 µm of M5 to one BUFx12 input
   SDFHx1 clock pin         0.46       every register of the block
   ======================== ========== ==================================

An ICGx1 can therefore drive no cluster of registers directly: 18
clock pins alone are 8.3 fF. Up to release 2.0 the builder built a tree
behind every gate, a root and two leaf buffers for a clone of 16 to 30
registers, all BUFx24, which made 1,280 BUFx24 behind the gates. They
drew 12.6 of the 17.0 mW of the clock network (run 17).

From release 2.1 on, the builder gets the port net alone and builds the
trunk to the gates and to the leaves of the ungated registers. Each gate
drives its registers through one buffer at their centre, at most 10 µm
from the gate, so that the ICGx1 sees a short wire and one input pin.
The buffer starts as a BUFx4. Its load at the median clone is 8.3 fF of
pins and, on the trials' estimate, 4.4 fF of wire on average, within the
BUFx4's 15.7 fF. The edge rounds size it to BUFx8 or BUFx12 where the
estimate reads over 54 ps, which on the trials was one gate in four.
A larger gate cell (ICGx2 to ICGx8DC reach 8.5 to 34 fF) would save the
buffer, but the testbench, the scan shift and the reset simulations
model the ICGx1 only.

A gated register is then clocked two stages after the leaf buffer of
its gate, and an ungated one a single stage after its own leaf buffer.
The builder, which expects a tree behind each gate, delays the whole
register tree by three BUFx24 (about 26 ps each) at its root, which
puts the ungated registers 33 ps after the gated ones. With all three
taken out they arrive 44 ps before the gated ones at SS. That helped
hold into the ungated registers and the SRAMs of the history unit on
the trials of run 17, but most port registers are ungated, and the
first build put one of them 46.9 ps before the mean arrival, over the
port-register limit of 44.45 ps (run 18). The edge rounds therefore take
the delay buffers out one a round, while the ungated registers arrive
later than the gated ones by more than half a buffer's delay. On the
trial that kept one of them and left the ungated registers 16.6 ps
before the gated ones. No dummy loads are used.

14 RTL freeze
=============

The RTL is frozen from the commit that sets the outline above. A later
RTL change needs a reason from a report, a review finding or a failing
test, and coverage runs in CI from the freeze on.

15 Size
========

Trial synthesis fixes T between 3 and 5 to come nearest 50,000 placed
cells. The first full synthesis at T = 4 gave 71,149 cells and 11,068 µm²
(SRAMs included), against the plan's estimate of 40,000 cells.

.. table:: First synthesis at T = 4, by unit

   ================ ====== ===========
   Unit             Cells  Area (µm²)
   ================ ====== ===========
   Filter           21,695 3,060
   Tracker          18,728 2,700
   Kernel           10,941 1,470
   Rotator          7,728  974
   Output           5,969  709
   Sequencer        2,351  296
   Transmit capture 1,571  203
   History          1,158  1,520
   NCO              983    130
   ================ ====== ===========

The filter scales with T and the tracker's multiply-accumulate does not,
so T = 5 and T = 4 lie further above 50,000 than T = 3, which removes
about 5,000 cells from the filter. T = 3 is therefore the size. The
radix-4 multipliers, delay-mapped for 889 ps, and the 32x32 tracker MAC
account for most of the excess over the plan.
