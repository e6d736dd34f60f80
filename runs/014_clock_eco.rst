.. ===========================================================================
.. 014_clock_eco.rst : release 1.2, clock ECO on the release 1.1 database
.. ===========================================================================

=======================================================
Run 14: release 1.2 clock ECO on the release 1.1 layout
=======================================================

Run 14 is the first run of the release 1.2 clock ECO, ``make eco-clock``
on the release 1.1 database of run 13 (``build/pimc/7_fanout.odb``), on
8 threads pinned to cores 7 to 14, with the scripts of commit d1f7680
(the retry of the detailed route was changed after this run, see below).

Before: the release 1.1 tree
============================

``flow/eco_clock.py`` reads the start on its own extraction at SS and
lists every net of the tree with a pin over 60 ps
(``build/pimc/reports/8_clock_before.rpt``):

.. table:: Tree nets over 60 ps at SS on the release 1.1 database

   ======================== ==================== ========== ===== =========
   Net                      Driver               Wire (µm)  Loads SS (ps)
   ======================== ==================== ========== ===== =========
   clknet_3_4_0_clk_regs    BUFx12 at 271.1 µm   142.7      12    88.0
   clknet_3_2_0_clk_regs    BUFx12 at 70.1 µm    124.7      12    86.5
   clknet_3_3_0_clk_regs    BUFx12 at 97.1 µm    155.4      9     86.0
   clknet_3_6_0_clk         BUFx12 at 231.3 µm   127.4      14    81.6
   clknet_3_7_0_clk         BUFx12 at 258.3 µm   144.6      12    79.7
   clknet_3_1_0_clk         BUFx12 at 122.3 µm   136.2      10    77.9
   clk (port net)           BUFx2_R of the SDC   35.7       2     68.7
   clknet_3_5_0_clk         BUFx12 at 259.5 µm   116.6      9     63.6
   clknet_3_2_0_clk         BUFx12 at 69.2 µm    118.3      9     62.8
   clknet_3_5_0_clk_regs    BUFx12 at 271.1 µm   108.4      8     62.3
   clknet_3_7_0_clk_regs    BUFx12 at 250.7 µm   168.1      6     61.8
   clknet_3_0_0_clk_regs    BUFx12 at 67.8 µm    89.4       10    60.4
   ======================== ==================== ========== ===== =========

The driver positions are the x coordinates of the cells' centres. The
project's clock-slew report on the same database (run 13) gives the
slowest edge of each group of pins at each corner in mode ``func``:
88.0, 83.2 and 83.2 ps at SS, TT and FF at the buffer inputs, with 71
pins over 60 ps at one corner or more; mode ``shift`` reads the same
edges. In the layout the third-level buffers of both trees stand in
pairs or fours at the branching points of the level above (two at
x = 271.1 µm, three at 67.8 to 70.1 µm), and each drives leaf buffers spread
over 60 to 120 µm of the strip.

Edits
=====

The rounds ran on the placement estimate with the clock wires at M5's
resistance, each round in a session of its own, and ended after five
with no net of the tree over 54 ps on the estimate:

.. table:: Edit rounds (run 14)

   ===== =========== ===================================================
   Round Nets over   Edits
         54 ps
   ===== =========== ===================================================
   1     15          Buffer beside the clock pin; 10 third-level drivers
                     moved to their loads' centre; 3 clones (two
                     third-level nets, one leaf net); the SRAM buffer of
                     ``u_sram_a1`` left to the net above (92.5 ps at its
                     input)
   2     6           2 first-level drivers moved; 3 clones; the SRAM
                     buffer moved beside its pin
   3     4           3 clones; ``clkbuf_3_3_0_clk_regs`` moved again
   4     2           2 first-level drivers moved
   5     2           Both root buffers moved
   6     0           —
   ===== =========== ===================================================

In all 10 buffers were added (9 clones and the port buffer) and 17
drivers moved, from the roots of both trees to the third level; 36 nets
were routed again. The replay on the start database shifted none of the
edited cells in legalization.

Route
=====

The changed nets lost their wires and the block kept every other wire
and its guides. The detailed route did not stay local: each pass walked
the whole block in about 16 minutes on 8 threads at 24 to 25 GB, and the
violations fell slowly::

   pass 0   2,250 violations
   pass 1   1,778 violations

In its third pass, about 36 minutes into the route, the router stopped
with DRT-1231 on ``u_tx/tx_sample[123]$_DFF_P_/SI`` (net ``net3938``,
which the ECO did not touch), as the tool notes describe. The stage's
retry looked for the pin in the error's text, where the router does not
print it, found none, and fell back to the route of the whole block on
the kept guides. That route went as the release 1.1 ECO's had, pass by
pass::

   pass 0   17,028 violations
   pass 1    3,462 violations
   pass 2    2,613 violations

and then stayed at 1,778 violations in every later pass until the
router gave up, 6,847 s after the stage began. The stage did not check
the count and wrote ``8_1_routed.odb`` and its extraction with 1,778
violations; it now fails on any violation left (``flow/eco_route.tcl``).
The first, incremental route had also stood at 1,778 after its second
pass, so these violations come from the edits' placement, not from the
way the block was routed; their place was not read before landing. The
retry now
reads the pin from the router's messages (``flow/eco_route.tcl``, same
commit); on this message and the release 1.1 database it names
``net3938``, and on a pin that is not in the block it fails.

The clock-slew report on a bad input
====================================

``scripts/clock_slews.tcl`` was run with the limit of 60 ps, mode
``func``, on a copy of the release 1.0 database of run 13 (the same tree
as release 1.1) in which the driver of ``clknet_3_4_0_clk_regs`` was
downsized from BUFx12 to BUFx4, with the extraction of the original. It
failed as it should, with exit status 1::

   clock slew func SS: 133.9 ps against 60 ps on 74 of 10351 pins, FAIL
   clock slew func TT: 112.0 ps against 60 ps on 50 of 10351 pins, FAIL
   clock slew func FF: 104.0 ps against 60 ps on 48 of 10351 pins, FAIL

The unmodified release 1.1 database fails the limit as well (88.0 ps at
SS, 71 pins over at one corner or more, run 13).

After the edits, on the extraction of that route
==================================================

The clock-slew report with the limit of 60 ps on ``8_1_routed.odb``
passed in both modes; mode ``shift`` reads the same edges:

.. table:: Slowest clock edge by group of pins, before and after the edits (run 14)

   ================================ ======================= =======================
   Pins                             Release 1.1 SS/TT/FF    After edits SS/TT/FF
   ================================ ======================= =======================
   Flip-flop clock pins             43.4 / 32.9 / 28.0      42.5 / 32.2 / 27.3
   SRAM clock pins                  53.5 / 43.5 / 40.8      53.3 / 43.3 / 38.5
   Buffer and inverter inputs       88.0 / 83.2 / 83.2      56.7 / 47.3 / 43.9
   Clock-gate inputs                52.2 / 40.7 / 35.2      51.6 / 40.0 / 34.5
   Pins over 60 ps                  71                      0 of 10,377
   ================================ ======================= =======================

Timing on the same extraction moved as the placement estimate foretold
(scene figures of the report, worst slack)::

               setup SS   hold SS   hold TT   hold FF
   before        +3.0      +19.4     +11.7     +4.6   ps
   after        −27.0      −19.0     −21.7    −27.1   ps

The repair stage read 777 hold-failing endpoints (TNS −1,378 ps) and
setup TNS −668.7 ps there; its hold repair inserted 6 buffers and
brought the worst hold slack to +10.0 ps on its estimate, and the stage
was then stopped in its route, since it routed a database with 1,778
violations. Insertion delay and skew were not read.

Not done at this commit
=======================

A clean route of the edits, the routed hold repair, the
threshold-voltage swaps, the checks of both modes before and after with
insertion delay and skew, the ``frozen`` figures of the sign-off and the
release 1.2 sign-off.

On the release 1.0 clock tree with the placement estimate (5_cts,
before the tree stage's timing repair), the same edits moved the
register clock latencies at SS by −38.2 to +52.0 ps (5th to 95th
percentile −9.4 to +32.5 ps, mean +9.7 ps); the worst setup slack on
that estimate went from −4.0 to −40.5 ps (7 to 54 failing endpoints) and
the worst hold slack stayed at −26 ps with 417 failing endpoints instead
of 152. The ECO therefore needs the hold repair and the setup swaps that
follow it, and the shift of whole branches is its main cost.

Findings
========

- The incremental route of 36 clock nets is not local on this block: each
  pass of the router walks the whole block (about 16 minutes on 8
  threads), and 2,250 violations after the first pass show that the
  moved drivers and their double-spaced clock wires disturb many
  neighbours. Even without DRT-1231 the stage would take about as long
  as a route of the whole block, so the one-piece ``make signoff`` grows
  by an hour or more with each routed step of the clock ECO, not by
  minutes. Fewer edits (the port buffer and the third-level moves
  alone), or moves that keep clear of the densest rows, are the next
  things to try.
- The edits shift whole branches of the tree by tens of picoseconds
  (placement estimate, above), so the latency of release 1.1 is not
  kept, and the hold repair after the route adds another routed step.
- The in-session estimate of OpenROAD did not follow the edits of the
  Python database API for every net (readings of nets whose loads had
  changed stayed at their old values), which is why each round runs in a
  fresh session. The cause was not found; a move and a clone in a small
  script were followed correctly.
