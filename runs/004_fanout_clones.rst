.. ===========================================================================
.. 004_fanout_clones.rst : register clones for the fanout limit
.. ===========================================================================

===========================================
Run 4: register clones for the fanout limit
===========================================

Run 4 placed the RTL with every canceller register that run 3 found over
24 loads cloned by consumer group: the filter's snapshot slot select,
the sequencer's frame-delay bits (16 copies of the low four bits, one per
group of 16 taps), eight kernel swap lanes, the output unit's frame token
per group of three sum bits and its queue pop per 10-bit slice, and the
NCO's table address bits. The flow of this run also carried the power
recovery step that run 3 had tried.

.. table:: Run 4 against run 3

   ================== ============ ============
   Figure             Run 3        Run 4
   ================== ============ ============
   Setup WNS          −3.3 ps      −38.5 ps
   Setup TNS          −24.5 ps     −14,775 ps
   Hold WNS           −9.2 ps      −9.5 ps
   Logic cells        65,324       66,019
   Design area        11,102 µm²   11,194 µm²
   Registers over 24  20 of 5,152  0 of 5,334
   ================== ============ ============

The fanout check passed on both netlists, with at most 24 loads. Timing
lost ground for two reasons. The power recovery step let 1,127 endpoints
slip to about −30 ps (run 3's netlist with the same step gave −33.0 ps
and −1,329 ps of TNS), and the worst path now ran from the readback
source select into the rewritten queue entries::

   u_tx/rdbk_source[1] -> u_output/g_entry[4]...    -38.5

Power recovery was therefore taken out of the placement stage and left
for the routed database, where the stage balance is judged. A clean CI
run of this RTL then failed the floorplan check on two history SRAMs::

   FAIL  sram/u_history/u_sram_a1\/u_macro/pins_face_logic pins east, connected cells west
   FAIL  sram/u_history/u_sram_b0\/u_macro/pins_face_logic pins west, connected cells east

The per-byte copies of the history bypass selects drew the read logic
out of the channels between the facing SRAMs into the gap between the two
pairs. Those copies were taken back, so the four history selects stay at
36 loads and remain an open item.
