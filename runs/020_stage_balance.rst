.. ===========================================================================
.. 020_stage_balance.rst : stage balance with propagated clocks
.. ===========================================================================

===============================================
Run 20: stage balance with propagated clocks
===============================================

The specification (section 12.2) sets the stage balance on the routed
design: the worst setup slacks of the canceller stages lie within 133 ps
of each other. Until commit 546334a, ``scripts/check_balance.py`` loaded
its database with ``load_stage`` and never set ``::clock_tree_built``,
so ``constraints/func.sdc`` left the clock ideal and every register was
timed as if clocked at the same instant. Every other step that times a
database with a tree sets it first. The figures of 104.5 ps (release 2.0,
run 16), 119.8 ps (release 1.1) and 120.4 ps (run 9) were read that way.
No other project check times a database with a tree without it:
``scripts/clock_slews.tcl``, ``clock_power.tcl`` and ``rc_spread.tcl``
set it, and ``flow/flow_checks.tcl`` times only the placed databases.

Mend
====

The check now reads the database once with odb before loading it. If
the clock port drives buffers alone, as it does once the tree is built,
it sets ``::clock_tree_built`` before ``load_stage``, stops if the clock
is not then propagated, and prints which it did. A copy whose flag was
forced to 0 stopped on the release 2.0 tree database of this run with::

   the layout has a clock tree, but its clock is not propagated

Run 20 is one ``make signoff-2.0`` at commit 546334a in a clean work
tree whose build folder was empty, on 8 threads pinned to cores 8 to 14
from the tree on (the detailed route and the ECO stage were let onto
cores 0 to 14 part way through, which changes their time but not their
result at a fixed thread count). It rebuilt release 2.0 to repeat run 16
and judge the hand-off with the mended check.

.. table:: Stage times of run 20

   ========================================= ========
   Stage                                     Time (s)
   ========================================= ========
   Synthesis of the patched RTL              165
   Netlist, scan swap, floorplan, grid       82
   Global placement, stitching, placement    176
   Tree, three edge rounds, repair           604
   Global route                              907
   Detailed route                            4,958
   ECO stage (repairs and route)             7,485
   Threshold-voltage swaps, final, GDS       437
   ========================================= ========

The detailed route and the ECO stage took longer than run 16's 3,722 s
and 4,166 s: 8 threads on 7 cores until they were let onto more, and a
second build beside them. The ECO stage's judgement after the
threshold-voltage swaps read as run 16's, with the same 41 swaps and the
same two slew swaps::

   threshold-voltage swaps applied: 41
   slow  setup     3.0 ps  hold    25.9 ps
   fast  setup   313.7 ps  hold     9.2 ps
   slew violations: 0, capacitance violations: 0
   ECO result: no violation

The check as it stood before the mend gave run 16's figure on this
run's ``6_final.odb`` and SPEF, ``10 stages, spread 104.5 ps``.

Sign-off and project checks
===========================

The sign-off gave ``SIGNOFF PASS pimc_2: 27 passed``. The lock check
did not apply, since the work tree had no locked files beside it; run
on its own in a checkout of the same commit that has them, it passed. The ``--record`` run wrote the 20
figures of ``runs/signoff.csv`` unchanged from run 16 (setup +3.0 ps,
hold +9.2 ps, 75.23 mW among them). All ten steps passed::

   release 2.0 sign-off and project checks: 2062 s, 10 passed, 0 known misses, 0 failed
   make signoff-2.0 took 17160 s

The clock slews read 51.4, 46.2 and 44.0 ps at SS, TT and FF on 0 of
10,369 pins over in both modes, the fanout check 24 loads at most, the
SLVT share 2.7% of 75,604 cells, the scan shift 7,972 of 7,972 flops on
8 chains, and the floorplan and reset checks passed, all as on run 16.
Run 20's database is therefore run 16's layout, and its figures stand
for the hand-off.

Balance before and after the mend
=================================

Both columns are the check on run 20's ``6_final.odb`` with
``6_final.spef``: the script of commit 7e57e0c, which timed it with ideal
clocks, and the mended script of commit 546334a, with propagated clocks.
Each figure is the worst setup slack at SS at the data pins of the
stage's registers.

.. table:: Stage slack of release 2.0 before and after the mend (ps)

   ================= ========== ============ ========================================
   Stage             Ideal      Propagated   Worst register, propagated
   ================= ========== ============ ========================================
   history read      +24.5      +7.7         ``u_kernel/u_square_imag/...row[4]...``
   square 1          +119.1     +64.0        ``u_kernel/square_cs_real_sum[19]``
   square 2          +46.4      +5.9         ``u_kernel/g_square[1].real_operands[33]``
   cross product 1   +129.0     +95.3        ``u_kernel/cross_cs_imag_sum[13]``
   cross product 2   +70.2      +31.7        ``u_kernel/kernel_p[47]``
   rotate 1          +90.9      +45.5        ``u_rotator/rotate_cs_real_sum[19]``
   rotate 2          +61.7      +19.0        ``u_rotator/rotate_z[22]``
   filter 1          +51.3      +3.2         ``u_filter/cs_real_sum[17]``
   filter 2          +33.5      +3.3         ``u_filter/line_imag_rows[57]``
   subtract          +24.8      +4.6         ``u_output/out_data[28]``
   Spread            104.5      92.1
   ================= ========== ============ ========================================

The mended check's own lines::

   clock tree found, clocks propagated
   ...
   cross product 1       138 registers  worst setup slack     95.3 ps  at u_kernel/cross_cs_imag_sum\[13\]$_DFF_P_
   ...
   filter 1              306 registers  worst setup slack      3.2 ps  at u_filter/cs_real_sum\[17\]$_DFF_P_
   filter 2              546 registers  worst setup slack      3.3 ps  at u_filter/line_imag_rows\[57\]$_DFF_P_
   ...
   10 stages, spread 92.1 ps, limit 133 ps
   BALANCE CHECK PASS

With propagated clocks the spread is 92.1 ps, within the 133 ps of the
specification, and lower than the ideal reading: the short carry-save
stages lose more to the skew than the long ones. The lowest stage,
``filter 1`` at +3.2 ps, lies at the block's setup slack of +3.0 ps.

Where the figures move
======================

``filter 2`` holds the estimate registers, whose paths run 9's sign-off
timing read at +3.1 ps while the ideal check put no stage below
13.4 ps. Its worst register with propagated
clocks, ``u_filter/line_imag_rows[57]``, read at SS on the same
database (``report_checks -format full_clock_expanded``):

.. table:: One filter 2 path, ideal and propagated clocks (ps)

   ================================== ========= ===========
   Figure                             Ideal     Propagated
   ================================== ========= ===========
   Launch clock at the register       0         362.4
   Capture clock at the register      0         308.7
   Clock reconvergence pessimism      0         +9.7
   Clock to output                    58.9      62.2
   Library setup time                 24.1      20.4
   Slack                              +46.8     +3.3
   ================================== ========= ===========

The launching register, ``u_filter/g_select[1].line_imag_copy[0]``,
sits behind the clock gate ``g_select[1].u_gate_imag`` on one branch of
the trunk, and the capturing register behind the clone
``u_gate_line_partial/u_cell_clone4`` on another: 53.7 ps of skew less
9.7 ps of common path credit takes 44 ps from the path, and the slower
clock edges change its clock to output and setup time by the rest. The
mended check's figure for the stage is that path's +3.3 ps; with ideal
clocks the timer read the same path at +46.8 ps.

Stage-skew trial
================

Until the routed figure was known, the placed and globally routed
figures pointed to a miss: with propagated clocks the mended check read
162.6 ps on ``5_cts.odb`` and 137.7 ps on ``6_1_grt.odb``, on its own
placement estimate. The carry-save stages come down only in the ECO
stage, whose power recovery moves cells with slack to a slower
threshold voltage. A trial was built beside run 20 for the case of a
miss: one BUFx2 (RVT) on each clock net of the ``history read``,
``square 2`` and ``cross product 2`` registers, at their centre, ahead
of the tree's repair (86 buffers in front of 816 registers), so that the
registers that end each long stage are clocked later and take time from
the short stage that they launch.

.. table:: Stage slack with propagated clocks, estimate, without and with the trial (ps)

   ================= ============ ============ ============= ============
   Stage             Tree, run 20 Tree, trial  Route, run 20 Route, trial
   ================= ============ ============ ============= ============
   history read      −4.7         +38.9        +17.2         +40.3
   square 1          +110.7       +50.2        +110.7        +50.2
   square 2          +26.1        +16.3        +26.1         +18.8
   cross product 1   +152.6       +93.6        +152.6        +93.6
   cross product 2   +9.6         +31.9        +39.3         +51.3
   rotate 1          +94.4        +42.8        +103.1        +42.8
   rotate 2          −10.0        −10.0        +31.0         +31.0
   filter 1          −0.1         −0.1         +18.3         +18.3
   filter 2          +0.7         +0.7         +14.9         +14.9
   subtract          +3.3         +3.3         +23.0         +22.7
   Spread            162.6        103.6        137.7         78.7
   ================= ============ ============ ============= ============

"Tree" is ``5_cts.odb`` after the repair and "Route" ``6_1_grt.odb``.
The flow's own figures after the tree were equal (setup −1.3 ps, hold
−19.5 ps). After global route the trial read setup −12.0 ps against
−20.2 ps and hold +6.1 ps against +8.2 ps, with 853 hold buffers
inserted there against 156, and neither overflowed. The trial's detailed
route was stopped by the kernel's out-of-memory killer beside run 20's
ECO stage (24.2 GB and 21.4 GB on 47 GB). Since the routed release 2.0
meets the limit, the trial was not run again and its flow change was
not kept. It stays a way to take slack from the carry-save stages before
the ECO stage, should a later release need one.
