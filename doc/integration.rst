===================================
Gejiu-LLC bank: integration notes
===================================

The bank is a hard block with a rectangular outline. Requests and write data
enter on the west edge, responses and miss messages leave on the east edge, and
the clocks and resets come in on the south edge, and the register port and
scan on the north edge, on M7. The ports and registers are specified in
*Gejiu-LLC bank: interface*, and the floorplan behind the figures below in *Gejiu-LLC bank:
specification*, section "Floorplan".

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Revision
     - Outline
   * - ``base``
     - 832 x 230 um
   * - ``short``
     - 832 x 213 um, the base with 17 um taken off the north edge

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Interfaces
   * - West
     - 652
     - M4, M6
     - request, write and fill data
   * - East
     - 1,244
     - M4, M6
     - response, miss and writeback
   * - South
     - 4
     - M5
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
   * - North
     - 125
     - M7
     - register port, ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``

West, east and south pins have the same position in both revisions. The north
pins keep their order and x positions and move down with the short revision's
north edge by 17 um. The coordinates of every pin are in each revision's LEF.

Clocks
======

``clk_core`` has a period of 1176 ps (850 MHz) and enters at the middle of the
south edge. Every port except the register port is timed on its rising edge, so
the mesh stop and the home agent must drive and capture these ports on the same
clock. The bank's SDC assumes the external delays below, and the chip's paths to
and from these pins must fit in them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - request, write and fill data
     - 530 ps
     - 590 ps
   * - response (``resp_*``, the credit included)
     - 530 ps
     - 470 ps
   * - miss and writeback
     - 530 ps
     - 590 ps
   * - register port, on ``clk_reg``
     - 4 ns
     - 4 ns

Every output comes straight from a register, and no input reaches an output
through logic alone, so no chip path runs through the bank in one cycle.

``clk_reg`` has a period of 10 ns or longer and is asynchronous to ``clk_core``. It clocks
only the register port, and the bank synchronizes every crossing itself, so the
chip needs no phase relationship between the two clocks. In scan shift both
clocks run at 100 MHz.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low. Each may be asserted
asynchronously and alone, and the bank releases it through its own
synchronizer. Each reset must stay low for at least one cycle of its clock.
The port outputs that offer or accept a transfer (``req_ready``,
``wdata_ready``, ``resp_valid``, ``miss_valid``, ``reg_ack``) fall as soon as
the reset of their domain is asserted. After ``rst_core_n`` is released,
``req_ready`` and ``wdata_ready`` stay low for up to 140 ``clk_core`` cycles
while the bank initializes its tags and replacement state. A core reset does
not disturb a register access, which is performed and acknowledged once.

Mesh stop
=========

The mesh stop owns the west request and data channels and the east response
channel. It must do the following:

- Reset its credit state and its pairing of data beats with headers from the
  same ``rst_core_n`` as the bank. The bank's credit count restarts at the full
  pool of 17, and a beat left over from before a core reset would pair with the
  wrong header after it.
- Accept every response. The response channel has no ready, and each read hit
  leaves the east edge exactly 12 cycles after its request. The 17 credits stand
  for the 17 entries of the mesh stop's response buffer.
- Return a credit within three cycles of each response to keep one read per
  cycle. A later return only lowers the read rate.
- Send the data beat of every write and fill at the same edge as its header or
  earlier. Beats pair with write and fill headers in order, and read headers
  take none. The write queue holds four beats.

Note that ``req_ready`` is low for one cycle after every write or fill, and that
the bank decides ``req_ready`` from its own registers only. A request can be held
while ``req_ready`` is low, or withdrawn.

Home agent
==========

The home agent receives read misses and writebacks on the east miss channel. It
must drain that channel without waiting for the bank to accept a fill, because
the bank stops taking requests, fills included, once its miss queue is full. A
home agent that holds ``miss_ready`` low until its own fill has gone in can
deadlock the bank.

The bank sends no response to a write or a fill, so the home agent delivers the
line of a read miss to the requester itself. The bank keeps no list of
outstanding misses, and two read misses to the same line produce two messages.
Messages and responses leave in request order, so the writeback of an evicted
line always precedes the message of a later request for it.

The home agent answers every read miss with a fill of its own, since a write
of that line must wait until the fills of all its outstanding read misses have
gone in. The home agent sends a fill only to answer a read miss. A read miss
with header bit 68 set comes from a set in which the bank lost a tag entry to
an uncorrectable error, and the lost entry may have held the only current copy
of the line. The home agent must then hand the line to the requester as
uncorrectable, because its own copy may be stale. It still sends the fill, and
the bank stores it as an uncorrectable line.

Register port
=============

An access is a four-phase handshake on ``clk_reg``. The requester drives
``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds all
four until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, the bank lowers
``reg_ack``, and the next access may start once ``reg_ack`` is low. An access
takes about ten ``clk_reg`` cycles.

Scan and test
=============

The bank has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Hold
``scan_enable`` and ``test_mode`` at 0 in functional operation, and both at 1
in scan shift. ``test_mode`` bypasses the reset synchronizers, so the resets act
directly from their pins during test. Chains 0 to 7 run through the
partitions and hold 916 flops each, chains 8 to 18 hold 973 or 974, and chain
19 (on ``clk_reg``) holds 53.

Power
=====

The static IR drop is limited to 3% of the supply on each rail, counted from the
bumps down. The bank shares it out as 2.0% in the top level and 1.0% in each
partition, so any drop that the chip adds above the bumps is outside the bank's
budget.

The bank's analysis assumes one bump of each rail every 50 um in both
directions over its outline, with each pad modelled as points on the M9 straps
under it. The base outline lies under about 16 x 4 pads of each rail. A sparser
bump pattern over the bank invalidates the result, and the analysis must then
be repeated with the real pattern.

The SRAMs are counted at 175 mW for the whole bank (4 mW for each
``fakeram_256x128``, 2.5 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeregfile_128x64``). The logic power comes from the bank's power run, with
the activity of the testbench's sustained workload.

Layers
======

The partitions route on M1 to M6 and the top level up to M7. M8 and M9 carry the
bank's power grid and no signals. The chip should route no signal across the
bank, and its supply connects to the bank's M9 straps through the bumps.

Hand-off
========

Each revision is delivered as its own set of views, built by make from the same
RTL. ``make handoff REVISION=base`` (or ``short``) writes them from the final
layout of the bank and from that of the partition the bank was built with, one
folder for each level:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``llc_bank.gds``
     - layout, with the partitions' own layout merged in
   * - ``llc_bank.lef``
     - LEF abstract, with the pin positions; its ``VDD`` and ``VSS`` pins
       carry every M9 strap of the rail, where the bumps land, beside the
       grid's stubs at the edges
   * - ``llc_bank_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Liberty timing models at SS, FF and TT (slow for setup, fast for hold)
   * - ``llc_bank.v``
     - gate-level netlist
   * - ``llc_bank_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - parasitics of each corner
   * - ``llc_bank_func.sdc``, ``llc_bank_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
   * - ``llc_bank_pin_order.txt``
     - every signal pin with its direction, edge, layer and centre, clockwise
       from the south-west corner

The partition's folder holds the same files under the name ``llc_way_group``.
Each timing model is written in a session with only its own corner loaded, and
from constraints without the input driving cells, which would otherwise be
counted into every arc. The kit has one set of extraction rules, so the three
SPEF files hold the same extraction. The SDC files are in ps and fF. Their port
delays count from the clock pin of one register near the mean clock arrival,
which the file names.

The cells come from the kit's R, L and SLVT libraries, and the partition also
holds a few buffers of the kit's SRAM threshold flavour, which its post-route
repair uses to slow hold-critical paths without new routing. A chip-level GDS
merge, LVS run or power analysis of the bank must therefore read that
flavour's cell library as well.

The LEF, Liberty and pin order of each revision are kept in the repository
under ``views/``, one folder for each revision, and sign-off checks that they
equal the ones that ``make handoff`` builds.

The kit's SRAM views are typical-only (0.7 V, 25 C), and the bank derates them
by 10% for the slow corner. Every timing figure that rests on a memory is
therefore an estimate, and that includes the bank's own sign-off. The port paths
contain no memory, so the port timing in the Liberty models does not depend on
the memory views.
