.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

====================
Kloten-PIMC run log
====================

Every run of the flow that decided something is listed below, failed ones
too, with a record of its own in this folder. Timing is setup and hold at
SS, 0.63 V, 100 °C with 5% OCV and 27 ps (setup) or 8 ps (hold)
uncertainty, with ideal clocks until the clock tree is built. Cells are
logic cells without taps, fill or decap. A dash means that the stage did
not produce the figure.

.. table:: Runs

   === ============================ ========= ========= ========== ========= ======== ===== =========== ==================
   Run Netlist                      Stage     WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (µm²)  Record
   === ============================ ========= ========= ========== ========= ======== ===== =========== ==================
   1   TAPS = 4, first full RTL     place     −330.6    −2,091     −9.4      —        —     11,907      001_first_place
   2   TAPS = 3                     place     −191.7    −10,965    −10.5     —        —     10,877      002_three_taps
   3   Kept clones                  place     −3.3      −24.5      −9.2      —        —     11,102      003_kept_clones
   4   Fanout clones                place     −38.5     −14,775    −9.5      —        —     11,194      004_fanout_clones
   5   Frozen RTL, fixed outline    place     −10.7     −112.1     −9.4      —        —     11,199      005_freeze
   6   Run 3 placement, routed      sign-off  +2.2      0          −6.3      0        0     12,470      006_first_route
   7   Frozen RTL, routed           sign-off  +5.3      0          −2.6      0        0     12,534      007_frozen_route
   8   Per-side history flag copies synthesis —         —          —         —        —     —           008_fanout_side_copies
   9   Frozen RTL, closure          global    −10.8     −76.4      +4.7      0        —     12,584      009_closure
   9   Frozen RTL, closure          routed    +1.9      0          +1.7      —        0     —           009_closure
   9   ECO, repairs and route       ECO       −14.2     —          +6.9      —        0     —           009_closure
   9   ECO, threshold swaps         sign-off  +3.1      0          +7.8      0        0     12,579      009_closure
   10  Half-word flag copies        global    −21.1     −58.0      +8.7      0        —     12,546      010_half_word_copies
   11  Release 1.0 rebuilt          sign-off  +3.1      0          +7.8      0        0     12,579      011_fanout_eco
   11  Flag copies, routing try     ECO       —         —          —         —        2,040 —           011_fanout_eco
   11  Flag copies, kept guides     ECO       −30.1     —          +3.8      —        0     —           011_fanout_eco
   11  Flag copies, Vt swaps        sign-off  +3.0      0          +4.6      0        0     —           011_fanout_eco
   12  Release 1.0, clean checkout  sign-off  +3.1      0          +7.8      0        0     12,579      012_clean_rebuild
   13  Release 1.0, new machine     sign-off  +3.1      0          +7.8      0        0     12,579      013_rebuild_new_machine
   13  Release 1.1, new machine     sign-off  +3.0      0          +4.6      0        0     —           013_rebuild_new_machine
   14  Clock ECO, edits and route   ECO       −27.0     −668.7     −27.1     —        1,778 —           014_clock_eco
   15  Release 2.0, stock tree      cts       −1.7      −3.2       +9.0      —        —     —           015_tree_recipes
   15  Release 2.0, branch10 tree   cts       −27.7     −371.8     −31.4     —        —     12,484      015_tree_recipes
   15  Release 2.0, branch40 tree   cts       −1.3      −1.4       −19.5     —        —     12,448      015_tree_recipes
   16  Release 2.0, global route    global    −20.2     −170.8     +8.2      0        —     —           016_release_2_0
   16  Release 2.0, routed          routed    −2.0      −2.0       +3.7      —        0     —           016_release_2_0
   16  Release 2.0, ECO route       ECO       −22.2     —          +9.2      —        0     —           016_release_2_0
   16  Release 2.0, Vt swaps        sign-off  +3.0      0          +9.2      0        0     12,453      016_release_2_0
   17  Release 2.1, gatebuf tree    cts       −1.4      −1.6       +9.0      —        —     11,895      017_clock_power
   17  gatebuf_nodummy tree         cts       −1.4      −1.9       +9.0      —        —     11,887      017_clock_power
   17  No delay buffers (chosen)    cts       −0.6      −0.6       +9.4      —        —     11,774      017_clock_power
   17  Balanced, one delay buffer   cts       −0.6      −0.6       −7.0      —        —     11,781      017_clock_power
   18  Release 2.1, global route    global    −18.3     −106.4     +7.6      0        —     —           018_release_2_1_first
   18  Release 2.1, routed          routed    +7.8      0          +2.7      —        0     —           018_release_2_1_first
   18  Release 2.1, ECO route       ECO       −16.1     —          +7.6      —        0     —           018_release_2_1_first
   18  Release 2.1, Vt swaps        sign-off  +3.4      0          +6.9      0        0     —           018_release_2_1_first
   19  Release 2.1, global route    global    −13.6     −60.6      +8.4      0        —     —           019_release_2_1_second
   19  Release 2.1, routed          routed    −3.1      —          −23.7     —        0     —           019_release_2_1_second
   19  Release 2.1, ECO route       ECO       −2.5      —          −12.5     —        0     —           019_release_2_1_second
   19  Release 2.1, Vt swaps        ECO       +3.2      0          −12.5     —        0     —           019_release_2_1_second
   20  Release 2.0 rebuilt          sign-off  +3.0      0          +9.2      0        0     —           020_stage_balance
   20  Stage-skew trial             global    −12.0     −108.7     +6.1      0        —     —           020_stage_balance
   21  Release 2.1, global route    global    −8.7      −45.1      +5.2      0        —     —           021_release_2_1_signed
   21  Release 2.1, routed          routed    +7.0      0          +3.2      —        0     —           021_release_2_1_signed
   21  Release 2.1, ECO route       ECO       −7.5      —          +7.3      —        0     —           021_release_2_1_signed
   21  Release 2.1, Vt swaps        sign-off  +3.2      0          +1.7      0        0     11,792      021_release_2_1_signed
   === ============================ ========= ========= ========== ========= ======== ===== =========== ==================
