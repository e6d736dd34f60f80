.. ===========================================================================
.. integration.rst : integration notes for the chip
.. ===========================================================================

=================================================
Kloten-PIMC canceller macro: integration notes
=================================================

1 Design
========

``pimc`` is a hard macro that cancels the cross-band passive
intermodulation of one antenna pair. The chip carries four instances, one
per antenna pair of the 8T8R radio unit, and each instance serves its own
pair with its own configuration. Every instance sits in the strip between
the DFE transmit block to the north and the DDC to the south. It takes
transmit samples and configuration packets from the DFE on its north
edge, receive samples from the DDC on its south edge, and returns the
corrected receive samples and readback words on its south edge to the
receive chain.

The block has one clock (``clk``, 1.125 GHz) and one synchronous reset
(``rst_n``). Its ports, words, registers and cycle timing are given in
the interface document, and its internals in the specification.

Figures measured on a layout carry the run they come from. The block
is handed off as release 2.0 (run 16), a new build of the release 1.1
netlist with the outline, SRAM placement, grid, pins and pin order of
release 1.1 and a clock tree within the clock-path limit (section 13).
Release 1.1 (run 11) is release 1.0 (runs 9 and 11) with the
history-flag fanout fix added by an ECO. Figures that neither change
touches are given from run 9, those of release 1.1 in section 12, and
those of release 2.0 in sections 9 and 13.

2 Views
=======

2.1 Hand-off views
------------------

``make views`` builds the hand-off views below from the final database
into ``build/pimc/views/``, and ``make`` builds them with the GDS. None
of them is kept in the repository. The table gives how each one is made.

.. table:: Hand-off views

   ============== ========================= ======================================================
   View           File                      Made by
   ============== ========================= ======================================================
   GDS            ``6_final.gds``           ``flow/gds.py``, which streams the final DEF with the
                                            kit's cell and SRAM layouts (in ``build/pimc/``)
   LEF            ``pimc.lef``              ``write_abstract_lef -bloat_occupied_layers`` on the
                                            final database: size, pins, M9 supply pins, obstructions
   Liberty, SS    ``pimc_SS.lib``           ``write_timing_model`` at SS, 0.63 V, 100 °C, for setup
                                            and hold
   Liberty, FF    ``pimc_FF.lib``           ``write_timing_model`` at FF, for hold
   Netlist        ``pimc.v``                ``write_verilog`` of the routed macro without fillers,
                                            decaps and taps, scan stitched
   SPEF           ``pimc.spef``             OpenRCX extraction with the kit's rule file in the final
                                            stage. One rule set serves every corner
   SDC, ``func``  ``pimc_func.sdc``         ``write_sdc`` of ``constraints/func.sdc`` as read at SS
                                            on the final database and its SPEF
   SDC, ``shift`` ``pimc_shift.sdc``        ``write_sdc`` of ``constraints/shift.sdc``, read in the
                                            same way (``clk`` at 10 ns, ``scan_en`` at 1)
   ============== ========================= ======================================================

Each timing model is written in a session with its own corner alone,
from the kit's Liberty of that corner, the SRAMs' typical Liberty, the
final SPEF and the ``func`` constraints without the input driving cells.
Its clock-to-output and clock tree delays are those of that corner and
hold nothing of the driver. The models carry neither the 5% on-chip
variation nor the clock uncertainty, which the top level applies. They
are written in mode ``func``, where ``scan_en`` is held at 0, so
``scan_en`` has no arcs in them. The Liberty models list VDD and VSS as
plain input pins.

Both SDCs are plain SDC. The committed constraints count the port
delays from the mean clock arrival at the registers through a procedure
file that is shipped with the sign-off command. The written files hold
the result instead, a reference pin on every port delay, and source no
file. Each mode is read in a session of its own at SS, with the final
SPEF read before the constraints, so the reference pin is the register
clock pin nearest the mean arrival at SS. That is the pin which the
sign-off takes at SS. On run 9 it is ``u_filter/est3[3]$_DFF_P_/CLK`` in
both modes. The sign-off counts from other registers at TT and FF, and
this pin arrives 0.4 ps after the TT mean and 0.9 ps after the FF mean
(run 9, sign-off).

2.2 Read-back
-------------

``make views`` reads every view back in fresh tool sessions
(``flow/views_check.tcl``) and fails if one cannot be read or lacks its
content. The checks are listed below.

.. table:: Read-back checks

   ============== ================================================================
   View           Check
   ============== ================================================================
   LEF            Read with the kit's technology LEF alone. Size equal to the
                  layout's die, class BLOCK, one pin for every netlist port with
                  its direction, signal pins below M8, VDD and VSS on M9 only
   Liberty        Read by OpenSTA. Every netlist port present, setup and hold
                  arcs against ``clk`` at every input, a clock-to-output arc at
                  every output, ``clk`` a clock pin with capacitance and minimum
                  and maximum clock tree paths. The FF clock tree must be faster
                  than the SS one
   Netlist        Read and linked by OpenROAD with the kit's LEF and Liberty,
                  every port present, five SRAMs
   SPEF           Read with the netlist. Every driver with loads has
                  parasitics, and none is partial
   SDC            Each mode's file read on the netlist and the SPEF, with the
                  clock gates of section 2.3. No line beyond SDC, no unmatched
                  object, a reference pin on the port delays, ``clk`` at its
                  period, no input or output without a delay and no
                  unconstrained endpoint, and timing runs through it
   ============== ================================================================

Every check passed on the views of the run 9 database. The netlist
holds 76,138 instances, and the 1,192 drivers without parasitics drive no
load (dummy clock-tree loads and unused outputs). Timed at SS through the
views, both modes give the sign-off's figures, as the table shows.

.. table:: Read-back at SS against the sign-off (run 9)

   ====== ============= ================= ================= ===============
   Mode   Unconstrained Setup slack (ps)  Hold slack (ps)   Sign-off (ps)
          endpoints                                         setup / hold
   ====== ============= ================= ================= ===============
   func   0             3.1               18.1              3.1 / 18.1
   shift  0             5,561.4           18.1              5,561.4 / 18.1
   ====== ============= ================= ================= ===============

The read-back of mode ``shift`` in release 1.0 counted 12,415
unconstrained endpoints and a hold slack of −22.2 ps on the same
database. It read the committed file on the netlist with the kit's clock
gates and without the SPEF. The endpoints were the inputs of the
registers behind clock gates and the pins fed only from them
(section 2.3). Without parasitics the procedure took
``u_history/wr_ptr[1]$_SDFFE_PP0P_/CLK`` as the reference, at 221.8 ps,
and the worst hold path ran from ``tx_data[125]`` to
``u_tx/tx_sample[125]``, whose clock arrived at 257.4 ps::

   221.8392 ^ u_history/wr_ptr[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   247.7729   data arrival time
   257.4127 ^ u_tx/tx_sample[125]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -22.1712   slack (VIOLATED)

The sign-off reads +50.2 ps on that path.

2.3 Mode shift and the clock gates
----------------------------------

In mode ``shift`` the constraints hold ``scan_en`` at 1, and ``scan_en``
is also the test enable (SE) of every clock gate. The kit's ICG cells
give GCLK two arcs from CLK, an unconditional rising arc and a falling
arc under the condition ``(ENA) + (!ENA * SE)``. With SE at 1 the
condition is true, and OpenSTA then disables the unconditional arc as the
default of the pair::

   u_filter/g_bank[0].u_gate/u_cell CLK GCLK constant SE=1

No rising edge of ``clk`` passes an open gate, and the registers behind
the 413 gates are left without a clock. The views are therefore resolved
and read back with copies of the SS sequential Liberty files from which
this one condition is removed, at the ten ICG cells of each of the LVT,
RVT and SLVT files. ``flow/views.tcl`` writes them to
``build/pimc/views_lib/`` and stops if any count differs. The sign-off
times the clock gates with the same edit. A chip that times the block
flat in mode ``shift`` with the kit's own files must make the same edit,
or the registers behind the gates go untimed. Mode ``func`` holds SE at
0, where the condition reduces to ENA and no arc is disabled.

2.4 Figures from the typical SRAM models
----------------------------------------

The SRAMs have one typical Liberty view, which the flow and the sign-off
use at every corner with a 10% derate on their arcs. The figures below
rest on that view and are estimates, marked as such where they appear.

.. table:: Estimates

   ============================================ ======= ===================================
   Figure                                       Section Reason
   ============================================ ======= ===================================
   SRAM power and the block's total power       9.2     Typical SRAM power, plus the fixed
                                                        figures for IR analysis
   Static IR drop and its share of the limit    9.3     Computed from that power
   Slack of paths through the SRAMs at SS and   none    SRAM arcs are typical at SS and FF
   FF (hold at the SRAM inputs in particular)
   ============================================ ======= ===================================

The port arcs of the timing models pass through no SRAM, because every
port is registered at its pin. They rest on the SRAM models only through
the SRAM clock pins' load on the clock tree.

3 Outline, layers and blockages
===============================

The outline is a 5:1 strip with its long edges north and south, fixed at
RTL freeze: the die is 336.150 µm by 67.230 µm (22,599 µm²), and the core
inside a 2.16 µm margin is 331.830 µm by 62.910 µm. The block's signals
use M1 to M7, and M8 and M9 carry the supply grid.

The abstract blocks every occupied layer over the whole outline, as the
table shows. Nothing of the chip can be routed over the block, and the
chip connects to it only at its pins.

.. table:: Obstructions of the LEF (run 9)

   ============================== ============================ ==========================
   Layers                         Extent                       Content in the layout
   ============================== ============================ ==========================
   M1 to M7                       Whole outline                Signal routes, SRAM pins
   M8                             Whole outline                Supply straps
   M9                             Whole outline, supply pins   Supply straps, which are
                                  included                     the VDD and VSS pins
   Threshold-voltage implants     Whole outline                Standard cells
   ============================== ============================ ==========================

The chip's supply grid therefore cannot run M8 straps across the block,
and its M9 straps must land on the block's M9 pin straps (section 9.1).

4 Pins
======

4.1 Pin order
-------------

Pins are placed by edge from the data flow. Transmit bits enter along the
whole north edge in the west-to-east order of the history SRAMs that they
feed, which keeps the buses from crossing. The receive and output bits
share the east end of the south edge, where the output logic sits. The
order is given below.

.. table:: Pin order by edge

   =================== ====== ===================================================
   Pins                Edge   Position
   =================== ====== ===================================================
   tx_valid, tx_cfg    North  West end
   tx_data[127:0]      North  Whole edge, bit 0 at the west end, rising to the east
   rx_data[63:0]       South  East end, interleaved with ``out_data``
   out_data[63:0]      South  East end, ``out_data[k]`` east of ``rx_data[k]``
   rx_valid            South  East of the buses
   out_valid, out_rdbk South  East end
   clk                 South  Center of the edge
   scan_in[7:0]        West   Bit 0 at the south end
   scan_en, rst_n      West   North of ``scan_in``
   scan_out[7:0]       East   Bit 0 at the south end
   =================== ====== ===================================================

The south neighbors see ``rx_data[k]`` and ``out_data[k]`` side by side,
so the DDC's output bit k and the receive chain's input bit k should be
placed facing them. The north pins follow the transmit sample word, so
the DFE's antenna 0 band A lane is at the west end and antenna 1 band B
at the east end.

4.2 Coordinates
---------------

Every pin's layer and centre coordinates, in order along its edge, are in
``doc/pins.rst``, which ``scripts/pin_table.py`` writes from the final
database. The spans of the groups are summarized below (run 9).

.. table:: Pin spans (run 9)

   ============================== ===== ======================== =========
   Pins                           Layer Span (µm)                Edge
   ============================== ===== ======================== =========
   tx_valid, tx_cfg, tx_data      M5    x = 3.420 to 332.700     North
   rx_data, out_data, rx_valid,   M5    x = 299.388 to 333.852   South
   out_valid, out_rdbk
   clk                            M5    x = 168.060              South
   scan_in, scan_en, rst_n        M4    y = 47.244 to 64.140     West
   scan_out                       M4    y = 6.108 to 61.116      East
   ============================== ===== ======================== =========

5 Output stream
===============

Corrected samples and readback words share ``out_data`` and
``out_valid``. The pin ``out_rdbk`` is the one pin beyond the south
interface listed for the neighbors. It is 1 for a readback word and 0 for
a corrected sample, and the receive chain must use it to tell them apart.
A receive chain that takes every valid word as a sample would pass
readback words on as samples. Corrected samples always come first and
keep their fixed latency, and readback words fill the cycles between
them.

6 Receive offset and frame delay
================================

The DFE's transmit strobe and the DDC's receive strobe must come from one
sample-rate enable, so that receive sample n reaches the block a constant
number of cycles W after transmit sample n. W is counted in ``clk`` edges
at the block's pins, from the transmit word of sample n to its receive
word. The block pairs them when FRAME_DELAY (D) is set to::

    D = W − 13,    13 ≤ W ≤ 268

The 13 cycles are the pipeline from the frame start to the output port
register, which is fixed in this release, so the block pairs every W in
that window. The seven cycles left below the 20-cycle latency bound are
not taken. A later release that took them would raise the lower end of
the window by as many cycles.

The history SRAMs hold 256 samples, and the samples accepted during the
frame delay count against them. The longest history delay that always
returns the intended sample is 255 − ⌊(W − 13)/4⌋ on antenna 0 and
255 − ⌊(W − 11)/4⌋ on antenna 1 (interface, section 5.1). Both antennas
have the whole 255-sample history only at W = 13 or 14, as the table
shows, and every further 4 cycles of W take one sample off each.

.. table:: Longest history delay by receive offset W

   ======== ======== ========= =========
   W        D        Antenna 0 Antenna 1
   ======== ======== ========= =========
   13, 14   0, 1     255       255
   15, 16   2, 3     255       254
   17, 18   4, 5     254       254
   19, 20   6, 7     254       253
   21, 22   8, 9     253       253
   267, 268 254, 255 192       191
   ======== ======== ========= =========

A chip whose echo paths need delays up to 255 samples must therefore
bring W to 13 or 14. Transmit samples must be at least 4 cycles apart,
and at 245.76 MSPS they are 4 or 5 cycles apart.

FRAME_DELAY is written as a configuration packet on the transmit port
after reset and before the first transmit sample. A later change must be
made only when no sample has been accepted in the last 256 cycles
(interface, section 4.2). Each instance has its own FRAME_DELAY, set from
the W at its own pins.

7 Clock and port timing
=======================

7.1 Clock
---------

``clk`` enters at the center of the south edge and drives one clock tree
with its gates. The port delays are counted from the mean arrival of
``clk`` at the block's registers, not from the ``clk`` pin, so the chip's
clock tree must deliver ``clk`` to the block's pin ahead of its
neighbors' registers by about the block's insertion delay. The insertion
delay and the spread of the 328 port registers around it are given below
(run 9, sign-off).

.. table:: Insertion delay at the registers (run 9)

   ====== ================== ===========================================
   Corner Mean arrival (ps)  Furthest port register from the mean (ps)
   ====== ================== ===========================================
   SS     325.5              21.4, early
   TT     241.4              21.4, late
   FF     193.7              22.5, late
   ====== ================== ===========================================

The port-register limit is 44.45 ps (5% of the period) either side of
the mean. The timing models give the clock tree from the ``clk`` pin as
minimum and maximum paths, listed below with the pin's capacitance
(run 9).

.. table:: Clock pin in the timing models (run 9)

   ====== =============== ========================= =========================
   Model  clk capacitance Minimum tree, rise / fall Maximum tree, rise / fall
   ====== =============== ========================= =========================
   SS     8.23 fF         247.4 / 270.1 ps          320.3 / 352.0 ps
   FF     9.14 fF         155.6 / 160.3 ps          207.2 / 216.8 ps
   ====== =============== ========================= =========================

7.2 Port budgets
----------------

Each mode's constraints give the ports the budgets below, with minimum
delays of 0 ps, a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on
each output. The time left to the block is the period less the outside
delay and the 27 ps setup uncertainty, before on-chip variation.

.. table:: Port budgets by mode

   ====== ====== =========================================== ======== =============
   Mode   Period Ports                                       Outside  Left to block
   ====== ====== =========================================== ======== =============
   func   889 ps Inputs ``tx_``, ``rx_``, ``rst_n``,         355 ps   507 ps
                 ``scan_en``, ``scan_in``
   func   889 ps Outputs ``out_``, ``scan_out``              400 ps   462 ps
   shift  10 ns  Every input and output                      4,000 ps 5,973 ps
   ====== ====== =========================================== ======== =============

Seen from the ``clk`` pin, the timing models give the port constraints
below over all ports (run 9). A negative setup time means that the data
may arrive after the ``clk`` edge at the pin. The large hold times follow
from the insertion delay, and the neighbors must keep their data at the
pins that long after the block's ``clk`` edge.

.. table:: Port timing of the models at the clk pin (run 9)

   ===== ================== ================ ==============================
   Model Input setup (ps)   Input hold (ps)  Clock to output at 4 fF (ps)
   ===== ================== ================ ==============================
   SS    −189.2 to +57.5    49.7 to 221.2    378.8 to 464.5
   FF    −119.0 to −9.5     42.9 to 138.3    226.1 to 267.7
   ===== ================== ================ ==============================

7.3 Clock slew
--------------

The clock-slew limit of 60 ps at TT is judged by the sign-off at the
7,958 flip-flop clock pins. The project's report
(``scripts/clock_slews.tcl``, on the flow's extraction) reads every pin
of the tree instead: the clock pins of the flip-flops and of the five
SRAMs, and the inputs of the clock buffers and clock gates. The table
gives the slowest edge of each group (run 9).

.. table:: Clock slew by group of pins (run 9)

   ======================================= ================ ======= ======= =======
   Pins                                    Read by          SS (ps) TT (ps) FF (ps)
   ======================================= ================ ======= ======= =======
   Flip-flop clock pins (7,958)            Sign-off         38.5    28.5    23.7
   Flip-flop clock pins (7,958)            Project report   38.5    28.2    23.0
   SRAM clock pins (5)                     Project report   53.5    45.7    43.1
   Buffer and clock-gate inputs (2,388)    Project report   93.3    86.1    82.6
   ======================================= ================ ======= ======= =======

The TT and FF columns of the project report in this table were read in
a session that read the SPEF once for all corners, which keeps the pin
capacitances of the first corner, so they read low. The project's
clock-slew report (``scripts/clock_slews.tcl``), which ``make signoff``
runs on release 2.0, reads the SPEF for each corner. The release 1.1 ECO
check (``flow/eco_fanout_check.tcl``) still shares one read, and its TT
and FF figures have the same weakness.

The project's report gives 45.7 ps at TT for its sinks, the flip-flops
and SRAMs together. That figure is the clock pin of
``u_history/u_sram_a1``, and the flip-flops read 28.2 ps. The sign-off
extracts the layout again and reads 28.5 ps at the same flip-flop,
``u_tx/trk_init_cmd$_SDFF_PP0_``. The slowest pin of the tree is the
input of the leaf buffer ``clkbuf_leaf_48_clk_regs`` on net
``clknet_3_4_0_clk_regs``, which is not a sink.

That net runs 142.9 µm on M4 and M5 from its driver
``clkbuf_3_4_0_clk_regs`` (BUFx12, at x = 270.7 µm) to twelve leaf
buffers at x = 295 to 328 µm, and its wire sets the edge. The driver's
output edge is 40.9 ps at SS, and the far leaf buffers read 93.3 ps at
SS and 82.6 ps at FF, almost the same at every corner. A larger driver
was timed on run 9 with the parasitics kept, and the slowest leaf input
read 91.9 ps with BUFx12f, 88.3 ps with BUFx16f and 86.0 ps with BUFx24.
No resize reaches 60 ps, and each larger cell is wider, so release 1.1
keeps the tree as it is. The leaf buffers restore the edge, and every
flip-flop and SRAM clock pin meets the limit. A faster edge there needs
the driver moved toward its loads or the net split, which is a change of
the clock tree and is left for a release of its own.

8 Reset
=======

``rst_n`` is synchronous to ``clk`` and active low. It must be held low
for at least 16 cycles, and it reaches the registers three edges after
the pin. If t_a is the first edge at which ``rst_n`` is sampled low and
t_r the first edge at which it is sampled high again, the ports behave as
follows.

.. table:: Transfers around reset

   ============== ==========================================================
   Edge           Event
   ============== ==========================================================
   t_a + 3        ``out_valid`` and ``out_rdbk`` 0. No port takes a word from
                  here to t_r + 2
   t_r + 3        First transmit word (sample or packet) and first receive
                  word taken. Tracker initialization starts
   t_r + 4        First corrected sample possible
   t_r + 67       Tracker initialization over. First coefficient update
                  possible from here
   ============== ==========================================================

The initialization delays the first coefficient update but not the
corrected samples. The block has one reset and one clock, so there is no
partial reset to sequence.

9 Power
=======

9.1 Supply pins
---------------

The block's supply pins are straps on M9, 1.6 µm wide, from y = 2.151 µm
to 65.079 µm. VDD has 17 and VSS 18, in VSS and VDD pairs 0.8 µm apart
that repeat every 19.2 µm from x = 5.36 µm (VSS) and 7.76 µm (VDD), with
one more VSS strap at x = 331.76 µm (run 9). The chip's M9 straps must
reach every supply pin in the LEF.

9.2 Power
---------

The power of the hand-off was measured by the sign-off at TT, 0.7 V, in
mode ``func`` at 889 ps, with the activity of the workload run (one
sample every 4 cycles, above the nominal rate). It is an estimate,
because the SRAM share rests on the typical SRAM models. The activity
comes from a simulation without cell delays, so glitch power is left
out. The table gives release 2.0 (run 16), the hand-off, beside release
1.1 (run 11).

.. table:: Power at TT (sign-off, estimate)

   ============================ ============= =============
   Part                         Release 1.1   Release 2.0
                                (mW)          (mW)
   ============================ ============= =============
   Clock network                16.89         17.04
   Registers                    10.81         10.80
   Combinational logic          20.13         20.06
   SRAMs                        27.33         27.33
   Total                        75.16         75.23
   Of it, leakage               0.72          0.73
   ============================ ============= =============

Of the SRAM part, 14.3 mW comes from the typical SRAM Liberty and
13.0 mW from the fixed figures that the specification gives for IR
analysis (2.5 mW for each 256x32 SRAM and 3 mW for the 128x64), which
the sign-off adds to it. Three quarters of the clock network's power
(12.6 mW) is drawn by the 1,280 BUFx24 that the tree builder puts behind
the clock gates (``scripts/clock_power.tcl``, run record 017). Release
2.1 drives each gate's registers through one buffer instead
(specification, section 13.2). Its first build read 5.6 mW for the clock
network and 63.6 mW in total, but is not yet signed off (run records 018
and 019).

9.3 IR drop
-----------

The specification's static IR-drop limit is 2% per rail, and in the chip
the drop of its grid up to the block's M9 pins adds to the block's own.
The block's drop was measured from its M9 pins with ideal supplies there,
at TT, 0.7 V, with the power of section 9.2. The table gives the share
that release 2.0 takes and the share left to the chip's grid (run 16,
estimate).

.. table:: Static IR drop and its share, release 2.0 (run 16, estimate)

   ===== ============= ================= ===========================
   Rail  Limit         Block             Left to the chip's grid
   ===== ============= ================= ===========================
   VDD   2% (14.0 mV)  1.80% (12.6 mV)   0.20% (1.4 mV)
   VSS   2% (14.0 mV)  1.82% (12.7 mV)   0.18% (1.3 mV)
   ===== ============= ================= ===========================

Releases 1.0 and 1.1 read 1.50% (10.5 mV) on VDD at the history SRAM
``u_history/u_sram_a1`` and 1.49% on VSS at ``u_history/u_sram_b1``.
Release 2.0 rose to 1.82% at the same power, grid and supply pins. Its
worst points lay at x = 57.6 to 58.0 µm, y = 30.8 to 31.1 µm, on the first sites of three
rows east of ``u_history/u_sram_b1``. Those rows start at x = 57.08 µm,
and their M1 and M2 rails are fed from the east only, through the first
via stacks at x = 61.9 µm (VSS) and 62.1 µm (VDD), since the M5 straps
west of them pass over the SRAM's keep-out. Release 2.0's tree put a
BUFx12 leaf and three BUFx24 of the trees behind two kernel gates on that
5 µm stub, 56 to 58 µW against 13 to 16 µW of registers and logic in
release 1.1, and the stub's far end dropped 12.6 to 12.7 mV against 5.8
to 6.6 mV. Within 10 µm of the point the power differed by less than 4%
between the releases, so the rise came from where those buffers stood,
not from the power around them (``scripts/ir_worst.py`` on each
release's sign-off output). The same one-sided stubs end every row
beside an SRAM. Release 2.1, whose tree has no BUFx24 behind the gates,
reads 1.47% on VDD and 1.46% on VSS (run 21, signed off).

10 Scan
=======

Scan is full, in eight chains of SDFH flip-flops, from ``scan_in[k]`` on
the west edge to ``scan_out[k]`` on the east edge. The SRAMs are outside
the chains, and ``scan_en`` is also the test enable of the clock gates.
The two modes are listed below.

.. table:: Modes

   ====== ========= ========= =============================================
   Mode   ``clk``   scan_en   Use
   ====== ========= ========= =============================================
   func   889 ps    0         Function and capture at speed
   shift  10 ns     1         Scan shift at 100 MHz
   ====== ========= ========= =============================================

The chains are stitched after placement, and release 1.1 adds its
sixteen flag copies to chains 2 and 3, each copy after its original.
Their lengths in the routed netlist of release 1.1 (run 11) are given
below, 7,974 flip-flops in all, and a shift simulation passed through
every chain. Each SDFH flip-flop has only an
inverting output, so a chain of odd length returns its data inverted.

.. table:: Scan chains (release 1.1, run 11)

   ===== ========= ===================
   Chain Length    Data at scan_out
   ===== ========= ===================
   0     721       Inverted
   1     1,010     True
   2     928       True
   3     1,170     True
   4     1,079     Inverted
   5     917       Inverted
   6     998       True
   7     1,151     Inverted
   ===== ========= ===================

A full load takes 1,170 shift cycles (11.70 µs at 100 MHz). In mode
``func`` the scan outputs follow the last flip-flop of their chains. In
the RTL ``scan_out`` is tied low.

11 Limitations
==============

The limitations of this release that the chip must allow for are listed
below.

.. table:: Limitations

   =================== ==========================================================
   Limitation          Effect
   =================== ==========================================================
   History depth       The longest history delay falls below 255 samples for
                       W > 14 (section 6). A longer delay returns a newer sample
   Tracker convergence With both sources of an antenna active, the two
                       trackers learn from one residual, and each sees the other
                       source's uncancelled echo as noise. Convergence then takes
                       tens of thousands of samples (below)
   =================== ==========================================================

The tracker check (``tests/unit/tracker/check_convergence.py``, shared
residual case) runs the tracker model with both sources of one antenna,
four taps, regressor level 1024 and TRK_R set by the specification's
rule. The rms residual never exceeds its uncancelled level, but after 200
updates per source, which is 51,200 samples at the round-robin rate, it
is still 2.4 to 3.4 times the noise floor (53.2 to 77.0 against 22.6
estimate units, from about 700 in the first updates). The tracker
document (section 8.1) gives the whole table. This was measured on the
model at four taps, not on the RTL at three, and a faster fix needs a
joint tracker per antenna or a residual-power estimate.

12 Release 1.1
==============

Release 1.1 copies the four history flags (``live0``, ``live1``,
``pending0``, ``pending1``) once per half word of the two history read
ports, so that no register drives more than 24 loads. The copies and
their read selects were added to the routed release 1.0 database, and
the block was routed again in detail on its kept guides. Its views are
written from that database (``build/pimc/7_fanout.odb``) and read back
in both modes, and the pin tables of ``doc/pins.rst`` are unchanged. The
table gives the figures that the ECO moved, from the two sign-offs of
run 11.

.. table:: Figures moved by the ECO (run 11, sign-off)

   ============================== ================ ================
   Figure                         Release 1.0      Release 1.1
   ============================== ================ ================
   Setup slack, func, SS          +3.1 ps          +3.0 ps
   Hold slack, FF                 +7.8 ps          +4.6 ps
   Hold slack, TT                 +14.7 ps         +11.7 ps
   Clock slew at TT               28.5 ps          32.9 ps
   Port register skew             22.5 ps          20.5 ps
   Insertion delay, SS            325.5 ps         325.3 ps
   Power at TT                    75.1 mW          75.2 mW
   Placed cells                   76,133           76,159
   Scan flip-flops                7,958            7,974
   ============================== ================ ================

The hold slack at FF is 4.6 ps, 3.2 ps less than in release 1.0, after
the second detailed route of the whole block. The views of release 1.1
passed their read-back in both modes (``make views``, run 11).

13 Clock tree within the clock-path limit
=========================================

13.1 Cause of the slow trunk edges
----------------------------------

The sign-off holds the clock-slew limit of 60 ps at the flip-flop clock
pins, and the constraints of releases 1.0 and 1.1 set no limit on the
clock path, so nothing held the inner pins of the tree. On the release
1.1 database twelve nets of the tree read over 60 ps at SS on the flow's
extraction (run 14, ``build/pimc/reports/8_clock_before.rpt``):

.. table:: Tree nets over 60 ps at SS on the release 1.1 database (run 14)

   ======================== =============== ========== ===== =========
   Net                      Driver          Wire (µm)  Loads SS (ps)
   ======================== =============== ========== ===== =========
   clknet_3_4_0_clk_regs    BUFx12          142.7      12    88.0
   clknet_3_2_0_clk_regs    BUFx12          124.7      12    86.5
   clknet_3_3_0_clk_regs    BUFx12          155.4      9     86.0
   clknet_3_6_0_clk         BUFx12          127.4      14    81.6
   clknet_3_7_0_clk         BUFx12          144.6      12    79.7
   clknet_3_1_0_clk         BUFx12          136.2      10    77.9
   clk (port net)           constraints'    35.7       2     68.7
                            BUFx2_R
   clknet_3_5_0_clk         BUFx12          116.6      9     63.6
   clknet_3_2_0_clk         BUFx12          118.3      9     62.8
   clknet_3_5_0_clk_regs    BUFx12          108.4      8     62.3
   clknet_3_7_0_clk_regs    BUFx12          168.1      6     61.8
   clknet_3_0_0_clk_regs    BUFx12          89.4       10    60.4
   ======================== =============== ========== ===== =========

The project's clock-slew report reads 88.0, 83.2 and 83.2 ps at SS, TT
and FF at the buffer inputs of the same database, with 71 pins over
60 ps at one corner or more, in both modes (run 13).

Every one but the port's net is a net of the third level of the two
trees (``clk`` and ``clk_regs``). The tree builder left the third-level
buffers at the branching points of the level above, two or four at one
spot, and each drives leaf buffers spread over 60 to 120 µm of the
strip. The edge repair of the clock-tree stage (``flow/clock_slew.tcl``)
touches leaf nets only and left every trunk net as the builder made it.
The port's net is slow because the constraints drive every input,
``clk`` included, with a ``BUFx2_ASAP7_75t_R``, and its two loads lie
36 µm of wire from the pin.

13.2 Release 1.2 ECO, dropped
-----------------------------

Release 1.2 repaired the trunk as an ECO on the routed release 1.1
database (run 14): drivers moved to the centre of their loads, clones for
loads far apart and a buffer beside the clock pin, chosen in rounds on
the placement estimate. Its edits met the limit at every pin on their
extraction, but they had to climb from the third level to both roots,
shifted register latencies by −38 to +52 ps, and left setup at −27.0 ps
and hold at −27.1 ps before repair. Their route stalled at 1,778 router
violations after 6,847 s, and each routed step of the ECO cost about a
detailed route of the whole block. The ECO was dropped. Commit 7378a3e
holds its scripts and configuration, and run record 014 its figures.

13.3 Release 2.0 tree
---------------------

Release 2.0 builds the release 1.1 netlist afresh, and its clock-tree
stage builds the tree to the limit (specification, section 13.1). The
builder puts a buffer every 100 µm along the trunk and at the end of
every branch of 40 µm or more. Every net of the tree is then read on the
placement estimate, one round a session, and a net over 54 ps at SS gets
a stronger driver up to BUFx12 or is split, its far loads going to a
copy of the driver at their centre, until a round changes nothing. A
BUFx12 beside the clock pin drives the two roots. The clock-path limit
(``constraints/clock_tree.sdc``) is read by the tree stage and every
later stage, whose edge repair covers the whole tree as well, and by
the release's sign-off in both modes. The figures of the routed tree
are given in section 13.4.

13.4 Clock figures of release 2.0
---------------------------------

The table gives the slowest clock edge of each group of pins of the
routed release 2.0 tree, read by ``scripts/clock_slews.tcl`` on the
block's own extraction with each corner's SPEF read for itself (run 16).
Both modes read the same edges.

.. table:: Slowest clock edge by group of pins, release 2.0 (run 16)

   ============================== ====== ======= ======= =======
   Pins                           Count  SS (ps) TT (ps) FF (ps)
   ============================== ====== ======= ======= =======
   Flip-flop clock pins           7,972  42.1    32.9    28.6
   SRAM clock pins                5      45.0    34.3    30.8
   Buffer and inverter inputs     1,980  51.4    46.2    44.0
   Clock-gate inputs              412    42.1    32.3    27.8
   ============================== ====== ======= ======= =======

No pin of the tree is over 60 ps at any corner, against 71 on release
1.1. The sign-off's electrical check reads the same limit at every pin
in both modes, and its clock check gives 32.9 ps at the flip-flop clock
pins at TT. The latency report gives arrivals from 276.1 to 378.9 ps at
SS and from 169.9 to 231.8 ps at FF at the register and SRAM clock pins,
with the derates, and the sign-off's mean arrival is 322.8 ps at SS,
against 325.3 ps for release 1.1. The Liberty views of release 2.0
carry that insertion delay; a top that balanced its tree to release
1.1's views must take the new ones. The pins and their order are those
of release 1.1.

