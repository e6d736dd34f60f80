.. ===========================================================================
.. 012_clean_rebuild.rst : release 1.0 rebuilt from a clean checkout
.. ===========================================================================

==================================================
Run 12: release 1.0 rebuilt from a clean checkout
==================================================

Run 12 is ``make signoff`` of commit 752f323 in a clean checkout with an
empty build folder, on a machine of the usual class on a slow day. It
rebuilt release 1.0 to its GDS, signed it off and ran the project's
checks on its database, and was stopped while the release 1.1 ECO was
still in its detailed route on the kept guides. Release 1.1 therefore
did not pass in one piece in this run.

Stage times
===========

Every stage took about twice its time in run 11. The table lists the
stages of release 1.0 and the ECO stage that was stopped.

.. table:: Stage times of run 12 (8 pinned threads)

   ==================================== ===========
   Stage                                Time (s)
   ==================================== ===========
   Synthesis                            220
   Placement                            255
   Clock tree                           1,422
   Global route                         1,377
   Detailed route                       7,803
   Release 1.0 ECO stage                9,389
   Swaps, final and GDS                 546
   Release 1.0 to GDS                   21,230
   Release 1.1 ECO                      stopped in detailed route
   ==================================== ===========

Results
=======

The database equals run 9's in every figure that was compared: setup
+3.1 ps at SS, hold +7.8 ps at FF, clock slew 28.5 ps at TT, IR drop
1.50% at 75.1 mW and 76,133 placed cells. The sign-off of release 1.0
gave SIGNOFF PASS with 28 checks, the lock compared. The project's
checks on its database gave what the README lists for release 1.0, with
the two fanout checks failing as that release's known miss.

Not done
========

Release 1.1 was not built and not signed off in this run. The time of
release 1.0 alone, almost six hours, led to the arrangement of
``make signoff`` in release 1.2, where the later sign-offs run beside
the chain of builds (run records 013 and 014).
