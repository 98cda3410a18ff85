=====================================
llc_bank: global route over the north
=====================================

Builds D and E (frozen RTL, north pins) ended their placement's global route
with about 10,000 overflow, and the routing stage's global route of build E
had not finished after 140 minutes. Build C, on the earlier RTL and without
north pins, had ended with none. We read the congestion report of build E by
region and then routed small sets of nets on the placed database in scratch
sessions (OpenROAD of this machine, 2 to 4 threads) to find the cause.

Where the overflow was
======================

Build E, placement stage, ``4_congestion.rpt`` summed by region (overflow)::

   register port pins over P1, x 350 to 400 um, y above 200 um, east-west     3,764
   same area, north-south                                                      939
   16 columns, each the full height of a partition, one scan net each       4,320
   replacement unit, middle of the strip, east-west                           272

Every one of these edges had a capacity of zero. The scan columns sit
exactly above the top's ``scan_in`` and ``scan_out`` nets of chains 0 to 7,
whose pins are on the north edge and whose port buffers stand in the strip
straight below, and the router had put those wires on M5, which the
partition's abstract blocks.

Cause
=====

The router closes M7 over a partition. With only three nets kept
(``scan_out[0]``, ``scan_in[1]``, ``reg_wdata[17]``) the guides went down the
channel west of P0 or between P1 and P2 on M5 and along the top row of
routing cells on M6, with no M7 over the partition. Two changes opened M7:

- a copy of the partition's abstract without its M6 obstruction (not usable,
  since the partition has M6 there),
- M8 as the router's top layer, with no capacity given to it.

With M8 as top layer the same three nets ran straight down M7. The router
treats its top layer over a block whose obstructions cover every layer below
as unreachable. Our north pins are on M7 itself and the strip below the
partitions reaches M7 from every layer, so the wires can use it.

The flow now names a spare layer (``spare_route_layer``, M8 at the top). The
global router gets it with an adjustment of 1.0, and the routing stage sets
the layers back to M2 to M7 before the detailed router, which takes its
layers from that setting, so no signal wire lands on M8. (The first version
passed the layers as options of ``detailed_route``, which this OpenROAD
refuses with DRT-0509; a scratch detailed route found that before any stage
reached it.) The partition's
flow does not set it.

What was left
=============

Placement of build F (flow with the spare layer, register pins as before)
ended at -57.0 ps after detailed placement and with 4,813 overflow at its
global route, 4,312 of it on M6. The scan columns were gone. The register
port's 83 wires still jogged east and west over P1. Read from the routing
grid of a scratch session, the router takes 6 or 7 of the 9 M7 tracks of a
0.57 um routing cell over a partition before any signal is routed, with the
30% derating and more, which leaves about two, against 83 pins in 24 um. The same report has the replacement unit's middle
(x 400 to 420 um), where the lines between its two register files cross.

Routed on build F's placement in scratch sessions:

.. list-table::
   :header-rows: 1

   * - Nets
     - Register pin span
     - M2 to M6 / M7 adjustment
     - Overflow
   * - register port only
     - 24 um
     - 0.3 / 0.3
     - 2,393
   * - register port only
     - 24 um
     - 0.3 / 0.0
     - not finished after 42 extra iterations
   * - register port only
     - 48 um
     - 0.3 / 0.0
     - 0
   * - register port only
     - 60 um and 72 um
     - 0.3 / 0.0
     - 0
   * - all
     - 48 um
     - 0.3 / 0.0
     - 897 (replacement unit 317, register port 509)
   * - all
     - 48 um
     - 0.25 / 0.0
     - 97

The remaining 97 are 41 in the replacement unit's middle and 53 where nets
meet the west pins of P2 from the channel between P1 and P2; the router
maps those pins to routing cells that lie over the partition. A span of
72 um would reach the pins of chains 2 and 3 at 304.5 um.

The router's other engine (``global_route -use_cugr``) routed the register
port alone without overflow in 8 s, but on the whole design it ended with
53,951 overflow in its own count, most of it in the replacement unit, so the
flow keeps the default router.

The top's configuration now spreads the register pins over 48 um (329.6 to
377.2 um), gives M7 no derating and M2 to M6 25%. The specification's north
pin table follows.

Build F2
========

Placement stage of commit 517293b on the partition's fifth run's views (8
threads, 24 minutes): -52.3 ps after detailed placement, and at its global
route -168.0 ps with 268 overflow (M6 121, M4 72, M2 61), against 10,174 in
build E. No register port wire jogs any more. What is left lies in the
strip's middle (141, x 400 to 425 um) and along the lowest routing cells over
P2 next to the channel between P1 and P2 (115). The second group belongs to
long east-west nets of the strip at y 42 to 44 um (for example ``_11147_``
from x 324 to 429 um), which the router lifts into the routing cells that
straddle the partitions' south edge. Both sit on the line between the
replacement unit's two halves. The congestion map (usage over capacity of
the worst layer in each pair of routing cells; the partitions read as full
because the abstracts block M2 to M6) by the placement stage:

.. image:: llc_bank_base_buildF2_congestion.png
   :width: 100%

Clock tree stage of build F2 (8 threads, 40 minutes): 174 branches
between 629.7 and 653.6 ps at SS (1,156 delay buffers) and the repair steps
from ``5_cts.rpt``::

   slew and capacitance  before   setup  -140.3   -15248.5   463  hold   -82.7  -114032.5  3264
   slew and capacitance  after    setup  -119.4   -15063.1   463  hold   -82.7  -114032.5  3264
   setup                 before   setup  -119.4   -21935.1   516  hold   -82.7  -319974.8 13576   crpr off
   setup                 after    setup     6.2        0.0     0  hold   -82.7  -322821.2 13603   crpr off
   hold                  before   setup     6.2        0.0     0  hold   -82.7  -114426.3  3300
   hold                  after    setup     6.2        0.0     0  hold   -10.2      -31.8     6

The hold step took 1,311 s and added 10,473 cells (56,653 to 67,126).

Routing stage of build F2
=========================

With the flow of commit 517293b the routing stage's global route ran 46
extra passes in 54 minutes without ending, and we stopped it. A second run
on the same clock tree database allows overflow after 15 passes
(``route_congestion_iterations``, ``route_allow_congestion``): the router
took the double spacing off the clock root nets (``clknet_0_clk_core``,
``clknet_0_clknet_memory``, ``clk_core``, ``clk_reg``) after the first 15 and
ran 15 more, ending at 299 overflow (M6 158, M4 89, M2 44), in the same
middle of the strip. The detailed router takes that.

Each repair step of that run then routes its changed nets incrementally, and
with overflow left the router ran its full passes again at every such call
(a stack sample of the session: ``GlobalRouter::endIncremental``,
``updateDirtyRoutes``, ``FastRouteCore::run``, ``mazeRouteMSMD``). We stopped
it 20 minutes into the first of them.

Scratch global routes of build F2's clock tree database, 15 passes each:

.. list-table::
   :header-rows: 1

   * - M2 to M6 adjustment
     - Clock root spacing rule
     - Overflow
   * - 0.25
     - removed from all 60 clock nets
     - 313
   * - 0.20
     - kept
     - 26

The top's routing stage therefore derates M2 to M6 by 20% (commit 47932f4).
Its run on the same tree (7 threads) ended the global route at 17 overflow
in 513 s, at -104.9 ps setup and -20.0 ps hold (127 endpoints), against
-159.1 ps and -65.7 ps at 25%. From its ``repair step`` lines::

   slew and capacitance  before   setup  -104.9   -10806.3   375  hold   -20.0     -718.8   127  slew   50
   slew and capacitance  after    setup   -91.6    -9505.4   354  hold   -20.0     -718.8   127  slew    2

The router dropped the clock roots' spacing rule again in the incremental
route that follows, and the session had not reached detailed routing when
this record was written. Whether the detailed router closes the strip's
middle at 20% is therefore not known yet.

Scratch detailed route of build F2's tree
=========================================

To learn whether the detailed router closes the strip's middle at 20%
derating before the repairs are made fast, we routed build F2's clock tree
database in a scratch session: the flow's layer settings and adjustments,
global route with 15 passes and overflow allowed (26 left, 4 minutes), the
layers set back to M2 to M7, and ``detailed_route`` with the flow's options
at 12 threads, without any repair. The first pass took 30.5 minutes and
ended with 28,318 violations (8,406 of them end-of-line keep-outs on M2,
2,349 shorts on M2), in the range of build A's first pass (20,895), which
ended clean after six more. No wire was drawn on M8, and M7 carried
25,252 um. The second pass (32.7 minutes, beside a CI run) ended at 7,275
(2,169 end-of-line keep-outs and 527 shorts on M2, 685 spacing on M3),
against build A's 3,844. The session ends with this landing, so the later
passes are not recorded here.

Incremental routes of the repairs
=================================

The slow incremental routes had a plain cause. The ``global_route`` command
sets the router's congestion passes and its overflow allowance on every call,
to 50 passes and no allowance when the options are not given, and the
routing stage called ``global_route -start_incremental`` and
``-end_incremental`` without them. The first incremental route after the
slew repair therefore ran 50 passes against the 17 overflow that the
allowed route had left, and dropped the clock roots' spacing rule, as seen
above. The settings of the last call also hold for the routes that each
repair move makes afterwards. The incremental calls now repeat the level's
options (commit a13be97). In a scratch routing stage on build F2's tree
with the partition's sixth-run views (4 threads), the first incremental
route then took seconds instead of over 20 minutes::

   slew and capacitance  before   setup  -183.8    -9146.0   348  hold   -19.1     -507.5   141  slew   42
   slew and capacitance  after    setup  -183.8    -8823.5   343  hold   -19.1     -507.5   141  slew    0
   setup                 before   setup  -218.2   -47106.0   521  (pessimism removal off)
   setup                 after    setup    10.0        0.0     0  (959 cells resized, 99 pin swaps, 463 s)

Hold repair in that run was still slow. It found 1,167 endpoints under its
10 ps margin (worst -38.8 ps after the setup step's resizing, -19.1 ps
before it), and a debugger's count of hold buffers gave 26 in 90 s. Stack
samples sat in the router's whole-grid overflow count, congestion history
and maze set-up (``getOverflow2Dmaze``, ``check2DEdgesUsage``,
``updateCongestionHistory``, ``mazeRouteMSMD``) inside the route that
follows each new buffer, and giving the incremental routes one pass instead
of 15 left the samples as they were (the rate with 15 was not counted). The top's tree stage now
repairs hold to 30 ps on placement wires (commit d8b1a88), where a buffer
costs little, and leaves the routing stage the endpoints that the routed
clock and signal wires still move by more than that.
