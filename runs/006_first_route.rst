.. ===========================================================================
.. 006_first_route.rst : first clock tree, route and GDS
.. ===========================================================================

=======================================
Run 6: first clock tree, route and GDS
=======================================

Run 6 took run 3's placed database (commit 99a9b44) through the clock
tree, global and detailed routing, the final database and the GDS with
the stages of commit b1ceedd, on 8 pinned threads. The figures are the
flow's own, with ideal clocks before the tree and the flow's extraction
after routing, until the sign-off command judged the final layout.

.. table:: Run 6 by stage

   =========== ========= ========== ========= ========= =========== ======
   Stage       WNS (ps)  TNS (ps)   Hold (ps) Overflow  Area (µm²)  Util.
   =========== ========= ========== ========= ========= =========== ======
   Placement   −3.3      −24.5      −9.2      —         11,102      54%
   Clock tree  −43.9     −500.5     −42.5     —         12,362      60%
   Global      −28.6     −144.1     +1.0      0         12,470      61%
   Final       +2.2      0          −7.9      0         12,470      61%
   =========== ========= ========== ========= ========= =========== ======

Before repair, the tree left 970 setup endpoints down to −177 ps, the
worst on the enable of the history read gate::

   0* | ... | -177.361 | -17849.6 | -38652.3 | 970 | u_history/u_read_gate\/u_cell/ENA

The stage clock gates sit near the root of their branches, so an enable
launched from a leaf register loses the gate's earlier clock arrival.
Repair after the tree and after global route brought setup to −28.6 ps,
and hold to +1.0 ps at the fast corner. The global route had no overflow
on M1 to M7, with 508,353 µm of wire. Detailed routing took 47 minutes
and ended with no router violations and 714,694 vias::

   [INFO DRT-0199]   Number of violations = 0.

After extraction the worst setup slack was +2.2 ps. One hold path at the
fast corner, from a transmit pin into its port register, was at −7.9 ps,
because the port register's clock arrives after the mean arrival that
the input budget counts from.

The whole sign-off then judged the final database and GDS in about 17
minutes: SIGNOFF FAIL. Twenty-three checks passed, among them DRC (on 48
of 238 windows), LVS, routing, the grid, the workload power of 74.0 mW and
IR drop at 1.52% of the supply. These items failed:

.. table:: Sign-off misses on run 6

   ===================== ================================ =========================================
   Item                  Figure                           Cause
   ===================== ================================ =========================================
   slack hold FF         −6.3 ps, 1 of 16,085 endpoints   Port register clocked after the mean
                                                          arrival, margin used up by extraction
   clocks port skew      45.8 ps against 44.45 ps         One south-edge port register
   clocks slew TT        82.3 ps against 60 ps, 8 pins    One leaf buffer over a wide cluster
   electrical buffers    8 ports (scan_out)               Chains stitched straight to the ports
   rtl registers         127 of 8,369 differ              Register matching of the output queue;
                                                          equiv and gate-level runs pass
   ===================== ================================ =========================================

The next round adds an output buffer per scan port before the tree, a
smaller leaf cluster, and a few picoseconds more hold margin at the ports,
on the frozen RTL.
