.. ===========================================================================
.. 005_freeze.rst : placement of the frozen RTL in its fixed outline
.. ===========================================================================

=================================================
Run 5: placement of the frozen RTL, fixed outline
=================================================

Run 5 is the clean CI run of the frozen RTL, from an empty build folder:
run 4's clones without the per-byte history select copies, no power
recovery in placement, and the outline fixed at 233 rows. The CI steps
(lock, design, bench, coverage and mutants, the flow with its checks
after global and detailed placement, the early sign-off and the
floorplan check) took 653 s and all passed.

.. table:: Run 5 against run 3

   ================== ==================== ====================
   Figure             Run 3                Run 5
   ================== ==================== ====================
   Die                333.45 × 66.69 µm    336.150 × 67.230 µm
   Setup WNS          −3.3 ps              −10.7 ps
   Setup TNS          −24.5 ps             −112.1 ps
   Hold WNS           −9.2 ps              −9.4 ps
   Logic cells        65,324               66,013
   Design area        11,102 µm²           11,199 µm²
   Utilization        54%                  54%
   SLVT share         1.0%                 1.2%
   Registers over 24  20                   4
   Stage spread       172.4 ps             190.4 ps
   ================== ==================== ====================

The four registers still over 24 loads are the history bypass selects at
36 loads each::

   36  u_history/live0$_SDFF_PP0_
   5302 pipeline registers, most loads 36, 4 over 24

The stage spread is set by the carry-save stages, which keep up to
186 ps (square 1) and 180 ps (rotate 1) while filter 2 and the subtract
stage close at −2 and −5 ps. Power recovery on the routed database is
the planned way to spend that slack (run 3's trial reached 116.7 ps).
The mutant draw of this RTL catches 25 of 30 in the main draw and 16 of
20 in the control draw.
