.. ===========================================================================
.. 016_release_2_0.rst : release 2.0 built and signed off in one make
.. ===========================================================================

==============================================
Run 16: release 2.0 from an empty build folder
==============================================

Run 16 is one ``make signoff`` at commit e270a11 in a clean work tree
whose build folder was empty, on 8 threads pinned to cores 0 to 7 for
the stages from the clock tree on. It built release 2.0 in
``build/pimc2`` from the patched RTL of release 1.1, ran its sign-off
(``signoff/pimc_2.toml``) and then the project's checks on its database.
The recipe is ``branch40`` of run 15.

Stages
======

Every stage ran once, and the stage times were:

.. table:: Stage times of run 16

   ========================================= ========
   Stage                                     Time (s)
   ========================================= ========
   Synthesis of the patched RTL              104
   Netlist, scan swap, floorplan, grid       56
   Global placement, stitching, placement    137
   Tree, three edge rounds, repair           668
   Global route                              817
   Detailed route                            3,722
   ECO stage (repairs and route)             4,166
   Threshold-voltage swaps, final, GDS       319
   ========================================= ========

The tree and its edge rounds repeated run 15 exactly (11, 2 and 0
changes, setup −1.3 ps and hold −19.5 ps after the stage). The netlist is
byte for byte the release 1.1 netlist, and ``scripts/pin_table.py`` on
``6_final.odb`` writes the same pin tables as on the release 1.1 database:
every pin has the layer and coordinates of release 1.1.

Closure
=======

Global routing ended with no overflow on any layer. The figures after
each step, at SS for setup and FF for hold:

.. table:: Timing through the closure steps of run 16

   ================================== ========= ========= =========
   Step                               WNS (ps)  TNS (ps)  Hold (ps)
   ================================== ========= ========= =========
   Global route, before repair        −48.7     −8,544    −25.1
   Global route, after repair         −20.2     −170.8    +8.2
   Detailed route, extracted          −2.0      −2.0      +3.7
   ECO repairs, estimate              +0.2      0         +10.0
   ECO route, extracted               −22.2     —         +9.2
   Threshold-voltage swaps (41)       +3.0      0         +9.2
   ================================== ========= ========= =========

The worst path after global route ran from ``u_history/wr_ptr[5]`` in the
west region to the kernel's square rows, launched 46 ps after its capture
(377 against 331 ps of clock network delay), with 5.6 ps of common path
credit. The ECO stage's edge repair of the whole tree found no net over
54 ps on the first extraction, inserted 121 hold buffers and changed
1,083 nets. Its route on the kept guides cost 22 ps of setup, which 41
threshold-voltage swaps won back. Two data drivers were swapped for their
slew (``u_tx/_1352_``, ``u_output/_11008_``); no pin of the clock tree was
over the limit at any stage. The stage's judgement read::

   slow  setup     3.0 ps  hold    25.9 ps
   fast  setup   313.7 ps  hold     9.2 ps
   slew violations: 0, capacitance violations: 0
   ECO result: no violation

Sign-off and project checks
===========================

The sign-off gave SIGNOFF PASS with 28 checks passing (frozen, antenna,
rebuilt, levels, faults and record not applicable) and wrote its
figures to ``runs/signoff.csv``. All ten steps of ``make signoff``
passed in 1,404 s, and the target printed::

   release 2.0 sign-off and project checks: 1404 s, 10 passed, 0 known misses, 0 failed
   make signoff took 11389 s

The clock-slew report with the limit passed in both modes, which read
the same edges, each corner with its own read of the SPEF::

   clock slew func SS: 51.4 ps against 60 ps on 0 of 10369 pins, pass
   clock slew func TT: 46.2 ps against 60 ps on 0 of 10369 pins, pass
   clock slew func FF: 44.0 ps against 60 ps on 0 of 10369 pins, pass

The other steps printed ``5316 pipeline registers, most loads 24, 0 over
24`` on the synthesized and the routed netlist, ``10 stages, spread
104.5 ps, limit 133 ps`` (ideal clocks, see below), ``SLVT share 2.7 % of 75604 cells``, the
floorplan and scan check passing, ``7972 of 7972 scan flops on 8
chains`` shifted, and ``RESET X CHECK PASS``.

Release 2.0 beside release 1.1
==============================

Release 1.1's figures come from its sign-off of run 11 and, for the
tree, from ``scripts/clock_slews.tcl`` of commit a8b3f1f on the
release 1.1 database of run 13; release 2.0's come from run 16, the
tree's from the same script on its ``6_final.odb`` and SPEF after the
run. The insertion delay is the tool's latency report of each scene,
from the early arrival at the first register or SRAM clock pin to the
late arrival at the last, with the 5% derates, and the skew is their
difference.

.. table:: Release 2.0 against release 1.1

   ===================================== ================== ==================
   Figure                                Release 1.1        Release 2.0
   ===================================== ================== ==================
   Flip-flop clock pins, SS/TT/FF        43.4/32.9/28.0 ps  42.1/32.9/28.6 ps
   SRAM clock pins, SS/TT/FF             53.5/43.5/40.8 ps  45.0/34.3/30.8 ps
   Buffer and inverter inputs, SS/TT/FF  88.0/83.2/83.2 ps  51.4/46.2/44.0 ps
   Clock-gate inputs, SS/TT/FF           52.2/40.7/35.2 ps  42.1/32.3/27.8 ps
   Tree pins over 60 ps                  71 of 10,367       0 of 10,369
   Insertion delay, SS                   269.8 to 382.6 ps  276.1 to 378.9 ps
   Skew with derates, SS                 112.8 ps           102.9 ps
   Insertion delay, FF                   161.7 to 236.6 ps  169.9 to 231.8 ps
   Skew with derates, FF                 75.0 ps            61.9 ps
   Sign-off mean arrival, SS             325.3 ps           322.8 ps
   Setup slack, SS/TT/FF (func)          +3.0/+223.8/+304.2 +3.0/+238.1/+314.1
   Hold slack, SS/TT/FF                  +19.4/+11.7/+4.6   +25.9/+15.3/+9.2
   Port-register skew                    20.5 ps            14.9 ps
   Clock power, TT                       16.9 mW            17.0 mW
   Total power, TT                       75.2 mW            75.2 mW
   Static IR drop                        1.50%              1.82%
   Placed cells                          76,159             75,611
   SLVT share                            2.2%               2.7%
   Stage balance spread, ideal clocks    119.8 ps           104.5 ps
   ===================================== ================== ==================

The IR drop rose from 1.50% to 1.82% of the rail, within the 2% limit.
It was not traced to a cause in this run.

The balance check of this run timed the routed database with ideal
clocks, so both stage-balance figures leave out the clock skew. With
propagated clocks, release 2.0's spread is 92.1 ps (run record 020, on
the rebuilt database of run 20, which repeats this run); release 1.1's
has not been read that way.

Not done
========

The hand-off views were written and read back in both modes after the
run (``make views NEWEST=2.0`` in the same work tree, each check
passing), and the layout pictures drawn from the same database. The
release run against the committed record (``signoff run
signoff/pimc_2.toml --release``, the command of ``make release-2.0``,
on the run 16 database at commit 89e9efb) gave SIGNOFF PASS with 29
checks, the record included. Releases 1.0 and 1.1 were not rebuilt with
the scripts of this release.
