==========================================
llc_bank: build L, the M7 keep-out at the edge
==========================================

Build L takes build K's placement and clock tree (RTL 183620d, flow
742ad4f and 263bb0e, runs/llc_bank_build_k.rst) through the routing stage
again with one change, commit 54cabf8: an M7 obstruction 1 um wide over the
west edge of ``u_way_group0`` and the east edge of ``u_way_group3``. The
stage ran at 14 threads with nothing beside it.

Routing stage
=============

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global route
     - -119.6
     - -89.2 (776 endpoints)
     - 0 overflow, 771,935 um (build K: 0 and 772,513 um)
   * - after the slew and setup steps
     - +40.0 (pessimism removal off)
     - -67.3 (pessimism removal off)
     - 24 slew pins left for the second slew step
   * - after the hold steps, the last legalization and setup again
     - +44.5
     - 0.0
     - 71,689 cells; build K: +43.7, +0.1, 71,665 cells

The detailed router took 130 minutes for its 25 passes (build J: 188 at
11 threads), with a peak of 23.9 GB::

   pass        0       1      2      3      4    5    6    7   8   9  10  11  12  13 to 24
   violations  27,766  8,097  6,923  1,111  402  194  133  80  39  21  4   3   3   1
   build J     29,662  8,365  7,687  1,920  836  669  457  319 256 154 98  38  29  29 to 6

No violation is left at either outer edge: the read chain wires of
``u_way_group3``'s east edge now leave their M6 pins into the channel and
change layer there. The one marker that stays from pass 13 on is an M3
spacing of 15 nm between ``VSS`` and ``net15098`` at (432.885, 24.823) um in
the strip. The grid's via stack from the M2 rail up to the M5 strap at
x = 432.78 to 432.90 um has an M3 patch there (x up to 432.885 um), and the
net's pin C1 of ``_40651_`` (AO222x2) stands at x = 432.936 um, 36 nm east
of the strap. The net's M3 wire on the pin's track runs south down to the
rail and passes the patch 15 nm away. Build J's strip marker (416.69,
22.70 um) was of the same kind.

Eco stage
=========

Extraction in its own session took 237 s. On the extracted wires before any
swap, at SS for setup and FF for hold::

   worst slack max -1.1     tns max -1.1
   worst slack min -36.1    tns min -13809.3

The setup step swapped 35 cells to a faster flavour and the hold step 118
cells and 2 port net loads to the SRAM flavour. That left 799 endpoints under
the stage's 5 ps hold margin at FF (build J: 162), and the routed repair put
1,643 delay buffers in front of them and routed 2,306 nets again, those of
the buffers and of the one marker's neighbourhood.

A one-corner session on the routed database and the stage's extraction
(before the swaps) lists 731 endpoints under 5 ps at FF. 636 of them are
data inputs of the miss queue's header entries (``u_miss_queue.g_header[*]``),
39 are ``miss_data`` registers and the rest scan inputs nearby. Each header
entry is clocked through its own clock gate, fed from the trunk's
``clkbuf_gate_feed_*`` branch, and that branch arrives about 100 ps after
the registers that write the entries::

   clock pin                                             SS (ps)   FF (ps)
   east_tag[11] (launch)                                  656.1     357.4
   u_miss_queue.header_write_select[5] (launch)           660.3     359.6
   u_miss_queue.g_header[9].header[23] (capture)          760.5     487.9
   u_miss_queue.g_header[8].header[33] (capture)          754.7     483.8

At FF the worst path is ``east_tag[11]`` into
``u_miss_queue.g_header[9].header[23]``/D at -36.1 ps: 100.1 ps from the
launch clock to the data pin against 130.5 ps of clock skew. The gate feed
branch is mostly wire (``clkbuf_trunk_middle_1_1`` 103.1 ps at SS and 76.6
ps at FF, ``clkbuf_gate_feed_0_2`` 74.7 and 54.2 ps), so it shrinks less
from SS to FF than the register branches, which are mostly cells, and the
gap grows from about 100 ps at SS to 130 ps at FF. The routing stage's hold
step had met these paths on global route wires. Build J's hold misses
(``u_miss_queue.g_line[*]``, 90 ps of skew) were of the same family.

The routed repair's detailed route ran its first pass in about 27 minutes
(8,367 violations, build J's repair 8,496) and its second (2,493), and then
stopped in the third::

   [ERROR DRT-1231] Pin resp_data\[175\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 702 DRT-1231

The stage wrote no database (70 minutes in all), so build L has no repaired
layout. The first pass of an incremental detailed route on this top works
through the whole die again, so a repair of this size costs about as much as
the routing stage's own detailed route.

Why the routing stage saw no hold miss
======================================

The same clock pins at FF in three readings: the tree stage's placement
estimate and the routing stage's global route estimate, both read again on
build K's tree database in a one-corner session, and the extracted routed
wires::

   arrival at FF (ps)                                 placement   global route   extracted
   east_tag[11] (launch)                                  434.5          394.6       357.4
   u_miss_queue.header_write_select[5] (launch)           437.0          397.1       359.6
   u_miss_queue.g_header[9].header[23] (capture)          465.0          406.1       487.9
   u_miss_queue.g_header[8].header[33] (capture)          464.9          402.6       483.8
   clkbuf_gate_feed_0_2 output                            296.2          250.1       311.5
   clkbuf_gate_feed_1 output                              371.9          307.8       377.2

Both estimates put the header entries' clocks 12 to 30 ps after their
launching registers, which the tree stage's 30 ps hold margin and the
routing stage's repair covered. Routed and extracted, the register branches
come out 37 ps earlier than the global route estimate and the gate feed
branch 69 ps later by its last buffer, and the skew grows to 130 ps. Most of
the feed's stage delays at FF are wire (``clkbuf_trunk_middle_1_1`` 76.6 ps
and ``clkbuf_gate_feed_0_2`` 54.2 ps, each into one load). The trunk's nets carry no non-default rule, and most of their extracted
capacitance is coupling to neighbouring signal wires (from the stage's
extraction)::

   net                          span (um)      R (ohm)   C total (fF)   coupling (fF)
   clknet_trunk_middle_1_1      92.1 x 0.3       1,790        20.2           14.4
   clknet_clkbuf_trunk_pair_1   185.9 x 0.3      2,559        39.1           27.2
   clknet_gate_feed_0_2         28.5 x 31.1      1,260        10.9            7.4
   clknet_gate_feed_0           5.9 x 78.3       2,490        12.8            4.4

The next step is at the cause: give the trunk and gate feed nets a rule of
double width and spacing, and
check the arrivals at global route against extraction before the next
detailed route, so that the header entries need no repair of this size.

Checks of the routed, unrepaired layout
=======================================

To read the mended RTL's netlist and the edge fix with the sign-off command
before the repair exists, the finishing stage ran straight from the routed
database (``make finish FINISH_DB=5_route``, 5.5 minutes), and a partial run
of the sign-off command read that layout
(``--only routing,grid,structure,crossings,lvs,slack,clocks,electrical``).
This layout is not the one to sign off, since the eco stage's swaps and
hold buffers are missing::

   PASS  structure    7 of 7 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 872 s
   FAIL  grid         7 of 8 items passed, 1161 s
           fail pending/*: nothing fails under the pending row llc_bank:grid: remove the row
   FAIL  lvs          7 of 8 items passed, 2110 s
           fail pending/*: nothing fails under the pending row llc_bank:lvs: remove the row

   PASS  electrical   13 of 13 items passed, 2919 s
   OPEN  slack        33 of 42 items passed, 2920 s
           fail setup/func/SS: -0.016234 ns, resp_credit to credit_return$_SDFF_PN0_/D; 2 of 26342 endpoints miss
           fail hold/func/FF: -0.036057 ns, east_tag[11]$_DFF_P_/QN to u_miss_queue.g_header[9].header[23]$_DFF_P_/D; 724 of 26340 endpoints miss
           fail hold/func/TT: -0.02163 ns, lookup_tag[25]$_DFF_P_/QN to u_write_queue.entry[2161]$_DFF_P_/SI; 254 of 26340 endpoints miss
           fail output_hold/func/FF: -0.009841 ns, req_ready$_DFF_PN0_/QN to req_ready; 1 of 1287 endpoints miss

(the shift mode reads the same, and hold at SS misses by 8.9 ps on 3
endpoints). The routing and clocks checks had not ended after 80 minutes
when the session's time ran out, and they have no result. The routing
check's first report of one tile listed 6 markers in the west column (an
M4 corner spacing at (17.13, 122.95) um, an M2 spacing and end-of-line
keep-out at (32.60, 97.96) um, an M4 minimum width at (12.99, 144.62) um),
which the router had not reported and which the check was reading again in
smaller tiles when it was stopped; whether they stand is open. Structure and crossings pass on the mended RTL's netlist. No pin
breaks a slew, capacitance or fanout limit before the repair. The slack
figures are those of the eco stage's extraction before its swaps, which the
routed repair is to close; one of them is new with the mended RTL: the
output hold of ``req_ready`` at FF (-9.8 ps), from the port register
that now clears asynchronously (R46). The grid check
finds every supply pin on its net (the finishing stage now clears the
placement stage's do-not-touch marks before ``global_connect``, R43), and
the lvs trace finds no short at the partitions' east edge, so both pending
rows of build J went.

The mended RTL's netlists under the bench
=========================================

The same finishing run's netlist and the partition's final netlist passed
``make netlist-bench`` (281 s at 6 threads)::

   FIGURE response_gbps 54.42
   FIGURE hit_latency_cycles 12
   netlist bench: miss_lookups_per_cycle 1.000 (min 1) met
   netlist bench: writeback_lookups_per_cycle 0.501 (min 0.5) met
   netlist bench PASS

and the sign-off command's gatesim check (the bench's eleven runs on the
synthesized netlist and on the netlist of this layout, each from three
random starts and from all ones) passed, 22 of 22 items in 226 s. The eco
stage's buffers and swaps do not change the logic, so these stand for the
repaired layout's netlist only until it exists.

DRT-1231
========

A scratch session repeated the eco stage on the same inputs up to the routed
repair's detailed route and read the pin's instance there:
``resp_data[175]$_DFF_P_`` (SDFHx1, at x = 798.552 um, y = 92.610 um), its
nets not among the 2,306 routed again and no new buffer within 4 um of it
along the rows or 1.2 um across them.
The router lost the access point of a cell that the repair did not touch.
Since commit cda3e5c the top's eco hook wraps the routed repair's detailed
route: on DRT-1231 it reads the pin from the route's log, removes the wires
of every signal net of that pin's cell, and routes again, in up to three
attempts. A session with a stand-in for the router (which raised DRT-1231
twice, then returned) took the wrapper through two restarts, and a third
failure and any other error stop the stage. It has not yet run on the top.
