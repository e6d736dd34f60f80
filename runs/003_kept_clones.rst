.. ===========================================================================
.. 003_kept_clones.rst : placement with the kept clones
.. ===========================================================================

======================================
Run 3: placement with the kept clones
======================================

Run 3 placed the RTL after the fixes of runs 1 and 2 (the frame-address
count, the cloned tracker operand selects, the per-unit reset leaves and
the phasor lookup moved into the NCO), with the synthesis step that marks
the flops of kept clones before the first opt_merge. The whole flow from
RTL to the placed database took 6 minutes on 8 threads.

.. table:: Run 3 against run 2

   ================= ============ ============
   Figure            Run 2        Run 3
   ================= ============ ============
   Setup WNS         −191.7 ps    −3.3 ps
   Setup TNS         −10,965 ps   −24.5 ps
   Hold WNS          −10.5 ps     −9.2 ps
   Logic cells       62,462       65,324
   Design area       10,877 µm²   11,102 µm²
   SLVT share        1.9%         1.0%
   ================= ============ ============

Setup is within the placement target of −45 ps. The project's own checks
still fail on two targets. The fanout check counts 20 pipeline registers
over 24 loads, the worst being the filter's slot select and the
sequencer's frame-delay bits that steer the 255-way tap multiplexer::

   293  u_filter/slot_tap\[1\]$_DFF_P_
   256  u_sequencer/frame_delay\[1\]$_SDFF_PP0_
   5152 pipeline registers, most loads 293, 20 over 24
   FANOUT CHECK FAIL

The stage-balance check finds the ten canceller stages with a spread of
172.4 ps against 133 ps. The carry-save stages (square 1, cross product 1,
rotate 1) keep 126 to 170 ps, while the add stages close near zero::

   rotate 1     134 registers  worst setup slack    170.0 ps
   filter 2     546 registers  worst setup slack     -0.2 ps
   10 stages, spread 172.4 ps, limit 133 ps

A trial on the run-3 database with ``repair_timing -recover_power 100``
after setup repair spent that slack on smaller cells, as the specification
plans for slack left after closure, and brought the spread to 116.7 ps
with the worst slack unchanged at −3.3 ps. The registers over 24 loads are
cloned by consumer group in the RTL, and power recovery joins the
placement stage.
