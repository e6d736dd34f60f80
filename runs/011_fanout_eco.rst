.. ===========================================================================
.. 011_fanout_eco.rst : history flag copies as an ECO on release 1.0
.. ===========================================================================

=========================================================
Run 11: history flag copies as an ECO on the routed block
=========================================================

Release 1.0 left four history registers (``live0``, ``live1``,
``pending0``, ``pending1``) at 36 loads against the limit of 24. Run 11
carries the third fanout attempt, the copies per half word of
``eco/history_half_word.patch``, into the routed release 1.0 database as
a scripted ECO (``flow/eco_fanout.py``), so that release 1.0 stays as it
was and release 1.1 differs from it only where the patch needs.

Netlist change
==============

The ECO reads the names of the sixteen copies from the synthesized
netlist of the patched RTL copy. Each copy is a scan cell of its
original's type on the original's clock and scan-enable nets. A live
copy shares its original's data net. A pending copy reads its own state,
so it gets its own copy of the two gates between the original's QN and D
(an OA21 and a NOR2). Every load of a flag is traced through buffers and
inverters to the hold registers of read ports a and b. A load whose bits
all lie in one half word moves to that half word's copy. Synthesis
builds some read selects once for all 32 bits of a port, and each such
gate, with the gates behind it that still serve several half words, is
built again for each half word from that half word's copies. Loads that
saw the original's QN through an odd number of inverters take an
inverter beside the copy, and more than four direct loads a buffer,
since the scan cell has only an x1 output. The copies follow their
original in its scan chain.

.. table:: Loads of the history flags (trace of the release 1.0 database)

   ========== ============ ================== ======================
   Register   Release 1.0  Original, run 11   Per-bit loads moved
   ========== ============ ================== ======================
   live0      36           2                  32
   live1      36           2                  32
   pending0   36           3                  31
   pending1   36           3                  31
   ========== ============ ================== ======================

The loads left on the originals are the SRAM enables, the hold-gate
enable and the second-slot flags, which the patch leaves on them too.
Eight shared select gates and 26 buffers of their trees lost every load
and are removed, and ``signoff/pimc_eco.toml`` lists them as the only
exceptions to the frozen placement. The ECO adds 60 cells: 16 copies,
16 next-state gates, 16 select gates, 8 inverters and 4 buffers. A
select gate that drives more than eight bits takes the next drive
strength of its cell, since the old buffer tree is gone. Only the new cells are legalized,
with every other cell locked, and hold is repaired on the new paths with
the release's parasitics on every unchanged net.

The patch itself was changed once. It joined the words of both ports in
64-bit wires, and synthesis then named the buffer registers after those
wires (``buffer0_words``), so that equivalence could not pair them with
the release's ``buffer_a0`` to ``buffer_b1``. The words are now indexed
in place, and ``make eco-history`` still proves the patched unit
equivalent to the frozen one.

Trials
======

The script was tried on a copy of the run 9 database while the release
database was rebuilt, and once in the first pass of ``make signoff``.
Each trial changed the script as follows.

.. table:: Trials

   ===== ============================================ ================================================
   Trial Result                                       Change
   ===== ============================================ ================================================
   1     The sweep of unloaded buffers removed 1,187   The sweep looks only at cells on the moved
         clock buffers, whose clock pins are not       paths, and any input pin counts as a load
         signal inputs
   2     Every net kept its guides, and the detailed   Nets that kept their wires lost their guides
         router rerouted the block (758 violations at  (927 guides left)
         30% of the first pass, 23 GB)
   3-6   The live copies drove their loads in the      Loads behind an odd number of inverters take
         wrong polarity (seen in the trace log), and   the inverter, more than four direct loads a
         pending copies drove 16 loads from an x1      buffer, and hold is repaired on the new paths
         output
   7, 8  Detailed route stopped by its memory cap      Not run beside the release build's route
         (22 GB at 20% of the first pass)
   9     Equivalence on the pre-route netlist failed   Own next-state gates for the pending copies
         at 463 registers, the pending copies and the  (455 left), patch indexes the words in place
         registers behind the history read             (336 left), selects built per half word (0)
   10    Routed in the first pass of ``make signoff``  Stopped. The block is routed on the kept
         with cleared guides: 2,040 violations after   guides, as in the release's ECO stage
         the first pass, 1,936 at 30% of the second,
         18 minutes a pass
   ===== ============================================ ================================================

Equivalence, frozen placement and structure passed on the pre-route
netlist of trial 11 (``signoff run signoff/pimc_eco.toml --only
equiv,frozen,structure`` on that database), before the routed run.

Results
=======

The second ``make signoff`` of commit 4259226 found every release 1.0
stage up to date and ran the ECO stage on ten pinned threads, beside the
release 1.0 sign-off, in 4,509 s. The routing session took 2,981 s,
most of it in the detailed route on the kept guides, which ended with 0
violations. It moved setup at SS to
−30.1 ps on the flow's extraction, and 23 threshold-voltage swaps, chosen
in one session and applied without the router, brought it back to
+3.0 ps. The stage's own check then read every mode and corner::

   func   SS  setup      3.0 ps  hold     19.4 ps
   func   TT  setup    231.2 ps  hold     11.4 ps
   func   FF  setup    313.5 ps  hold      3.8 ps
   shift  FF  setup   5779.5 ps  hold      3.8 ps
   clock edge TT    32.2 ps at u_history/g_half[0].live1_copy$_DFF_P_/CLK

The sign-off of release 1.1 (``signoff/pimc_eco.toml``) gave SIGNOFF PASS
with 29 checks passing, equivalence with the patched RTL, the gate-level
bench and the frozen table among them. The table compares it with the
release 1.0 sign-off of the same run.

.. table:: Release 1.0 and release 1.1 (run 11, sign-off)

   ============================== ================ ================
   Figure                         Release 1.0      Release 1.1
   ============================== ================ ================
   Setup slack, func, SS          +3.1 ps          +3.0 ps
   Setup slack, func, TT          +222.7 ps        +223.8 ps
   Setup slack, func, FF          +303.1 ps        +304.2 ps
   Hold slack, SS                 +18.1 ps         +19.4 ps
   Hold slack, TT                 +14.7 ps         +11.7 ps
   Hold slack, FF                 +7.8 ps          +4.6 ps
   Clock slew at TT               28.5 ps          32.9 ps
   Port register skew             22.5 ps          20.5 ps
   Insertion delay, SS            325.5 ps         325.3 ps
   Power                          75.1 mW          75.2 mW
   IR drop                        1.50%            1.50%
   Placed cells                   76,133           76,159
   Most loads of a register       36 (4 over 24)   24 (0 over 24)
   Stage balance spread           120.4 ps         119.8 ps
   Scan flops on 8 chains         7,958            7,974
   ============================== ================ ================

The frozen check gave 60 cells added, 34 removed (all listed), 23
resized (the swaps), none moved, and 30,973 nets routed again, since the
whole block was routed in detail once more. Ports, pins, pin order,
outline and the placement of every other cell are those of release 1.0.

Fanout on the routed ECO netlist (``scripts/check_fanout.py``)::

   5302 pipeline registers, most loads 36, 4 over 24     (release 1.0, 6_final.odb)
   5318 pipeline registers, most loads 24, 0 over 24     (release 1.1, 7_fanout.odb)

The release runs on the same databases (``signoff run ... --release``,
comparing with the records of this run) gave SIGNOFF PASS for release
1.1 with 30 checks and for release 1.0 with 29, lock and record included
in each.

Not done
========

The ``make signoff`` of run 11 was not one piece from an empty build
folder. The release 1.0 stages ran in the first make, whose ECO part
was stopped, and the second make ran the ECO and both sign-offs. The
lock was not compared in the release 1.0 sign-off of this run, because
the build tree did not see the locked files at its start; ``signoff
lock`` passed afterwards in the same tree, and the release 1.1 sign-off
compared it. Hold at FF fell from 7.8 ps to 4.6 ps, all of it from the
second detailed route of the whole block.
