.. ===========================================================================
.. 007_frozen_route.rst : frozen RTL through the clock tree and routing
.. ===========================================================================

==========================================
Run 7: frozen RTL through tree and routing
==========================================

Run 7 built the frozen RTL from an empty build folder with the stages of
commit 4145089, on 8 pinned threads. Its stitch step ran just before the
scan buffers' supply pins were connected there, which the placement
stage's global_connect then did, so the placed database is the same. Synthesis and placement repeat run 5
exactly (66,013 logic cells, WNS −10.7 ps, TNS −112.1 ps, 54%). Three
changes answer the misses of run 6.

The clock slew miss of run 6 came from the SRAM clock pins. Each SRAM was
hung on the leaf of its nearest register after the tree, and two 25 fF
SRAM pins on one BUFx8 leaf slowed the edge at its five registers. At SS
the run 6 layout read::

   u_sequencer/frame_delay[7]$_SDFF_PP0_/CLK slew 117.1   (clknet_leaf_6_clk_regs)
   u_history/u_sram_a1\/u_macro/clk          slew 104.3   (same leaf)

Each SRAM now gets a BUFx8 of its own beside that leaf buffer, on the same
branch. The scan outputs get a BUFx2 each in the stitch step, so that
every output port has a buffer.

The first global route of run 7 had no overflow, but the incremental
route after repair stopped with congestion::

   [ERROR GRT-0116] Global routing finished with congestion.

The repaired placement is now routed again in full, which takes seconds.

.. table:: Run 7 by stage

   =========== ========= ========== ========= ========= =========== ======
   Stage       WNS (ps)  TNS (ps)   Hold (ps) Overflow  Area (µm²)  Util.
   =========== ========= ========== ========= ========= =========== ======
   Placement   −10.7     −112.1     −9.4      —         11,199      54%
   Clock tree  −8.2      −9.0       +0.7      —         12,501      60%
   Global      −8.0      −60.2      +6.7      0         12,534      60%
   =========== ========= ========== ========= ========= =========== ======

The clock tree stage figures use placement parasitics and the global
route stage figures use global-route parasitics, both with the propagated
tree.

Port-register skew was studied on run 6's extracted layout. Its port
registers in u_output sit on a branch whose arrival is about 40 ps after
the mean, with the worst at +45.8 ps (limit 44.45 ps). Moving single
registers to earlier leaves within 60 µm cleared only part of them,
because the leaves near them are all on the same late branch::

   port skew before: worst +45.8 ps, 73 of 204 port registers over 36 ps
   port skew after 35 moves: worst +46.0 ps, 23 of 204 port registers over 40 ps

The late branch itself (clknet_2_2__leaf_clk_regs on run 6) drives ten
leaf buffers with a 137 ps edge at SS, and a stronger driver there is the
next step. The ECO stage keeps the register moves as a first measure.

An ECO with incremental global and detailed routing was tried on run 6's
routed database. Detailed routing reported thousands of pins without
guides on nets that the ECO had not touched and then crashed
(segmentation fault after 46 minutes). The ECO stage therefore removes
every signal wire after its repairs and routes the block again.

Detailed routing took 68 minutes on 8 threads (4,092 s) and ended with
no router violations and 709,257 vias::

   [INFO DRT-0199]   Number of violations = 0.

The ECO stage was not yet in the chain when the route ended, so the final
database, SPEF and GDS of run 7 were written from the routed database
directly with the steps of ``flow/final.tcl`` (the flow's extraction then
read +5.3 ps setup and −2.6 ps hold), and the whole sign-off judged them
in 18 minutes: SIGNOFF FAIL, 24 checks passed. DRC (48 of 238 windows),
LVS, routing, the grid, power (73.7 mW) and IR drop (1.73%) pass, setup
is met at +5.3 ps, and the record check lies within 2% of
``runs/signoff.csv``. The port buffers, the port-register skew (27.9 ps
against 44.45 ps) and the register matching of the output queue now pass,
and their pending rows were removed. These remain:

.. table:: Sign-off misses on run 7

   ===================== ================================ =========================================
   Item                  Figure                           Cause
   ===================== ================================ =========================================
   slack hold FF         −2.6 ps, 1 of 16,386 endpoints   u_history/buffer_b0[31] into an SRAM
                                                          data input
   clocks slew TT        76.2 ps against 60 ps, 9 pins    Leaf of a kernel clock-gate clone
   electrical slew SS    351 ps against 320 ps, 3 pins    Routed u_tx net longer than estimated
   ===================== ================================ =========================================

The project's own checks on the same database: scan shift passes on all
eight chains, the floorplan check passes (608 items), SLVT passes, the
reset simulation passes, the fanout check fails as before (four history
registers at 36 loads) and the stage balance is 160.6 ps against 133 ps::

   square 1              155 registers  worst setup slack    189.1 ps
   rotate 1              134 registers  worst setup slack    186.0 ps
   filter 2              546 registers  worst setup slack     28.5 ps
   10 stages, spread 160.6 ps, limit 133 ps

.. table:: Run 7 against run 6 at sign-off

   ===================== ============== ==============
   Figure                Run 6          Run 7
   ===================== ============== ==============
   Setup slack, SS       +2.2 ps        +5.3 ps
   Hold slack, FF        −6.3 ps        −2.6 ps
   Port-register skew    45.8 ps        27.9 ps
   Clock slew, TT        82.3 ps        76.2 ps
   Clock skew            82.3 ps        45.5 ps
   Power                 74.0 mW        73.7 mW
   IR drop               1.52%          1.73%
   Vias                  714,694        709,257
   ===================== ============== ==============

The ECO stage (commit 3ee69f5) was then started on run 7's routed
database, with threshold-voltage recovery, three clock drivers upsized,
no port register over 40 ps to move, and 273 hold buffers from its
15 ps margin. Its setup repair then crashed::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.129 | -690.3 | -0.1 | 1 | u_kernel/u_square_real\/g_product\[0\]...
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The stage now repairs setup without buffer removal (commit 80c72ab). A
second ECO on run 7 also repaired slew first, and repair_design stopped on
the open incremental global route that the resizer's swaps need::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'load_slew1106/Y' and net 'net1106' at grid (328035, 23085): found route
   to 1 pins, expected 13

Slew repair was taken out of the stage again, so the u_tx slew miss at SS
stays open. A third ECO on run 7 with the stage of commit 18bba50 ran
through every repair and the second global route, and was stopped before
detailed routing for lack of time. On the extracted wires with the new
cells unextracted, it read::

   [INFO RSZ-0141] Resized 2999 instances.        (threshold-voltage recovery)
   clock drivers upsized: 3
   port skew before: worst +22.4 ps, 0 of 246 port registers over 40 ps
   [INFO RSZ-0032] Inserted 273 hold buffers.
   worst slack max 0.5
   worst slack min 15.0
   Total          2910357        672761           23.12%             0 /  0 /  0

No ECO run has yet reached its detailed route, so the ECO stage's effect
on the sign-off misses and on the stage balance is not known.

``make signoff`` has not been
run in one piece from an empty build folder; the stages of run 7 took
7 minutes to placement, 11 for the tree, 10 for global route and 68 for
detailed route on 8 threads.
