.. ===========================================================================
.. 010_half_word_copies.rst : history flag copies per half word, fitted RC
.. ===========================================================================

=====================================================
Run 10: history flag copies per half word, fitted RC
=====================================================

Run 10 was the second of two back ends started side by side on pinned
threads (run 9 on seven, run 10 on six), from an empty build folder. It
carried every change of run 9 and two more, and was judged at global
route, because the machine's memory holds one detailed route at a time.

The third fanout attempt copies each history flag (``live0``, ``live1``,
``pending0``, ``pending1``) once per half word of each read port, as the
hold select already is, while the original registers keep the SRAM
enables. The fanout report gave the reason, and the patch is kept in
``eco/history_half_word.patch``, where ``make eco-history`` proves it
equivalent to the frozen module (687 of 687 cells)::

   FANOUT CHECK PASS   5316 pipeline registers, most loads 24, 0 over 24

It passed on both the synthesized and the placed netlist. The copies carry
2 to 18 loads, and ``u_filter/early_shift[3]`` came out at 21 loads again.

The layer and via values for the global-route estimate were fitted to
extraction on run 7 (``scripts/rc_spread.tcl``), which had read M2 and
M3 capacitance 30% high and the via and pin-stub resistance twice too
high. With them the estimate's hold slack at the 241 SRAM inputs lies at
most 13.1 ps above the extracted one (22.7 ps with the kit's values), so
the extra hold margin at the SRAM clock pins drops from 15 to 5 ps.

.. table:: Runs 9 and 10 by stage

   ============ ================= ================= ================
   Stage        Figure            Run 9             Run 10
   ============ ================= ================= ================
   Placement    WNS / TNS (ps)    −4.7 / −33.8      −13.3 / −111.6
   Placement    Logic cells       66,221            66,232
   Clock tree   WNS / hold (ps)   −4.0 / −33.5      −26.2 / −26.9
   Global       WNS / TNS (ps)    −10.8 / −76.4     −21.1 / −58.0
   Global       Hold (ps)         +4.7              +8.7
   Global       Overflow          0                 0
   Global       Area (µm²)        12,584            12,546
   ============ ================= ================= ================

No path through the history unit is among the worst of run 10 at either
stage. Its worst placed path ends in ``u_filter/est3[0]`` and its worst
global-route paths in ``u_sequencer/behind`` and ``u_output/out_data``,
the same families as run 9. The global-route figures of the two runs are
read with different layer values, so they do not compare directly; run
10's are the closer to extraction. Run 9 went on to detailed routing as
the closure run, since its placement met timing better and a second
detailed route could not run beside it. The flag copies are therefore not
in the routed block, and the fanout item stays open on it.
