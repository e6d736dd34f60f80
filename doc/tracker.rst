.. ===========================================================================
.. tracker.rst : Kalman tracker formats, recursion and schedule
.. ===========================================================================

=======================================
Kloten-PIMC Kalman tracker: datasheet
=======================================

1 Design
========

The tracker updates the coefficients of one source at a time. Each update
takes the source's regressor snapshot and the residual of the same frame,
runs the covariance recursion and the coefficient update on one shared
32 × 32 multiply-accumulate (MAC), and holds the new 12-bit coefficients
until the commit frame writes them into the bank. The state of every source
(covariance P and coefficient state c) is kept in the 128x64 covariance
SRAM.

The recursion runs in a normalized domain, so that the same fixed-point
formats serve every shift and signal level. The regressor is scaled by a
block exponent to full range, P is kept as a mantissa with a per-source
exponent, and the reciprocal of α is taken on a normalized mantissa. All
exponents are applied as shifts at the MAC's preload and output. The
recursion is scale-free in these variables, so a change of SHIFT changes
only the exponent of the regressor and never the gain of the loop.

The model in ``model/tracker_math.py`` is bit-exact to the RTL
(``rtl/pimc_tracker.sv`` and its ``pimc_tracker_*`` submodules).

2 Multiply-accumulate
=====================

The MAC forms one signed 32 × 32 product per cycle with radix-4 Booth
recoding and a 4-2 compressor tree, as described in *Design of New Partial
Product Compressor and ENMODL CLA for High Speed and Low Power Multiplier*
(sections II and III). The product and an optional preload term are added
to a 72-bit accumulator, which is kept in carry-save form and resolved by a
carry-lookahead adder (same reference, section IV). A preload is a 32-bit
word shifted left by 0 to 71 bits and saturated to the range −2^70 to
2^70 − 1. The accumulator wraps at 72 bits. A result leaves the MAC as::

    out = sat32(rnd(acc, sh))

with rnd and sat as in the specification, and sh from 0 to 71. Every stored
or passed value of the tracker is such a result, except where section 4
says otherwise.

.. table:: MAC pipeline (operands registered at edge k)

   ======= ================================================================
   Edge    Work registered
   ======= ================================================================
   k       Operands A and B, preload word and shift, control
   k + 1   Booth rows, two 4-2 levels on each half, shifted preload
   k + 2   Saturated preload, rest of the tree, two rows
   k + 3   Accumulator (one 4-2 level into the carry-save accumulator)
   k + 4   Carry-lookahead sum of the accumulator
   k + 5   Output shift by sh, tie and overflow flags
   k + 6   Round and saturate into the destination register
   ======= ================================================================

A result is usable as an operand of an operation registered at edge
k + 7 or later.

3 Formats
=========

3.1 Registers
-------------

The three tracker registers have the formats below. The reset values of the
specification are used unchanged.

.. table:: Tracker registers

   ======== ================================== ============ ==========================
   Register Meaning                            Unit         Reset value
   ======== ================================== ============ ==========================
   TRK_R    Residual noise variance R          estimate     0x100 (rms 16 estimate
                                               units²       units, 4 receive LSB)
   TRK_Q    Process noise Q, added to the      2^−48        0 (no process noise)
            coefficient variance per update
   TRK_P0   Initial coefficient variance P0    2^−30        0x10000000 (0.25)
   ======== ================================== ============ ==========================

All three are unsigned. A P0 above 0x10000000 is accepted, but can saturate
u in the first update of each source.

3.2 Values
----------

Let z_i be the snapshot's z[n−i] (18 + 18 bits) and s the latched shift
(0 to 14). The regressor in estimate units is x_i = z_i · 2^(5−s), and the
specification's X_i = z_i · 2^(14−s) equals x_i · 2^9. The block exponent
is set by the smallest number of redundant sign bits over the 2T parts of
the snapshot (each counted as an 18-bit value)::

    g      = min over i of redundant sign bits of Re z_i and Im z_i    (0 .. 17)
    Xn_i   = z_i · 2^(14+g) = X_i · 2^(s+g)                           (exact)
    b      = 22 − s − g,    x_i = Xn_i · 2^(b−31)

The other values are listed below, with the integer that is stored for the
real value.

.. table:: Value formats

   ================ ======================================= =========================================
   Value            Integer                                 Note
   ================ ======================================= =========================================
   Xn_i             x_i · 2^(31−b)                          Full range, at least one part of magnitude
                                                            2^30 or more unless z is zero
   P_ij (stored)    P_ij · 2^(30+E)                         E per source, 0 to 63
   P_ij (working)   P_ij · 2^(30+E′)                        E′ = E + d, section 4.1
   U_i              u_i · 2^(30+E′−b)                       u = P·x
   A (accumulator)  α · 2^(61+E′−2b)                        α = xᴴ·u + R
   M, p             A = M · 2^(p−30)                        M in [2^30, 2^31), p from 35 to 70
   Y                2^60 / M                                Reciprocal mantissa, Q30
   K_i              k_i · 2^(p−31+b)                        k = u · r
   c_i              c_i · 2^30                              C_i = c_i · 2^11
   C_i              sat12(rnd(c_i, 19))                     Committed coefficient
   ================ ======================================= =========================================

4 Recursion
===========

4.1 Covariance exponent
-----------------------

E is held in the imaginary half of the source's word P_00. The diagonal
entries are real, and the imaginary halves of the other diagonal words are
0. At the start of an update the largest diagonal mantissa D is found, and
the working exponent is chosen so that D · 2^d falls in [2^26, 2^27)::

    d  = 26 − floor(log2 D)        (d = 0 if D ≤ 0)
    d  = min(max(d, −E), 63 − E)
    E′ = E + d

Because the renormalization uses the diagonal of the P that is read, a
large drop of P in one update is caught in the following one. The 2^27
bound keeps every part of U below 2^31 at five taps.

4.2 Steps
---------

The update runs the steps below in this order, except Qw, which is issued
after α (section 6). In each sum the terms are exact and are accumulated as
written, then rounded once. For i > j the entry P_ij is conj(P_ji).

.. table:: Update steps

   ===== ========================================================= =================
   Step  Accumulated terms                                         Result
   ===== ========================================================= =================
   Qw    Q · 2^max(0, E′−18)                                       Qw = rnd(·, max(0, 18−E′))
   U     Σ_j P_ij · Xn_j  (complex, stored P)                      U_i = rnd(·, 31 − d)
   α     R · 2^(17+E′+2s+2g) + Σ_i Re(conj(Xn_i) · U_i)            A, floored at 2^35
   M     A                                                         M = rnd(A, p − 30),
                                                                   p = floor(log2 A)
   N1    2^61 − M · Y0                                             T1 = rnd(·, 30)
   N2    Y0 · T1                                                   Y1 = rnd(·, 30)
   N3    2^61 − M · Y1                                             T2 = rnd(·, 30)
   N4    Y1 · T2                                                   Y = rnd(·, 30)
   K     U_i · Y  (each part)                                      K_i = rnd(·, 30)
   P     P_ij · 2^(p−31+d) − K_i · conj(U_j)                       P′_ij = rnd(·, p − 31)
         + [i = j] · Qw · 2^(p−31)
   c     c_i · 2^v + K_i · conj(Ee)                                c′_i = rnd(·, v)
   ===== ========================================================= =================

Every result saturates to 32 bits. The preload terms (the shifted R, Q, P,
c and the constant 2^61) saturate to −2^70 and 2^70 − 1 before they enter
the accumulator. A is compared with 2^35 after accumulation, and a smaller or
negative A is replaced by 2^35, so that p ≥ 35.

For the coefficient step, v = p − 39 − s − g. When v is negative the
residual is raised instead, so that no product is shifted::

    Ee = sat32(e · 2^max(0, −v)),    v is then taken as max(0, v)

E′ is written into P′_00's imaginary half. The new coefficients are
C_i = sat12(rnd(c′_i, 19)), in the bank's {im, re} order.

4.3 Reciprocal seed
-------------------

Y0 is read from a 64-entry table addressed by M[29:24], the six bits below
the leading one. Entry i holds the reciprocal of the center of its interval
in ten bits::

    SEED[i] = round(2^17 / (129 + 2i)),    Y0 = SEED[i] · 2^20

The seed is within 2^−6.8 of 1/m. Two Newton steps bring Y within about
2^−27 of 2^60/M, below which the rounding of the steps sets the error.

5 Covariance SRAM
=================

Source s owns W = T(T+1)/2 + T consecutive words from address s·W, with
the upper triangle of P in row order, then c_0 to c_{T−1}. Each word holds
one complex value, the real part in [31:0] and the imaginary part in
[63:32].

.. table:: Words per source

   ==== === ============ ============ ==================
   T    W   P words      c words      Words, four sources
   ==== === ============ ============ ==================
   3    9   0 to 5       6 to 8       36
   4    14  0 to 9       10 to 13     56
   5    20  0 to 14      15 to 19     80
   ==== === ============ ============ ==================

Entry P_ij (i ≤ j) is at word i·T − i(i−1)/2 + (j − i).

6 Schedule
==========

An update starts at the edge t_s = h + 13 of its snapshot frame. The
sequence is fixed, so every update of a build takes the same number of
cycles. The table gives the edges, relative to t_s, at which the first
operation of each step is registered into the MAC.

.. table:: Update schedule (edges after t_s)

   ================================== ======== ======== ======== ===================
   Step                               T = 3    T = 4    T = 5    Operations
   ================================== ======== ======== ======== ===================
   Diagonal reads (E, D), SRAM edge   2        2        2        T reads
   U                                  7        8        9        2T(2T − 1)
   α                                  37       64       99       2T
   Qw                                 45       73       110      1
   N1 (after M and the seed)          52       80       117      4, each 7 apart
   K                                  80       108      145      2T
   P                                  87       116      155      2T²
   c                                  105      148      205      4T
   Last P word written                112      155      212
   Last c word written                124      171      232
   ================================== ======== ======== ======== ===================

``RECURSION_CYCLES`` is the edge of the last P write after t_s: 112, 155
and 212 cycles at three, four and five taps. The status word takes the value
at that edge. The engine stays busy until the last c write, 171 cycles after
t_s at four taps, well before the commit frame, which comes at least
64 × 4 cycles after the snapshot frame.

Operations that depend on a result still in the MAC wait for it. The last α
operation is delayed one cycle at T = 3. M is the α result, delayed one
cycle for the leading-one detection, and Y0 is registered one cycle after
M. Qw is issued two cycles after the last α operation, in the wait for N1,
so that its output shift does not meet the mantissa's. E′ and d are known
at edge 8 (T = 4), before the first U result is rounded.

In the U, P and c steps a word is read two edges before its first
operation and written eight edges after its last. Every P and c entry takes
an even number of operations, so reads fall on even and writes on odd edges
of those steps and never meet at the single SRAM port.

7 Initialization
================

An initialization lasts 64 cycles. It latches P0 and marks every source as
fresh. The first update of a fresh source reads P0 on the diagonal, zero
elsewhere, E = 0 and c = 0 in place of the SRAM words, and its write-back
makes the SRAM contents valid. The SRAM is therefore never read before it is
written, and no SRAM write is needed during the 64 cycles. This also holds at
T = 5, where 80 words could not be written in 64 cycles.

8 Convergence
=============

``tests/unit/tracker/check_convergence.py`` runs the model alone on one
source for 200 updates, with complex paths that have a large imaginary
part, receive noise of 4 LSB rms per part and the reset values of R, Q and
P0. The regressor level is the rms of x in estimate units. The table gives
the rms magnitude of e over three windows of ten updates and the largest
coefficient error after the last update. The noise floor is 22.6 estimate
units.

.. table:: Residual decay (rms magnitude of e, estimate units)

   ==== ===== ===== ========= ========== =========== ==============
   Taps Shift Level First 10  Updates 50 Updates 190 Largest Δc  
   ==== ===== ===== ========= ========== =========== ==============
   1    2     1024  170.6     22.4       18.3        0.0025
   1    5     1024  135.8     22.0       20.9        0.0010
   1    9     1024  221.6     16.9       22.2        0.0009
   1    5     8192  233.1     25.3       20.1        0.0005
   4    2     1024  389.8     17.3       18.2        0.0021
   4    5     1024  359.3     31.9       23.9        0.0021
   4    9     1024  315.7     23.9       28.7        0.0035
   4    9     8192  2758.3    29.1       17.5        0.0004
   4    5     64    44.0      22.6       26.5        0.0422
   ==== ===== ===== ========= ========== =========== ==============

The residual reaches the noise floor within ten updates at every level and
shift. At level 64 the signal is below the noise, and the coefficient error
is the statistical one (about 22.6 / (64 · √200) per part). The same
regressor in estimate units at shifts 5 and 6 gives identical coefficients,
so the gain does not depend on the shift.

8.1 Shared residual
-------------------

Both sources of an antenna are updated from one residual, and each tracker
sees the other source's uncancelled echo as measurement noise. R must
include that noise. With R at its reset value and both sources active, the
first T updates of each source fit the other source's echo almost exactly,
because P0·\|x\|² exceeds R by about four decades. P then collapses to the
scale of R while the innovations stay near the echo level, and the residual
power rises tenfold before it decays. The floating-point form of the same
recursion, with the same snapshots, behaves alike, so the cause is the
setting of R and not the fixed-point format.

TRK_R must therefore be set to about four times the uncancelled residual
power of the antenna in estimate units², which is 64 times the mean
receive power (I² + Q², in receive LSB²) before cancellation, saturated to
0x7FFFFFFF. The same check runs two sources of one antenna with alternating
updates, four taps, regressor level 1024 and R set by this rule. The table
gives the rms magnitude of e over windows of 20 updates.

.. table:: Shared-residual decay (rms magnitude of e, estimate units)

   ===== ========== ========= =========== =========== =====
   Shift TRK_R      First 20  Updates 100 Updates 380 Floor
   ===== ========== ========= =========== =========== =====
   2     0x2A7A0F   698.9     181.7       53.2        22.6
   5     0x2A7A0F   666.4     184.9       77.0        22.6
   9     0x2A7A0F   725.2     162.0       56.8        22.6
   ===== ========== ========= =========== =========== =====

The residual never exceeds its uncancelled level, but it reaches about
2.5 times the noise floor (rms) only after 200 updates per source, which
is 51,200 samples at the round-robin rate. Per-source trackers cannot do
better with any fixed R, because the noise each one sees falls by the
echo-to-noise ratio as the other source converges.

9 Clocking
============

The update engine (sequencer, MAC, operand and result registers, pending
coefficients, ``RECURSION_CYCLES`` and the SRAM clock) runs on a gated
clock. Its enable is the OR of the engine's busy flag, the update start in
cycle h + 12, the initialization start and the local reset. The request,
commit and initialization control, which must see every frame start, runs on
the ungated clock. ``SNAP_ABANDONED`` and ``UPDATES`` have their own gates.
The engine's pipeline data registers load in every cycle of the gated clock
and only the valid bits and the accumulator have enables.
