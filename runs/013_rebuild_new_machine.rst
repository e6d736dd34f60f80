.. ===========================================================================
.. 013_rebuild_new_machine.rst : releases 1.0 and 1.1 rebuilt on a new machine
.. ===========================================================================

=========================================================
Run 13: releases 1.0 and 1.1 rebuilt from an empty folder
=========================================================

Run 13 rebuilt releases 1.0 and 1.1 from an empty build folder, in a
clean checkout of commit fe51fde on a new machine of the usual class,
with ``make -j 2 signoff-release signoff-eco``: the release 1.0 chain,
its sign-off and project checks beside the release 1.1 ECO, and then the
release 1.1 sign-off and checks. The release 1.2 chain did not exist yet
in a form that could run, so this run is not the one-piece
``make signoff`` that release 1.2 asks for. Its release 1.0 and 1.1
stages are those of every later commit, and their databases are the
start of the release 1.2 ECO runs (run 14).

Stage times
===========

.. table:: Stage times of run 13 (8 pinned threads)

   ==================================== =========== ====================
   Stage                                Time (s)    Run 12 (s)
   ==================================== =========== ====================
   Synthesis, both netlists             121         220
   Floorplan, power grid, global place  79          —
   Placement                            133         255
   Clock tree                           601         1,422
   Global route                         646         1,377
   Detailed route                       3,241       7,803
   Release 1.0 ECO stage                3,605       9,389
   Swaps, final and GDS                 262         546
   Release 1.0 to GDS                   8,698       21,230
   ==================================== =========== ====================

The whole command took 13,852 s (3 h 51 min): release 1.0 reached its
GDS after 8,698 s, its sign-off and checks took 1,311 s beside the
release 1.1 ECO, the release 1.1 database was written 12,500 s after the
start, and the release 1.1 sign-off and checks took 1,410 s.

The release 1.1 ECO stage took 3,749 s: the fanout edits and the
detailed route of the block on the kept guides (``7_1_routed``, 3,613 s),
the threshold-voltage swaps (80 s), the checks of both modes side by side
(46 s) and the GDS (6 s).

Results
=======

Both sign-offs were recorded (``signoff run ... --record -j 8``) and
gave SIGNOFF PASS, with the figures of run 11 unchanged to the last
digit that the records keep, so ``runs/signoff.csv`` did not change:

.. table:: Sign-off figures of run 13

   ============================== ================ ================
   Figure                         Release 1.0      Release 1.1
   ============================== ================ ================
   Verdict                        PASS, 28 checks  PASS, 29 checks
   Setup slack, func, SS          +3.1 ps          +3.0 ps
   Hold slack, FF                 +7.8 ps          +4.6 ps
   Clock slew at TT               28.5 ps          32.9 ps
   Port register skew             22.5 ps          20.5 ps
   IR drop                        1.50%            1.50%
   Power at TT                    75.1 mW          75.2 mW
   Placed cells                   76,133           76,159
   Frozen figures                 —                60 added, 34 removed,
                                                   23 resized, 0 moved,
                                                   30,973 nets rerouted
   ============================== ================ ================

The project's checks beside each sign-off gave what the README lists:
on release 1.0 eight steps passed and the two fanout checks failed as
that release's known miss (1,311 s for the sign-off and the checks); on
release 1.1 every step passed.

The project's clock-slew report on the release 1.1 database (mode
``func``, no limit set, pins over 60 ps listed) reads every pin of the
tree at each corner:

.. table:: Slowest clock edge by group of pins, release 1.1 (run 13)

   ======================================= ======= ======= ======= =======
   Pins                                    Count   SS (ps) TT (ps) FF (ps)
   ======================================= ======= ======= ======= =======
   Flip-flop clock pins                    7,974   43.4    32.9    28.0
   SRAM clock pins                         5       53.5    43.5    40.8
   Buffer and inverter inputs              1,975   88.0    83.2    83.2
   Clock-gate inputs                       413     52.2    40.7    35.2
   All pins of the tree                    10,367  88.0    83.2    83.2
   ======================================= ======= ======= ======= =======

71 pins are over 60 ps at one corner or more, on twelve third-level nets
of the tree and the port's net: inputs of leaf buffers, of three SRAM
clock buffers, and on the port's net those of the root buffer and a
delay buffer.
These figures replace the TT and FF columns of run 9 in the integration
notes (section 7.3), which were read with one parasitics read shared by
the corners.
