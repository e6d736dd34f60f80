.. ===========================================================================
.. 021_release_2_1_signed.rst : third release 2.1 build, signed off
.. ===========================================================================

=============================================
Run 21: third release 2.1 build, signed off
=============================================

Run 21 is one ``make signoff`` in the work tree of commit cefc917, whose
build folder was empty, on 8 threads pinned to cores 0 to 7 of a
15-core machine with nothing else running. It built release 2.1 in
``build/pimc21``, ran its sign-off (``signoff/pimc_2_1.toml``, with
``--record``) and the eleven steps that follow it, and took 10,145 s.
It is the first routed build with the input buffers at the centre of
their loads (commit 8f8b4cb) and the first with the buffers and their
nets named apart (commit cefc917).

Names
=====

The tree's repair step puts a BUFx2 on every input port whose net
reaches logic, named ``input_X``, and names its new net ``input_X_net``;
``insert_buffer`` appends the same number to both (``input_rst_n827``
and ``input_rst_n_net827``). A Verilog module holds cells and wires in
one name space, and Yosys, which reads the netlist for the sign-off,
refuses a wire named as a cell. The clock-leaf buffers of ``flow/clock_slew.tcl``
and their nets are ``clkleaf_X`` and ``clkleaf_X_net`` (run 21 added
none).

``flow/names.tcl`` stops the tree stage and the final stage when a net
carries an instance's name. ``scripts/names_trial.tcl`` on run 21's
``4_place.odb`` buffered ``rst_n`` with the two names apart and ``rx_valid``
with one name for both::

   names: 68588 instances and 66417 nets, no net named as an instance
   names trial: names set apart pass
   names trial: one name for buffer and net stops the check: 1 nets carry the name of an instance: input_rx_valid827
   names trial PASS

In run 21 the tree stage printed ``names: 73764 instances and 71593
nets, no net named as an instance`` after buffering 205 inputs, and the
routed SPEF of the ECO stage holds a net of every one of them.

Stages
======

.. table:: Stage times of run 21

   ========================================= ========
   Stage                                     Time (s)
   ========================================= ========
   Synthesis of the patched RTL              212
   Netlist, scan swap, floorplan, grid       102
   Global placement, stitching, placement    252
   Tree, three edge rounds, repair           1,160
   Global route                              736
   Detailed route                            2,286
   ECO stage (repairs and route)             2,976
   Threshold-voltage swaps, final, GDS       375
   Sign-off and project steps                2,030
   ========================================= ========

The edge rounds changed 116, 5 and 0 nets of the tree, and the balance
rounds took out the same two of the builder's three delay buffers as in
run 19::

   balance: ungated registers +38.3 ps from the gated ones, delaybuf_2_ (25.6 ps) taken out
   balance: ungated registers +15.5 ps from the gated ones, delaybuf_1_ (26.0 ps) taken out
   balance: ungated registers -16.6 ps from the gated ones, 1 delay buffers of 29.0 ps kept

.. table:: Timing through the closure steps of run 21 (flow's own timing)

   ================================== ========= ========= =========
   Step                               WNS (ps)  TNS (ps)  Hold (ps)
   ================================== ========= ========= =========
   Tree and repair, estimate          −0.6      −0.6      +9.4
   Global route, before repair        −41.1     −5,243.4  +2.8
   Global route, after repair         −8.7      −45.1     +5.2
   Detailed route, extracted          +7.0      0         +3.2
   ECO repairs, estimate              +0.5      —         +10.0
   ECO route, extracted               −7.5      —         +7.3
   Threshold-voltage swaps (21)       +3.2      0         +7.3
   ================================== ========= ========= =========

Global route ended with no overflow and the detailed route with 0
violations. The ECO stage's port-skew step found no port register over
its 40 ps target (worst −30.0 ps) and moved none. The ECO judgement
read::

   slow  setup     3.2 ps  hold    22.7 ps
   fast  setup   270.7 ps  hold     7.3 ps
   slew violations: 0, capacitance violations: 0
   ECO result: no violation

Run 19's miss, hold at FF from ``tx_data[64]`` and ``[65]``, did not
come back: with the input buffers beside their loads the routed hold
was +3.2 ps before the ECO stage, against −23.7 ps in run 19.
``6_final.log`` gives 11,792 µm² of cells at 56% utilization.

Sign-off
========

::

   SIGNOFF PASS pimc_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of run 21 beside release 2.0 (run 16)

   ================================== ================== ==================
   Figure                             Run 21 (2.1)       Run 16 (2.0)
   ================================== ================== ==================
   Setup, func SS                     +3.2 ps            +3.0 ps
   Hold, worst (FF)                   +1.7 ps            +9.2 ps
   Port register skew, SS             29.4 ps            14.9 ps
   Clock slew at TT, flip-flops       41.5 ps            32.9 ps
   Clock network power, TT            5.66 mW            17.04 mW
   Total power, TT, workload          63.56 mW           75.23 mW
   Static IR drop, VDD / VSS          1.47% / 1.46%      1.82%
   Routed wire                        377,086 µm         384,085 µm
   ================================== ================== ==================

The goals of ``signoff/pimc_2_1.toml`` passed: clock network 5.6563 mW
(at most 8.5), block 63.556 mW (at most 67), 281.21 MSPS (at least
245.76) and 22,599 µm² (at most 22,600). The parasitics step read all
71,771 loaded nets with parasitics at SS, TT and FF. The worst hold path
is ``tx_data[14]`` to ``u_tx/tx_sample[14]`` at FF, +1.7 ps; the flow's
ECO judgement read +7.3 ps on its own extraction. ``--record`` wrote
the 20 figures of release 2.1 to ``runs/signoff.csv``.

Project steps
=============

All eleven passed (``release 2.1 sign-off and project checks: 2030 s,
11 passed, 0 known misses, 0 failed``):

- ``scripts/clock_power.tcl``: 5.656 mW in 1,055 clock cells at TT with
  the workload activity, 2.472 mW of it in the 412 buffers behind the
  gates and 1.807 mW in 145 trunk buffers; 4,352 hold buffers draw
  0.768 mW beside it.
- ``scripts/clock_slews.tcl``: 54.5, 42.9 and 40.4 ps at SS, TT and FF
  against 60 ps, 0 of 9,032 pins over, in both modes.
- ``scripts/check_fanout.py``: 24 loads at most on 5,316 pipeline
  registers, synthesized and routed.
- ``scripts/check_balance.py`` (propagated clocks): spread 105.0 ps
  against 133 ps, from square 1 at +108.2 ps to subtract at +3.2 ps.
- ``scripts/check_slvt.py``: 2.3% of 72,102 cells.
- ``scripts/check_floorplan.py``, ``scripts/scan_shift.py`` (7,972 of
  7,972 scan flops on 8 chains) and ``scripts/reset_x.py``: pass.

Release run
===========

``make release-2.1`` on the same databases compared the sign-off with
the figures that run 21 recorded and wrote nothing::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pimc_2_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
========

Release 2.1 is signed off but is not the hand-off: ``NEWEST`` stays
2.0, so ``make`` and ``make views`` still write release 2.0's views and
picture, and no view, pin table or layout picture of release 2.1 was
written or read back. Release 2.0 was not rebuilt in this run; its
figures stay those of runs 16 and 20.
