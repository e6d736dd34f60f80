.. ===========================================================================
.. design_review.rst : design review findings and their cover
.. ===========================================================================

==========================================
Kloten-PIMC canceller macro: design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it, and it was corrected before the specification was settled.
Findings R15 to R20 come from a second review of the corrected design, and
R21 from the reference model.
The table gives each failing case, its severity, the fix as the
specification now settles it, and the test or run that covers it.
Section numbers in the Fix column are those of the specification.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one estimate register loaded a fixed time after the transmit
       strobe, the 4- and 5-cycle gaps at 245.76 MSPS let estimate n + 1
       overwrite estimate n before receive sample n arrives. Samples leave
       uncancelled and the alignment slips by one sample.
     - serious
     - Frames start from the accepted strobe delayed by FRAME_DELAY, set
       as D = W − 13, so the estimates of sample n meet receive sample n
       at any gap pattern. Unpaired words and frames are counted
       (7.1, 7.3).
     - ``nominal`` run, phases ``w13``, ``w20``, ``w268`` and
       ``misset``
   * - R2
     - Bare register stages at the SRAM outputs, for operand select, for
       a wait and for a combine keep up to 700 ps of slack beside
       multiplier stages closed near zero, against 133 ps allowed.
     - serious
     - Cuts are placed by delay. Operand select, fill mask and Booth
       recoding share the SRAM read cycle, estimates hold by enable, and
       the kernels' sum shares the subtract cycle (12.2).
     - ``scripts/check_balance.py`` with propagated clocks on release
       2.0's final database with its SPEF (run 20): spread 92.1 ps
       against 133 ps, from ``cross product 1`` at 95.3 ps to ``filter
       1`` at 3.2 ps. Not covered: placed timing, where the same check
       reads 162.6 ps after the tree and 137.7 ps after global route on
       the placement estimate, since the carry-save stages keep their
       slack until the ECO stage's power recovery. The ``history read``
       figure rests on the SRAMs' typical-only timing views and is an
       estimate
   * - R3
     - The regressor delay lines had no reset, so after a reset in
       traffic the first snapshot mixes new and old samples, and the
       four-state simulation shows unknown estimates.
     - serious
     - Reset clears the regressor delay lines (3.2, 4.5).
     - ``reset`` run, phases ``in_update`` and ``back_to_back``, with
       the first update compared with the model. The four-state reset
       simulation passes on run 9's synthesized netlist, and every
       valid word before the first tracker commit is known. The gate-level
       runs of run 9's sign-off repeat every bench run on both netlists
       from three random starts and from all ones. Not covered: the
       four-state run judges only the control outputs, and 19 of its 90
       valid words, all after the first commit, carry unknown data bits,
       which four-state pessimism in the tracker also gives. It cannot
       show that the first update is free of old samples
   * - R4
     - Reset clears the slot tokens, which close the clock gates, so
       registers behind them (NCO phases, tracker state) see no edge
       during reset.
     - serious
     - Each clock gate is open while its local reset is asserted. The
       minimum reset length is 16 cycles (3.1, 3.2).
     - ``reset`` run from a random start state, phases ``first_edge``
       and ``back_to_back``, repeated by the gate-level runs of run 9's
       sign-off on both netlists from three random starts and from all
       ones. In the four-state reset simulation of run 9's netlist every
       valid word before the first tracker commit is known. Not covered:
       the gate-level runs have no cell delays, and the four-state run
       does not judge the tracker state, since the data words after that
       commit carry unknown bits (R3)
   * - R5
     - The tracker read its settings live, so a P0 write during an
       initialization or a Q write during an update gives one matrix two
       values.
     - serious
     - R and Q are latched when an update starts and P0 when an
       initialization starts (10.4, 10.5).
     - ``tracker`` run, phases ``p0_in_init``, ``rq_in_update`` and
       ``p0_in_command``
   * - R6
     - When the frame that holds a snapshot meets no receive word, the
       tracker waits for a residual that never comes, and no source
       adapts until reset.
     - serious
     - The snapshot is abandoned, counted and taken again from the next
       frame (10.4).
     - ``tracker`` run, phase ``withheld``
   * - R7
     - A commit a fixed number of cycles after the snapshot lands on a
       different sample at 4-cycle spacing than at 245.76 MSPS, and a
       commit between slots splits a frame.
     - serious
     - The commit is made by frame F + 64 for a snapshot in frame F, and
       the update interval is counted in samples (10.4).
     - ``commit`` run, phases ``commit_four`` and ``commit_nominal``
   * - R8
     - Antenna 0's estimates wait for antenna 1's slots, so its latency
       was 2 cycles above the first table.
     - minor
     - Latency is 13 cycles for antenna 0 and 11 for antenna 1, with 7
       in reserve (9).
     - Latency check on every paired frame of every run, and
       ``converge`` run, phase ``probe``
   * - R9
     - A stage budget of 740 ps left out on-chip variation and the
       flip-flop's clock to output.
     - minor
     - The budget is 650 ps of logic and wire per stage (12.2).
     - Placed timing of runs 3 and 5 (−3.3 and −10.7 ps WNS)
   * - R10
     - The filter and tracker regions were too narrow for their share of
       cells (61% and 70% density at the start).
     - minor
     - Region E is 75 µm and region F 65 µm wide, corrected by trial
       placement (13).
     - Trial placements of runs 1 to 5 (every unit placed at 54%
       overall), and the global route of run 6 with no overflow on M1
       to M7
   * - R11
     - Receive and output pins lay beyond region G, and the covariance
       SRAM sat under the transmit pins.
     - minor
     - The pins are within region G, and the covariance SRAM is flush
       with the south edge (13).
     - ``scripts/check_floorplan.py``, checks ``pins/south/region_G``,
       ``sram/covariance_in_region_F`` and ``flush_south``
   * - R12
     - Flat synthesis merges the register clones made for the 24-load
       limit.
     - minor
     - Clones carry a keep attribute, and fanout is checked on the
       synthesized and on the routed netlist (12.3).
     - ``scripts/check_fanout.py`` on the synthesized and the routed
       database. Release 1.0 misses at four history flags (36 loads);
       release 1.1 passes at 24 on both (run 11)
   * - R13
     - ``out_rdbk`` is beyond the listed south interface, so a neighbor
       built to that list takes readback words as samples.
     - minor
     - Kept, because readback shares the output stream. The pin is given
       to the receive chain in the integration notes.
     - Check of ``out_valid``, ``out_rdbk`` and ``out_data`` at every
       edge of every run, with readback in ``workload`` (phase
       ``readback``) and in ``readback``
   * - R14
     - Back-to-back read requests overflow the readback queue with no
       defined outcome.
     - minor
     - The queue holds 8 words, and a request is accepted only if its
       whole response fits. Otherwise it is dropped and counted (8).
     - ``readback`` run, phase ``burst``
   * - R15
     - A history delay counted from the current write pointer makes the
       echo jitter by one sample under 4- and 5-cycle gaps. Counted from
       sample n, a long frame delay lets newer samples overwrite the
       entries that a delay near 255 needs.
     - serious
     - The frame carries sample n's write address, so the delay counts
       back from n and does not jitter (6, 7.1). The overwrite is a
       depth limit. Delays d ≤ 255 − ⌈(D + 2)/4⌉ are safe, and delays up
       to 255 only at D ≤ 1. It stays an open item (6).
     - ``delays`` run, phases ``delay_255`` and ``delay_mixed``, and
       ``delays_far`` run, phases ``d100_inside``, ``d100_limit`` and
       ``d100_past``
   * - R16
     - A filter that sums c·z instead of conj(c)·z makes the tracker's
       update diverge.
     - serious
     - The estimate is defined with conj(C) (4.5).
     - ``converge`` run, phase ``converge``
   * - R17
     - The tracker ignores the estimate shift, so its gain is wrong at
       every shift but one.
     - serious
     - The shift is latched with the snapshot and applied when the
       regressor is widened to 32 bits (10.2).
     - ``shift`` run, phases ``shift_2``, ``shift_5`` and ``shift_9``
   * - R18
     - Pairing fails when the receive word follows the transmit word by
       fewer than 13 cycles.
     - serious
     - The design needs W ≥ 13 with D = W − 13. The pipeline is frozen at
       13 cycles, so every offset from 13 to 268 pairs, and the longest
       correct history delay at each offset is given per antenna (7.3).
     - ``nominal`` run, phases ``w13`` and ``w20``
   * - R19
     - A commit at frame start changes samples already in the pipeline,
       so the first sample with new coefficients is n − 2 or n − 1
       depending on the gaps.
     - serious
     - The commit flag travels with slot s of frame F + 64 and is written
       at edge h + s + 7 (7.2, 10.4).
     - ``commit`` run, phases ``commit_four`` and ``commit_nominal``
   * - R20
     - An initialize command zeroes the tracker's state but leaves the
       old coefficients in the bank. The first update then sees a
       residual that they have already cancelled, and commits nearly
       zero.
     - serious
     - The command cancels updates and pending commits, clears the bank
       by a flag in the next frame's slots, and the first snapshot comes
       from a frame with cleared coefficients (10.5).
     - ``converge`` run, phase ``initialize``
   * - R21
     - Both sources of an antenna learn from one residual. With TRK_R at
       its reset value, each tracker fits the other source's echo in its
       first updates and the residual rises before it decays. The fixed
       point and a floating-point twin of the recursion behave alike, so
       the cause is the algorithm.
     - serious
     - TRK_R is set to 64 times the receive power before cancellation
       (10.2), which stops the rise. With both sources of an antenna
       active the residual is still 2.4 to 3.4 times the noise floor after
       51,200 samples in the model's shared-residual case. A faster fix
       needs a residual-power estimate or a joint tracker per antenna,
       which is an architecture change and stays open.
     - ``tests/unit/tracker/check_convergence.py``, shared-residual case;
       open item ``tracker_convergence``

2 Surviving mutants
===================

In run 9's sign-off the draw of 30 mutants over all modules catches 26
(bar 26), and the draw of 20 in control logic catches 17 (bar 14). The
function checks of the sign-off, run again on the same sources, gave the
same figures. The tracker run's
phases ``negative_tie`` and ``alpha_floor`` were added for survivors 28
(a negative tie in the tracker's rounding, which must round away from
zero to C = −162) and 95 (alpha below its floor of 2^35). The survivors
that remain are listed with the reason that no port-level test reaches
them. The design was not changed for any of them.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 1, 94
     - Enable of the clock gates ``u_rotator.g_z[1].u_gate`` and
       ``u_kernel.u_gate_cross_cs`` held at 1
     - The registers behind each gate take their inputs from a stage whose
       own gate opens on the previous token, so in an idle cycle they
       reload the value they hold. Only clock power changes. A check on the
       gate cell is refused by sign-off as a bench that reaches inside the
       design, and the flattened gate netlist keeps no gate to check.
   * - 27
     - Test enable of ``u_filter.u_gate_line_partial`` held at 1
     - The extra loads of the partial-line rows are overwritten by the next
       token before the next stage samples them, so no output changes.
   * - 6
     - Bit 18 of the zero upper half written with a diagonal covariance
       word
     - The tracker reads only the real half of a diagonal entry and the
       exponent from bits 37 to 32 of P_00, and the covariance SRAM is not
       seen at the ports. This rests on reading the RTL; no mutated copy
       was simulated.
   * - 13
     - ``extra_shift[0]`` stuck at 0 in the adder of bit 29 of the imaginary
       line's rounding row
     - The sum is at most 5 + 15 = 20, so bit 29 is 0 with or without the
       fault and the mutant is equivalent for every input. Sign-off's proof
       ran out of time on the whole design.
   * - 92
     - Bit 14 of ``SNAP_ABANDONED`` stuck at 0
     - It needs 16,384 abandoned snapshots, far beyond the bench's time.
   * - 110
     - ``lift_load`` inverted on byte 3 of the lifted real residual
     - The mutant is equivalent at the ports. In each update the lifted
       residual is read only by the coefficient operations at the end of
       the recursion, well after the update's one ``lift_load`` at the
       reciprocal seed, and neither input of the byte changes in between.
       The residual is captured on the edge that starts the update, and no
       capture falls inside an update, because the next snapshot waits
       for the commit at least 64 frames (256 cycles) later while the
       recursion takes at most 192 cycles. The lift is loaded only with
       the seed. The mutated byte is loaded on every engine edge but the
       ``lift_load`` edge, so at every read it holds the value that the
       design loads. It differs only in the cycle after ``lift_load`` and
       from the next update's start to its seed, when nothing reads it. A
       mutated copy of the RTL, simulated over the eleven bench runs
       beside a copy of the true byte, found the two equal at all 1,974
       reads after reset, 48 of them with byte 3 other than sign bits.
       Sign-off's proof of the mutant did not finish.

3 Layout findings of release 1.1
================================

The review of release 1.1 found three weaknesses of the layout and its
flow. The release 1.2 ECO took them up first and was dropped (integration
notes, section 13.2); release 2.0 takes them up in a new build. The
table gives the state at the commit that the README names.

.. list-table:: Layout findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The sign-off holds the clock slew limit at the flip-flop clock pins
       only and the constraints set no limit on the clock path, so the
       inner pins of the tree went unchecked: 88.0 ps at SS on the
       release 1.1 database, 71 pins over 60 ps.
     - serious
     - ``constraints/clock_tree.sdc`` limits the clock path to 60 ps in
       both modes of release 2.0, whose clock-tree stage builds the tree
       to 54 ps on the estimate with branch buffers, split rounds and a
       port buffer (specification, section 13.1). The release 1.2 ECO on
       the routed release 1.1 database was dropped.
     - ``scripts/clock_slews.tcl`` with the limit at SS, TT and FF in both
       modes, in ``make signoff``; the sign-off's electrical check with
       the release 2.0 constraints. Closed by run 16: 51.4 ps at SS,
       0 of 10,369 pins over, SIGNOFF PASS.
   * - L2
     - ``make check-balance`` and ``make checks`` judged the stage
       balance on the placed database (190.4 ps on run 9), a target that
       the specification sets on the routed design, so ``make checks``
       failed where the routed design meets it.
     - minor
     - The balance is judged on the routed database of the newest
       signed-off release with its extraction; the placed figure stays a
       trend in the run records.
     - ``make check-balance``; ``scripts/check_balance.py`` in each
       release's steps of ``make signoff`` and ``make signoff-1.1``
   * - L3
     - ``make signoff`` built release 1.1 only after release 1.0's
       sign-off and checks, and the 1.1 ECO routed the whole block, so on
       a slow day release 1.1 did not pass within a session (run 12).
     - minor
     - ``make signoff`` builds release 2.0 alone, from its own netlist,
       with no ECO chain behind it; ``make signoff-1.1`` runs the chain of
       releases 1.0 and 1.1 with the release 1.0 sign-off beside the ECO.
     - One-piece ``make signoff`` from an empty folder: run 16, 11,389 s

4 Power findings of release 2.0
===============================

The review of release 2.0 found two weaknesses in how its clock network
spends power and where it draws it. Release 2.1 takes them up on the
same netlist, outline, SRAM placement, grid and pins. The table gives
the state at the commit that the README names.

.. list-table:: Power findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The builder gives every clock-gate clone of about 18 registers a
       tree of its own, three or five BUFx24, so 1,280 BUFx24 sit behind
       412 gates that are enabled in almost every cycle. They drew 12.6
       of the 17.0 mW of the clock network at TT with the workload's
       activity (run 17).
     - serious
     - The builder gets the port net alone, and each gate drives its
       registers through one buffer sized by the edge rounds; the
       builder's delay buffers and dummy loads are left out
       (specification, section 13.2).
     - ``scripts/clock_power.tcl`` in ``make signoff``; the sign-off's
       power check with the goals of ``signoff/pimc_2_1.toml`` (clock
       network at most 8.5 mW, block at most 67.0 mW). Run 21 signed
       release 2.1 off with both goals met: 5.66 mW and 63.56 mW at TT
       with the workload activity. Release 2.0, without the fix, stays
       the hand-off.
   * - P2
     - The static IR drop rose from 1.50% to 1.82% at the same power and
       grid. Three strong clock buffers of release 2.0 stand on the first
       5 µm of three rows east of ``u_history/u_sram_b1``, whose M1 and
       M2 rails are fed from their east end only, and the far end of the
       stub drops 12.7 mV (``scripts/ir_worst.py``, integration notes,
       section 9.3).
     - minor
     - None in the flow. Release 2.1 removes the BUFx24 that stood
       there; the stubs beside the SRAMs remain.
     - The sign-off's IR check at 2% per rail. Release 2.1 passes at
       1.47% (run 21); release 2.0 passes at 1.82%.
