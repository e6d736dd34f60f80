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

2 Views
=======

``make views`` builds the hand-off views below from the final database
into ``build/pimc/views/``, and ``make`` builds them with the GDS. None
of them is kept in the repository.

.. table:: Hand-off views

   ================ ===================== =====================================================
   View             File                  Content
   ================ ===================== =====================================================
   GDS              ``6_final.gds``       Layout of the routed macro (in ``build/pimc/``)
   LEF              ``pimc.lef``          Abstract with size, pins, M9 supply pins, obstructions
   Liberty, SS      ``pimc_SS.lib``       Timing model at SS, 0.63 V, 100 °C, for setup and hold
   Liberty, FF      ``pimc_FF.lib``       Timing model at FF, for hold
   Netlist          ``pimc.v``            Verilog netlist of the routed macro, scan stitched
   SPEF             ``pimc.spef``         Extracted parasitics (one rule set serves every corner)
   SDC, ``func``    ``pimc.sdc``          ``clk`` at 889 ps, ``scan_en`` held at 0, port budgets
   ================ ===================== =====================================================

Each timing model is written in a session with its own corner alone and
without the input driving cells, so that its clock-to-output and clock
tree delays are those of that corner and hold nothing of the driver. The
models carry neither the 5% on-chip variation nor the clock uncertainty,
which the top level applies. The SDC is written by the flow, with every
port delay resolved to its reference register, so it needs none of the
procedures that the committed constraints source. Mode ``shift`` is
given only by ``constraints/shift.sdc`` (``clk`` at 10 ns, ``scan_en``
held at 1). The Liberty models list VDD and VSS as plain input pins.

3 Pins
======

3.1 Pin order
-------------

Pins are placed by edge from the data flow. Transmit bits enter along the
whole north edge in the west-to-east order of the history SRAMs that they
feed, which keeps the buses from crossing. The receive and output bits
share region G at the east end of the south edge, where the output logic
sits.

.. table:: Pin order by edge

   =================== ====== ===================================================
   Pins                Edge   Position
   =================== ====== ===================================================
   tx_data[127:0]      North  Whole edge, bit 0 at the west end, rising to the east
   tx_valid, tx_cfg    North  West end
   rx_data[63:0]       South  Region G, at the east end
   rx_valid            South  Region G
   out_data[63:0]      South  Region G, ``out_data[k]`` beside ``rx_data[k]``
   out_valid, out_rdbk South  Region G
   clk                 South  Center of the edge
   rst_n, scan_en      West
   scan_in[7:0]        West
   scan_out[7:0]       East
   =================== ====== ===================================================

The south neighbors see ``rx_data[k]`` and ``out_data[k]`` side by side,
so the DDC's output bit k and the receive chain's input bit k should be
placed facing them. The north pins follow the transmit sample word, so
the DFE's antenna 0 band A lane is at the west end and antenna 1 band B
at the east end.

3.2 Coordinates
---------------

The outline is a 5:1 strip with its long edges north and south, fixed at
RTL freeze: the die is 336.150 µm by 67.230 µm (22,599 µm²). The plan's
region G (x = 265 µm to 296 µm of a 296 µm core) scales to the east end
of the 331.830 µm core. The final pin coordinates come with the first
signed-off release, in its LEF.

4 Output stream
===============

Corrected samples and readback words share ``out_data`` and
``out_valid``. The pin ``out_rdbk`` is the one pin beyond the south
interface listed for the neighbors. It is 1 for a readback word and 0 for
a corrected sample, and the receive chain must use it to tell them apart.
A receive chain that takes every valid word as a sample would pass
readback words on as samples. Corrected samples always come first and
keep their fixed latency, and readback words fill the cycles between
them.

5 Receive offset and frame delay
================================

The DFE's transmit strobe and the DDC's receive strobe must come from one
sample-rate enable, so that receive sample n reaches the block a constant
number of cycles W after transmit sample n. W is counted in ``clk`` edges
at the block's pins, from the transmit word of sample n to its receive
word. The block pairs them when FRAME_DELAY is set to::

    FRAME_DELAY = W − 13

The block supports 13 ≤ W ≤ 268. At the interface the neighbors must keep
W ≥ 20, so that the block's seven reserve pipeline cycles can be taken
later without a change at the chip. At W = 20, FRAME_DELAY is 7.
Transmit samples must be at least 4 cycles apart, and at 245.76 MSPS
they are 4 or 5 cycles apart.

FRAME_DELAY is written as a configuration packet on the transmit port
after reset and before the first transmit sample. A later change must be
made while no sample is in flight, that is after the last sample's frame
has started and before the next sample arrives. Each instance has its
own FRAME_DELAY, set from the W at its own pins.

6 Clock and reset
=================

``clk`` enters at the center of the south edge. The port delays
(355 ps on the ``tx_`` and ``rx_`` inputs, 400 ps on the ``out_``
outputs) are counted from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin. The chip's clock tree must allow
for the block's insertion delay from the ``clk`` pin when it balances the
block against its neighbors. The insertion delay comes with the first
routed release.

``rst_n`` is synchronous to ``clk`` and active low. It must be held low
for at least 16 cycles. If t_r is the first edge at which ``rst_n`` is
sampled high, the block takes its first transmit and receive words at
edge t_r + 3. The tracker initializes its covariance memory in the 64
cycles that follow, which delays the first coefficient update but not
the corrected samples. The block has one reset and one clock, so there is
no partial reset to sequence.

7 Power
=======

The block's supply pins are on M9. M8 and M9 carry the chip's supply
over the block, and the block's signals stay on M1 to M7. The chip's M9
straps must reach every supply pin in the LEF.

The specification's static IR-drop limit is 2% per rail. The block's own
budget is that figure, measured from its M9 pins with 2.5 mW for each
256x32 SRAM and 3 mW for the 128x64 SRAM. Because the drop of the chip's
grid up to those pins adds to the block's own, the chip's budget must
leave room for the block's figure. The block's measured drop and power
come with the first routed release.

8 Scan
======

Scan is full, in eight chains of inverting SDFH flip-flops, from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge. The
SRAMs are outside the chains. ``scan_en`` is also the test enable of the
clock gates.

.. table:: Modes

   ====== ========= ========= =============================================
   Mode   ``clk``   scan_en   Use
   ====== ========= ========= =============================================
   func   889 ps    0         Function and capture at speed
   shift  10 ns     1         Scan shift at 100 MHz
   ====== ========= ========= =============================================

In mode ``shift`` the port delays are 40% of the period on every port.
The chains are stitched after placement, so their lengths come with the
routed netlist. In the RTL ``scan_out`` is tied low.
