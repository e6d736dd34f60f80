.. ===========================================================================
.. 002_three_taps.rst : placement at three taps
.. ===========================================================================

=================================
Run 2: placement at three taps
=================================

The RTL at three taps (commit 13352c7, before the sequencer change of run
1 reached the flow) was synthesized and placed. Three taps removed about
9,000 logic cells.

.. table:: Run 2 against run 1

   ================= ============ ============
   Figure            Run 1        Run 2
   ================= ============ ============
   Setup WNS         −330.6 ps    −191.7 ps
   Setup TNS         −2,091 ps    −10,965 ps
   Hold WNS          −9.4 ps      −10.5 ps
   Logic cells       71,642       62,462
   Design area       11,907 µm²   10,877 µm²
   Utilization       54%          55%
   ================= ============ ============

The sequencer count still led, since this netlist predates its fix. Below
it the report showed four other causes, each a register with too many
loads or a reset leaf on a long path::

   u_tracker/op_b_index[0] -> u_mac/u_recode/g_digit[15].high        -114.4
   u_reset/rst_datapath    -> u_tracker/u_datapath/residual_im[12]    -69.6
   u_nco/nco_index_sin[0]  -> u_rotator/.../g_row[2].g_bit[0].negative -64.5
   u_tracker/u_datapath/coef_lift[1] -> residual_op_im[0]             -64.2

The tracker's operand-B index drove every bit of the MAC's operand select,
and repair_design strung sixteen buffers in a row on it (about 500 ps).
The local reset of the datapath fed thousands of clock-gate enables and
clears. The NCO's phasor index fed all Booth rows of the rotator. These
registers are cloned by consumer group in the RTL, and the reset tree gets
more leaves, with the three-edge reset delay unchanged.
