==================================================
llc_bank: placement with a 40 um strip (base)
==================================================

The first top placement (*llc_bank: first placement of the base top*) missed
by 336.9 ps, because the replacement unit's 17,700 cells spread over 440 um of
the 16 um strip. Four runs of the base top followed, each judged after
detailed placement and global route. Clocks are ideal, only the slow corner
(SS) is timed with the functional constraints, and the partitions are read as
the views of their own placed database (ideal clock). Every slack here rests on
those views and on the memories' typical-only models, so it is an estimate.
Each run used eight threads.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global placement
     - Detailed placement
     - Global route
     - Overflow
   * - A
     - strip 40 um (die 832 x 230), request counters anchored by the west
       pins, repeaters every 120 um, SLVT allowed in repair
     - -204.6 ps
     - -145.7 ps
     - -543.3 ps
     - 5,959
   * - B
     - register and scan ports on the south edge, channels blocked, placement
       without routability mode at density 0.55
     - -37.4 ps
     - stopped (DPL-0033)
     - -
     - -
   * - C
     - channel rows cut instead of blocked, tag matches a cycle ahead in the
       RTL
     - -63.0 ps
     - -2.9 ps (TNS -20.0)
     - -282.5 ps
     - 1,856
   * - D
     - top M6 straps in line with the partitions', density 0.45, setup margin
       20 ps
     - -138.0 ps
     - +17.2 ps (TNS 0)
     - -325.1 ps
     - 164

Two more runs added the scan chains (run E) and then only listed the reset
synchronizers as kept out of scan (run F, which changed no cell). Chains 8 to
18 hold 935 or 936 flip-flops and chain 19 holds 86, with every end within
102 um of its pin:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Global placement
     - Detailed placement
     - Global route
     - Overflow
   * - E
     - 837a3d7
     - -826.8 ps (chains just stitched)
     - +13.8 ps (TNS 0)
     - -212.0 ps
     - 220
   * - F
     - 0e0ea83
     - -
     - +13.0 ps (TNS 0)
     - -368.3 ps
     - 228

The spread between E and F at global route, from the same netlist, shows how
little the global-route figure means before that stage has its own repair.

Run D is the placement without chains: 44,538 cells without taps, ties and macros
(10,385 flip-flops), 7,545 um2 of cells, RVT 68.0%, LVT 31.3% and SLVT 0.7%.
The place stage took 17 minutes, against 90 for the first placement.

Causes and fixes
================

In run A, 3,421 of the 5,959 overflow came from 12 nets that crossed P0 and P3
straight from east to west. Over a partition the top has only M7, which runs
north and south, so such a net has no track at all::

   net19819  wire20732 (35.6, 139.6) in the west column
             wire19820 (219.8, 131.8) in the channel between P0 and P1

They came from the register port and scan pins on the north edge over the
west column, whose register block was pulled towards the replacement unit in
the strip, and from cells that the placer had put into the channels between
partitions. Run B moved those pins to the south edge beside the register
block and blocked the channels above the strip. The blockage also covered the
rows' end caps, which failed the placement check (DPL-0033), so run C cuts the
rows at the channel edges in the floorplan instead.

The placer's congestion estimate counted 68% of all tiles as overflowing (GPL
-0042), since the partitions block every layer but M7. Its routability mode
therefore inflated every cell and took 32 of the 54 minutes of run A. Runs B to
D place without it, which took global placement from 1,898 to about 320 s.

After run C, 1,375 of the 1,856 overflow lay on M6 in the channels between P0
and P1 and between P2 and P3, up to 10 wires in a gcell of 9 tracks. The
top's M6 straps, every 5.4 um, crossed the channels between the partitions'
read chain pins. In run D they run every 10.8 um in line with the partitions'
own straps, and M6 overflow fell to 44. The rest of run C's overflow (M2 and
M4, about 480) lay in the middle of the replacement unit, over its two
memories, and a density of 0.45 took it down to 118.

The worst path after detailed placement in run A ran from ``decide_tag`` through
the record's 33-bit tag compare into the loop. The RTL now compares the next
request's tag with the record a cycle ahead and registers the four matches.

Not checked
===========

A run G read the partition's views from its clock tree database (insertion
delay 345 ps at the slow corner, given as a clock tree path) and placed at
+13.0 ps as well, since the worst paths lie inside the top. Its clock tree
stage stopped in the loop that balances the replacement memories' branch
against the registers (``key "clk_core" not known in dictionary``, flow/cts.tcl
line 125), so the top has no clock tree yet.

The partition views of runs A to F were written from the partition's placed
database with its ideal clock, by scripts that are not part of the flow. The
flow's own views come from the routed partition (``make views``), and the top's
stages now depend on them, so the next top run will read those.

Global route still reads 325 ps worse than detailed placement, on the victim
path from the owner registers to ``result_wb_tag``, where two long wires of the
unit land on M2 and M3. That is for the timing repair after global routing in
the routing stage. The clock tree, hold, the fast corner and the short
revision were not run. Run D's global route has
164 overflow left.

The placement picture and the congestion map below are of run F.

.. image:: llc_bank_base_place.png
   :width: 100%

.. image:: llc_bank_base_congestion.png
   :width: 100%
