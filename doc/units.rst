.. ===========================================================================
.. units.rst : RTL units and the signals between them
.. ===========================================================================

====================================
Kloten-PIMC RTL units and boundaries
====================================

1 Units
=======

The RTL has one module per file in ``rtl/``. Every name starts with
``pimc_``. The top ``pimc`` instantiates the units below. Edge and cycle
numbers follow the specification (``doc/spec.rst``): a frame starts at
edge h, slot s of it is in the history cycle h + s, and "cycle c" is the
clock period that follows edge c.

.. table:: Units

   ====================== =========================================================
   Module                 Content
   ====================== =========================================================
   pimc                   Top, port list, wiring only
   pimc_reset_tree        Pin register, two trunks, a leaf per unit
   pimc_clock_gate        Wrapper of ICGx1_ASAP7_75t_L (ENA, SE, CLK, GCLK)
   pimc_sram_256x32       Wrapper of fakeram7_256x32
   pimc_sram_128x64       Wrapper of fakeram7_128x64
   pimc_tx_capture        Transmit port registers, acceptance, parser, registers,
                          read requests, TX_DROPPED
   pimc_history           Four SRAMs, write buffers, bypass, fill mask, read hold
   pimc_sequencer         Frame delay line, frame address, frame start, slot
                          tokens and flags, FRAME_OVERLAP
   pimc_kernel            Operand select, Booth recoding, square, cross product
   pimc_nco               Two phase accumulators, phasor lookup per slot
   pimc_phasor_rom        Quarter-wave table (generated)
   pimc_rotator           Phasor recoding and negation, complex rotation
   pimc_filter            Coefficient bank, regressor lines, 4T products, shift,
                          estimate registers, snapshot register
   pimc_output            Receive port registers, subtraction, readback queue,
                          output registers, RX_UNPAIRED, FRAME_UNPAIRED,
                          RDBK_DROPPED
   pimc_tracker           Snapshot handling, 32x32 MAC, reciprocal, covariance
                          SRAM, sequencer, commit requests, tracker counters
   pimc_booth_*           Arithmetic (with pimc_csa* and pimc_cla*): radix-4
                          Booth recoding and partial
                          products, 4-2 compressors and trees, carry-lookahead
                          adders
   ====================== =========================================================

2 Conventions
=============

* Local resets are active high, one per unit, from ``pimc_reset_tree``,
  three edges behind ``rst_n``.
* Complex values are packed with the real part in the low half:
  ``{im, re}``. An 18-bit complex value is 36 bits, a 12-bit coefficient
  24 bits, a 20-bit residual 40 bits.
* Arrays per tap are packed with tap i in bits ``[W·i + W−1 : W·i]``.
* ``TAPS`` is a parameter of the top (default 4), passed down unchanged.
* Clock gates are instantiated through ``pimc_clock_gate``, with
  ``test_enable`` = ``scan_en``. A gated group's enable is its token or
  its local reset.

3 Boundary signals
==================

3.1 Configuration (pimc_tx_capture to the others)
--------------------------------------------------

All are register outputs that change at edge t_c + 1.

.. table:: Configuration outputs

   ================== ===== =============================================
   Signal             Width Content
   ================== ===== =============================================
   cfg_delay          32    DELAY_B1, DELAY_A1, DELAY_B0, DELAY_A0
                            (DELAY_A0 in [7:0])
   cfg_frame_delay    8     FRAME_DELAY
   cfg_fcw1, cfg_fcw2 32    NCO_FCW1, NCO_FCW2
   cfg_shift          16    SHIFT
   cfg_trk_r          32    TRK_R
   cfg_trk_q          32    TRK_Q
   cfg_trk_p0         32    TRK_P0
   cfg_trk_enable     1     TRK_CTRL bit 0
   trk_init_cmd       1     High in cycle t_c + 1 for a write of TRK_CTRL
                            with bit 1 set at edge t_c
   ================== ===== =============================================

Sample acceptance and read requests go from ``pimc_tx_capture`` to
``pimc_history``, ``pimc_sequencer`` and ``pimc_output`` inside the
control units.

3.2 Frame start (pimc_sequencer to pimc_nco and pimc_tracker)
-------------------------------------------------------------

``frame_start`` is high in cycle h − 1 when a frame starts at edge h.
``pimc_nco`` latches each kernel's phase for the frame and advances it at
edge h. ``pimc_tracker`` knows that its requests were taken at edge h.

3.3 Tracker requests (pimc_tracker to pimc_sequencer)
-----------------------------------------------------

Outputs of the tracker, sampled by the sequencer at edge h. All are
register outputs, except that ``trk_snap_req`` is a register ANDed with
``cfg_trk_enable``.

.. table:: Tracker requests

   ================= ===== ==========================================
   Signal            Width Content
   ================= ===== ==========================================
   trk_snap_req      1     Take a snapshot in this frame
   trk_snap_src      2     Its source
   trk_commit_req    1     Commit the pending coefficients
   trk_commit_src    2     Its source
   trk_clear_req     1     Clear the coefficients of every source
   ================= ===== ==========================================

3.4 History read (pimc_history and pimc_sequencer to pimc_kernel)
-----------------------------------------------------------------

All are valid in cycle h + s, the history cycle of slot s. The kernel
registers its result at edge h + s + 1.

.. table:: History read outputs

   ================= ===== ==========================================
   Signal            Width Content
   ================= ===== ==========================================
   hr_valid          1     A slot is in the history cycle
   hr_slot           2     The slot (source) number
   hr_swap           8     Kernel 2 operand swap (slot bit 0), one
                           register copy per 4-bit lane of the select
   hr_a, hr_b        32    Band A and band B sample of the slot's
                           antenna, after bypass and fill mask
                           (``{q, i}``, combinational from the SRAM)
   hr_shift          4     SHIFT of this source, as seen at h − 1
   hr_snap           1     Snapshot flag of this slot
   hr_commit         1     Commit flag of this slot
   hr_clear          1     Clear flag of this slot
   ================= ===== ==========================================

The phase for the frame comes from ``pimc_nco`` and travels with the slot
down the pipeline, as do the shift and the flags.

3.5 Estimates (pimc_filter to pimc_output)
------------------------------------------

.. table:: Filter outputs

   ================= ======== ==========================================
   Signal            Width    Content
   ================= ======== ==========================================
   est0 .. est3      36       Estimate register of each source
   frame_done        1        High in cycle h + 12, when all four
                              estimates of the frame are in place
   bank              4·T·24   Coefficient bank, source s at
                              ``[T·24·s +: T·24]``
   ================= ======== ==========================================

3.6 Snapshot and coefficients (pimc_filter and pimc_tracker)
------------------------------------------------------------

.. table:: Snapshot and commit

   ================= ======== ==========================================
   Signal            Width    Content
   ================= ======== ==========================================
   snap_valid        1        High in cycle h + s + 8, after the
                              snapshot register loaded at edge h + s + 8
   snap_src          2        Source of the snapshot
   snap_shift        4        Its shift, 15 already clamped to 14
   snap_z            T·36     z[n−i] in tap i
   trk_coef          T·24     Pending coefficients, held by the tracker
                              until the commit has been written
   ================= ======== ==========================================

The filter writes ``trk_coef`` into source s at edge h + s + 7 when slot s
carries the commit flag, and zeros when it carries the clear flag.

3.7 Residual (pimc_output to pimc_tracker)
------------------------------------------

All are combinational in cycle h + 12, the subtract cycle. The tracker
registers what it needs at edge h + 13.

.. table:: Residual

   ================= ===== ==========================================
   Signal            Width Content
   ================= ===== ==========================================
   res_valid         1     ``frame_done``
   res_paired        1     A receive word meets the frame
   res_e0, res_e1    40    Residual e of antenna 0 and antenna 1
   ================= ===== ==========================================

3.8 Tracker counters (pimc_tracker to pimc_output)
--------------------------------------------------

``cnt_abandoned``, ``cnt_updates`` and ``recursion_cycles``, 16 bits each,
for status word 1 and 2.
