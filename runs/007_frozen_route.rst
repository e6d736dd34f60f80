.. ===========================================================================
.. 007_frozen_route.rst : frozen RTL through the clock tree and routing
.. ===========================================================================

==========================================
Run 7: frozen RTL through tree and routing
==========================================

Run 7 built the frozen RTL from an empty build folder with the stages of
commit 4145089, on 8 pinned threads. Synthesis and placement repeat run 5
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

Not done in this run at the time of writing: detailed route, the ECO, the
final database and the whole sign-off. Their figures are added here when
they exist.
