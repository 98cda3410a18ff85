================================================
llc_bank: build M, the RTL of ff5704b from synthesis
================================================

Build M lays the top out again from synthesis on the RTL frozen at ff5704b
(design review R50: a fill into a set that has lost a tag entry is stored as
one uncorrectable codeword), with the partition's views as they stand (its
RTL did not change) and one change of the flow, commit 7fbe11d, aimed at
build L's hold misses (runs/llc_bank_build_l.rst): the clock trunk and the
gate feeds get a repeater every 50 um (was 100), gate feed groups of 30 um
radius (was 60), and twice the minimum spacing on their nets. Build L's
floorplan, grid, M7 edge keep-out and every other setting are unchanged.

The RTL change before layout
============================

Before build M's synthesis, the sign-off command's equivalence and gate
simulation checks compared the new synthesized netlist with build L's
finishing-stage netlist (183620d, no eco stage) in one partial run
(``--only gatesim,size,equiv,rtl``)::

   equiv   outputs 1277 of 1277, registers 10807 of 10807 (next state, clock, reset) proved equal
   equiv   macros: 576 of 5528 macro inputs differ: u_way_group0/wchain_data_in[0..575]
   gatesim synth 11 of 11 tests pass; final 10 of 11 (errors fails: response header
           09e8, expected 89e8, the fill into lost set 52 read back as good data)

The only difference is the write chain into P0, the mend itself, and
build L's netlist fails the new test as 183620d's RTL does. Size passes.

Synthesis and placement
=======================

Synthesis: 39,181 cells of the top's own (10,807 flops); 183620d had 39,193.
The placement stage (8 threads, 28 minutes) read -47.3 ps after detailed
placement and -141.2 ps with 14 overflow at its global route (build K:
-51.7 and -115.6 with 115).

Clock tree
==========

12 threads, 68 minutes. The trunk now brings the four partition clock pins
to 349.6 to 352.0 ps at SS on placement wires. Only the east column's nine
clock gates (the miss queue's seven line entries, its output and the
response register) were more than 10 ps later than the partitions, and the
30 um radius put them in one group, fed from ``clkbuf_trunk_tap_3`` over
212 um, now with four repeaters. That feed made them later, not earlier:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - balancing
     -
     -
     - 202 branches from 426.8 to 688.6 ps as built, to 714.5 ps after the
       gate feed; after three rounds 702.5 to 725.9 ps at SS and 418.9 to
       451.6 ps at FF, 1,812 delay buffers (build K: 653.6 ps and 1,308)
   * - spacing rule
     -
     -
     - ``trunk_2s`` on 24 nets (M4 and M5 0.048 um, M6 and M7 0.064 um)
   * - after the setup step (pessimism removal off)
     - +20.1
     - -85.5 (13,456 endpoints under the 30 ps margin)
     - build K: -21.0 and -81.3
   * - after the hold step
     - +3.6
     - -39.8 (165 endpoints, ``lookup_tag[0]``)
     - 11,306 hold buffers, 72,462 cells; build K: -26.2 on 102 endpoints
       and 71,188 cells

The later target is the cost of the shorter trunk stages: every branch is
padded about 60 ps more than in build K. Whether the feed's routed delay
now follows its estimate is only known from the extraction after the
detailed route.

Routing stage
=============

14 threads, nothing beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global route
     - -74.9
     - -51.2 (225 endpoints)
     - 0 overflow, 770,570 um (build L: -119.6, -89.2 on 776, 0 and
       771,935 um)
   * - after the slew and setup steps
     - +26.8 (pessimism removal off)
     - -52.8 (pessimism removal off)
     -
   * - after the hold steps, the last legalization and setup again
     - +40.3
     - 0.0
     - 72,884 cells (build L: +44.5, 0.0, 71,689)

The detailed router (14 threads) started about 35 minutes into the stage,
after 3.6 minutes of pin access and track assignment.

The first attempt at this stage ran out of session time in its ninth pass
(40 violations) and wrote no routed database. The stage was run again from
the same tree database, with the same thread count, and repeated the first
attempt's figures up to that point (the same +40.3 ps and 0.0 ps after the
repairs, the same violation counts in each pass). Violations after each pass
of the second attempt, with the pass's wall time::

   pass        0       1      2      3     4     5     6     7     8
   violations  27,314  6,708  6,474  750   178   97    83    49    40
   minutes     29.2    32.0   21.0   13.9  6.2   3.5   9.0   6.2   4.6

   pass        9     10    11    12    13    14    15
   violations  40    26    12    9     9     1     0
   minutes     4.2   3.5   2.7   1.1   1.1   6.5   0.3

The detailed route ended with no violation after pass 15 (145 minutes; the
whole stage 184.6 minutes). Build L had 1 marker left after 25 passes. The
passes of the second attempt took longer than the first attempt's (29.2
against 20.1 minutes for pass 0), for the same work and thread count on the
machine of this session; the figures are wall times as logged.

Extraction of the routed database
=================================

The eco stage's own session extracted the routed database (257 s). Before
any swap of that stage, on those wires (``reports/5_4_eco.rpt``, and two
one-corner sessions on the same routed database and parasitics)::

   worst slack max  +12.5 ps (SS)        build L: -1.1
   worst slack min  -25.8 ps (SS), -25.1 ps (FF)   build L: -36.1 (FF)
   tns min          -1,144.7 ps          build L: -13,809.3
   hold endpoints below 0 ps at FF: 179, 117 of them miss queue header entries

The clock pins that build L's record follows, extracted::

   clock pin                                           SS (ps)   FF (ps)   build L SS / FF
   east_tag[11] (launch)                                721.0     442.4     656.1 / 357.4
   u_miss_queue.g_header[9].header[23] (capture)        767.0     468.4     760.5 / 487.9
   u_miss_queue.g_header[8].header[33] (capture)        741.6     456.2     754.7 / 483.8

The header entries' clocks now arrive 21 to 46 ps after the register that
writes them at SS and 14 to 26 ps at FF, against about 100 and 130 ps in
build L: the shorter trunk stages and the spacing rule brought the routed
feed near its estimate, at the cost of the later balancing target (the launching register
``east_tag[11]`` is 65 ps later at SS than in build L). What is left are
scan shift paths. The worst at FF is
``miss_data[57]`` (clocked behind the miss queue's output gate, 393.2 ps)
through two hold buffers into ``u_miss_queue.g_header[4].header[53]``/SI
(467.6 ps, behind seven balancing buffers and the entry's gate): -25.1 ps.
The worst at SS is the input ``scan_in[11]`` into
``u_miss_queue.g_header[10].header[3]``/SI, -25.8 ps on its port budget,
then ``u_control_line.tag_stage[1][41]``/SI at -23.4 ps.

Eco stage
=========

14 threads, from the routed database. The stage's swaps (``logs/eco.log``)
took 6 cells to a faster flavour for setup, 1 to R and 177 cells and 17
port net loads to the SRAM flavour for hold (201 swaps); no clock driver,
slew driver or clock pin move was needed. That left 319 endpoints under
the stage's 5 ps hold margin at FF (build L: 799), and the routed repair
put 341 delay buffers in front of them (build L: 1,643) and took 660 nets
to route again (build L: 2,306); the routing stage left no marker to add.

The repair's detailed route read 578 violations after its first pass
(23.8 minutes; build L's repair 8,367) and 309 after its second (24.7
minutes), and then stopped early in its third pass with::

   [ERROR DRT-1231] Pin u_replacement.u_correct.way_tag_ue\[6\]$_DFF_P_/D does not have access point

This is the first time the retry of commit cda3e5c ran on the top. It
took the cell's nets out as well and started the route again (attempt 2 of
3): 916, 619, 634 and 315 violations after that attempt's first four
passes (25.2 minutes for the first), then 314 after every pass from the
fifth to the twenty-fifth, each of those taking seconds. The stage ended
(129.8 minutes in all, 58.9 of them in the second route attempt) and wrote
``5_eco.odb`` with 314 router violations
(``reports/5_4_eco_route_drc.rpt``)::

   Metal Spacing           270      M1 130, M2 172, M3 4 (all types)
   Short                    36
   Lef58EolKeepOut           6      M3, each between a signal and a new
   Lef58SpacingEndOfLine     2      hold buffer's net

272 of the 314 name a clock net, nearly all of the miss queue's
entry clocks (``clknet_*_u_miss_queue.g_header[*].entry_clk`` and
``g_line[*].entry_clk``, and a few of the write queue's), about half of them against the
M1 and M2 supply rails (VSS 47 and VDD 25 on the header entries' nets
alone); 147 signal and clock nets are named in all. The routing stage had
left none of these, and the repair did not take those clock nets out on
purpose: why the router touched them and then could not mend them in 21
passes is not known yet. The first attempt's 309 violations after its
second pass were not written to a report, so whether the restart after
DRT-1231 brought them is not known either. One lead: 190 of the 314 name
a root net of a gated sub-tree (``clknet_0_*``), and a scratch session on
``5_eco.odb`` finds that each such net carries one of the tree builder's
own non-default rules (``CTS_NDR_0`` to ``CTS_NDR_28``, 60 nets, beside
the 24 nets of ``trunk_2s``); the three roots read there
(``g_header[8]``, ``g_header[4]``, ``g_line[2]``) have wires in both the
routed and the repaired database.

The stage's report after the swaps and buffers, which times the changed
nets without their new wires (``reports/5_4_eco.rpt``)::

   worst slack max +20.3 ps (SS)      tns max 0.0
   worst slack min  +5.1 ps (FF)      tns min 0.0

So the repair meets timing on its estimate, but the database is not
routable as it stands, and the finishing stage was not run on it.

What is not known yet
=====================

- Why the routed repair's route left 314 violations on clock nets it was
  not asked to route, most of them on nets with the tree builder's
  non-default rules, and a repair that routes clean: the next step
  compares those nets' wires in the routed and the repaired database and
  reads the first attempt's markers.
- Whether the routed repair's buffers also mend the SS hold of the input
  ``scan_in[11]`` (-25.8 ps), since the stage picks its endpoints at FF.
- The finishing stage, views and the whole sign-off run.
