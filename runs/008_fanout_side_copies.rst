.. ===========================================================================
.. 008_fanout_side_copies.rst : history flag copies per read side
.. ===========================================================================

=================================================
Run 8: history flag copies per read side
=================================================

The fanout report of run 7 lists four history registers over the limit
of 24 loads, on both the synthesized and the routed netlist::

       36  u_history/live0
       36  u_history/live1
       36  u_history/pending0
       36  u_history/pending1

This second attempt, after the per-byte copies of run 4, kept one copy of
each flag for each read side (``_a`` beside SRAM a0 and a1, ``_b`` beside
b0 and b1), each with ``keep``, so that a copy sits next to its SRAM pair.
The revised module was proven equivalent to the frozen one by
``scripts/equiv_history.tcl`` (679 of 679 equivalence cells), and the
bench passed 14 of 14 runs.

The attempt missed in synthesis, so it was not placed. ABC folds each
flag into one gate per output bit of its side's select, so one copy of
each pair still drives a whole 32-bit word::

   Register     Frozen   Per side
   live0        36       _a 4,  _b 33
   live1        36       _a 34, _b 3
   pending0     36       _a 4,  _b 35
   pending1     36       _a 35, _b 4

Splitting by side moves the loads rather than halving them. The
synthesized netlist also showed ``u_filter/early_shift[3]`` at 27 loads
(21 on the frozen netlist), where ABC maps the rounding decode of the two
extra-row units differently when any module changes. The per-side copies
were taken back, and the third attempt copies each flag per half word
(run 10).
