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
