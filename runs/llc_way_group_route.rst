=====================================================
llc_way_group: clock tree, routing and hand-off views
=====================================================

The base outline was taken from its placement through the clock tree, routing
and finishing with ``make cts``, ``make route``, ``make finish`` and
``make views`` (``LEVEL=llc_way_group REVISION=base NUM_THREADS=4``). Each
stage starts from the previous checkpoint. Setup is repaired at the slow
corner (SS, 0.63 V, 100 C) and hold at both the slow and the fast corner (FF,
0.77 V, 0 C), with the functional constraints. The memories have only their
typical view, which stands in at both corners. The scan chains are still not
stitched, so every SI pin is open.

Clock tree
==========

With the 18 memory clock pins left on the clock net, the tree builder put
them on a macro tree of their own and balanced it against the registers with
a chain of 16 delay buffers ahead of the ungated registers. Register arrivals
then spread from 483 to 640 ps at the slow corner, with the memories between
525 and 647 ps. Three changes brought that down:

- Clock buffers are LVT and the eight clock gates are ICGx4 instead of the
  ICGx1 that the RTL instantiates. Clock wires are estimated on M5.
- Every memory clock pin gets a BUFx12 of its own beside the pin, and these
  hang on one net behind a root buffer at their centre. The tree builder
  treats that root like a clock gate and balances it with the gated branches,
  so no delay buffers are needed.
- The four tag memories' write clocks get two more buffers each (about 50 ps
  at the slow corner). The tag write data runs from ``inject_tag`` through the
  whole check-bit encoder and missed setup by about 20 ps with a balanced
  clock. The read clocks stay balanced, and the memory's Liberty has no arc
  between its two clocks.

.. list-table::
   :header-rows: 1

   * - Clock arrival, slow corner
     - memories on the clock net
     - final tree
   * - Registers, lowest to highest
     - 483 to 640 ps
     - 304 to 356 ps
   * - Registers, mean
     - 553 ps
     - 311 ps
   * - Memories, mean
     - 607 ps
     - 332 ps (322 ps before the write clock buffers)

The stage then reads the constraints again with ``::clock_tree_built`` set,
so that the port budgets count from the registers' mean arrival, and repairs
setup and hold. Hold repair added 2,215 buffers. The worst hold misses
before it (-44 ps at the fast corner) were on paths from input ports, whose
hold budget is zero.

Routing
=======

With global route parasitics the design is repaired once for slews, then for
setup and hold, and once more for slews and setup after the hold buffers.
Global routing has no overflow. Its own table, before repair::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        519512   138753      26.71%             0 /  0 /  0
   M3        643763   146694      22.79%             0 /  0 /  0
   M4        505564   118535      23.45%             0 /  0 /  0
   M5        629499   108714      17.27%             0 /  0 /  0
   M6        566953   204742      36.11%             0 /  0 /  0

The worst path there (+15.2 ps) still met timing. The repair then took 14
minutes, and the incremental global route that follows it detoured a few nets
again. One chain output (``wchain_data_out[0]``) ends at -68.6 ps, behind a
BUFx2 that drives 33 fF to its port buffer, and 12 pins exceed the 320 ps slew
limit, the worst at 542 ps. These are left for a repair with extracted
parasitics on the routed database.

The detailed router needed 21 minutes for its first pass on four threads and
left 6,187 violations, then 1,157, 953, 115, 74 and 68 after the next five
passes. After the fifth the rest sat on M4 and V3 (29 shorts, 15 spacing, 12
end-of-line keep-out, 9 cut spacing and 3 cut shorts). 23 were left after
the eighth pass, 12 after the twelfth, 8 after the fifteenth and 7 after the
twenty-first. The stage stops on any violation left after the router's last
pass, and writes no database then.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - clock tree
     - global route, repaired
   * - Cells, without taps, ties and macros
     - 17,068
     - 19,555
     - 20,929
   * - Cell area, with taps and ties
     - 2,447 um2
     - 2,663 um2
     - 2,770 um2
   * - Utilization
     - 49.8%
     - 50.5%
     - 50.8%
   * - Flavours RVT / LVT
     - 74.6% / 25.4%
     - 76.5% / 23.5%
     - 78.0% / 22.0%
   * - Setup WNS, slow corner
     - +11.0 ps (ideal clock)
     - +10.7 ps
     - -68.6 ps
   * - Hold WNS, both corners
     - not timed
     - +7.6 ps
     - -9.3 ps
   * - Stage run time
     - 10 min 41 s
     - 2 min 6 s
     - 22 min to the detailed route

Views
=====

The timing views are written in a session of their own for each corner (SS,
FF and TT), from a run-time copy of the functional constraints without
``set_driving_cell``. The slow session also writes the abstract. So that the
top level could start, a first set was written from the clock tree database
with placement parasitics. Its mean register clock arrival is 275 ps at the
slow corner, 209 ps at the typical and 170 ps at the fast one. At the slow
corner that is 36 ps below the stage's own figure, which includes the clock
port's driving cell.
These views have to be written again from the routed database.

Stage checks
============

Each of the stages' own checks was run once on a bad input and stopped the
stage:

- The route stage counts the router's final violations and stops on any. Its
  count read 68 on the fifth pass's report.
- The view sessions stop when the committed constraints have no
  ``set_driving_cell`` to leave out. A copy of the constraints without it
  stopped the slow session.
- The GDS merge stops on any cell without a layout other than the memories.
  With the memories not allowed to be empty, it stopped on all three.

Second run, with scan chains
============================

The partition was taken again from synthesis on the RTL of commit 61bf26a
(generate loops) with its two chains stitched, on eight threads, and the
route stage now stops the router after 25 passes and keeps its database.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - clock tree
     - global route, repaired
   * - Setup WNS, slow corner
     - +49.6 ps (ideal clock), -18.9 ps at the placement's global route
     - +21.3 ps
     - +5.1 ps
   * - Hold WNS, both corners
     - not timed
     - +9.4 ps
     - -7.0 ps
   * - Mean clock arrival, slow corner
     - -
     - registers 312.2 ps, memories 330.5 ps
     - -
   * - Cells, without taps, ties and macros
     - -
     - 19,546
     - 20,972

Global routing had no overflow before or after the repair, and no pin broke
the slew limit after it. The repair took 13 minutes.

The detailed router left 5,664 violations after its first pass (20 minutes),
84 after the second, 18 after the tenth and none after the twenty-fourth, in
54 minutes on eight threads. Finishing added the fillers, wrote the final
database, the SPEF and the GDS (merged with the kit's cells, the memories
empty), and the three views followed, one session each. The final report,
with extracted parasitics at both corners::

   worst slack max 1.4
   tns max 0.0
   worst slack min -16.5
   tns min -99.0

The hold misses lie on the write chain registers' paths into the data
memories (``wchain_data_out[9]`` to ``u_data_a0``, -16.5 ps at the fast
corner), and 13 pins exceed the 320 ps slew limit after routing, the worst at
436 ps on a placement buffer. Both are for an ECO on the routed database. The
report's cell count and utilization include the fillers, so they are not
comparable with the earlier stages.

.. image:: llc_way_group_base_route.png
   :width: 60%

Not done
========

- The sign-off command has not been run on the routed partition, so nothing
  here is signed off.
- The repair at global route leaves one setup miss (-68.6 ps) and 12 slew
  misses. A repair on the routed database with extracted parasitics, and an
  incremental detailed route, are the next step.
- The scan chains are not stitched, and the shift mode was not timed in the
  flow.
- The fast corner's Liberty is a later release than the slow one, and OpenSTA
  warns that some XOR, XNOR and half-adder arcs of one are missing in the
  other. With both corners in one session, hold on those cells is an
  estimate. Sign-off times one corner at a time.
- ASAP7's technology LEF has no antenna rules, so the antenna check only
  confirms that.
