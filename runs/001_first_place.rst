.. ===========================================================================
.. 001_first_place.rst : first synthesis and placement, four taps
.. ===========================================================================

===========================================
Run 1: first synthesis and placement, T = 4
===========================================

The first full RTL (four taps, commit 7754074) was synthesized and placed
with the project's flow at 889 ps. Synthesis gave 71,149 cells and
11,068 µm² including the SRAMs, against the plan's 40,000 cells. The
placed design reached 54% utilization with 71,642 logic cells.

.. table:: Run 1 figures

   ================= ============
   Figure            Value
   ================= ============
   Setup WNS         −330.6 ps
   Setup TNS         −2,091 ps
   Hold WNS          −9.4 ps
   Logic cells       71,642
   Design area       11,907 µm²
   SLVT share        1.1%
   ================= ============

The seven worst endpoints were all in the sequencer's frame-address count,
and every other endpoint was within 2 ps of zero::

   Startpoint: u_reset/rst_datapath$_DFF_P_
   Endpoint: u_sequencer/behind[5]$_SDFF_PP0_
   ...  u_tx/_1481_/Y (OA211x2_ASAP7_75t_SL)       456.1
   ...  u_sequencer/_3240_/Y (XNOR2x1_ASAP7_75t_SL) 1022.2
                            -330.6   slack (VIOLATED)

The count of strobes between the input of the frame delay line and its tap
started at the transmit acceptance, which itself hangs on the reset leaf,
and ran through the packet decode of the next FRAME_DELAY into a 64-input
popcount. Two changes followed. FRAME_DELAY now takes effect one edge
after the other registers (specification, section 5.4), so the window of
the count is masked by a register, and the new strobe is added after the
popcount. The size decided the number of taps: the filter scales with T
while the tracker's 32x32 multiply-accumulate does not, so T = 3 comes
nearest the planned 50,000 cells (specification, section 15).
