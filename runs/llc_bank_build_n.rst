==========================================================
llc_bank: build N, build M's inputs on a new machine
==========================================================

Build N is the base top on the RTL frozen at ff5704b and the flow of build
M (runs/llc_bank_build_m.rst), made again from an empty build folder on a
new machine, with changes of the eco stage's hook (``flow/llc_bank/eco.tcl``):
commit 6184457 routes again every net with an M1 or M2 wire by a new buffer
and, if markers are left, the nets under them (aimed at build M's 314 router
markers), and commit 4823b24 has the routed repair take its hold endpoints
at SS as well as FF (aimed at build M's -25.8 ps at SS). Up to the clock tree it repeats build M's figures
exactly; from the routing stage's global route on it differs a little, so it
carries a name of its own.

Partition made again
====================

``make views LEVEL=llc_way_group REVISION=base NUM_THREADS=8`` rebuilt the
partition from its unchanged RTL in 35 minutes (routing stage 26 minutes, 0
router violations). Every one of the ten files of its views folder (abstract,
Liberty and register latency of three corners, SDC copies) came out byte for
byte as the top's stages had read them, and ``make handoff-level`` wrote the
LEF, the three Liberty files and the pin order byte-identical to
``views/base``. The top's placement started before the partition was done,
from ``views/base`` with each file's generator line taken off, the register
latencies of the seventh run's record (runs/llc_way_group_run7.rst: 289.8,
181.7 and 221.0 ps) and the SDC copies written as ``flow/views.tcl`` writes
them; the comparison above is what let it stand.

The partition's whole sign-off run, which the top's levels check reads
(``signoff run signoff/llc_way_group.toml -D revision=base -j 3``, 19
minutes)::

    SIGNOFF PASS llc_way_group-base: 30 passed; not applicable: frozen, antenna, levels, faults
    setup_slack_ns=0.007497 hold_slack_ns=0.004707 timed_endpoints=12774

Top to the clock tree
=====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Build N
     - Build M
     - Threads, time
   * - synthesis
     - 39,181 cells
     - 39,181
     - 40 s
   * - placement: after detailed placement; its global route
     - -47.3 ps; -141.2 ps, 14 overflow
     - the same
     - 8, 12 min (build M 28)
   * - tree: after the setup step; after the hold step
     - +20.1 / -85.5 ps; +3.6 / -39.8 ps (165 endpoints), 11,306 hold
       buffers, 72,462 cells
     - the same
     - 12, 26 min (build M 68)

Routing stage
=============

14 threads, nothing beside it, 70.5 minutes (build M 184.6). Its global
route is not build M's, though every input is the same; two attempts of
build M's routing stage on one machine had repeated each other exactly::

                                     build N                    build M
   global route wire length          770,477 um, 0 overflow     770,570 um, 0 overflow
   before the repairs                -74.5 ps, hold -52.1 (227) -74.9 ps, hold -51.2 (225)
   after the repairs                 +40.0 ps, hold 0.0         +40.3 ps, hold 0.0
   cells                             72,904                     72,884

Detailed route, violations after each pass (pass 0 took 10.9 minutes, build
M's 29.2)::

   pass        0       1      2      3     4     5     6    7    8
   violations  27,266  7,176  6,657  886   262   122   70   34   25

   pass        9     10    11    12    13    14    15    16
   violations  15    12    8     4     3     3     3     0

Extraction of the routed database
=================================

The eco stage's own session, before any swap (``reports/5_4_eco.rpt``)::

   worst slack max   +6.9 ps (SS)          build M: +12.5
   worst slack min  -34.0 ps (SS)          build M: -25.8

The worst hold endpoints, both corners read in one scratch session on the
same database and parasitics::

   endpoint                                           SS (ps)   FF (ps)
   u_miss_queue.g_header[10].header[3] SI (scan_in)    -34.0     -22.6
   u_control_line.tag_stage[1][41] SI                  -33.1
   east_set[0] SI                                      -21.6

Four endpoints are under the repair's 5 ps margin at SS and 333 at FF, and
the four at SS are among the 333 at FF, so the repair's search over both
corners adds none of its own on this layout.

Eco stage
=========

14 threads. The swaps took 12 cells to a faster flavour for setup, 4 to R
and 153 cells and 17 port net loads to the SRAM flavour for hold (186
swaps). The routed repair then put 357 delay buffers before the 332
endpoints left under 5 ps, took out the 689 nets it had changed, and,
through the new hook, 826 more nets with an M1 or M2 wire within 0.05 um of
a new buffer; none of those carries a non-default rule. The routing stage
had left no marker.

The repair's detailed route (``logs/eco.log``), violations after each pass::

   attempt 1           3,370   405, then DRT-1231 in pass 2 (no access point
                       on u_miss_queue.g_header[0].header[39] SI, an endpoint
                       with a new buffer); the cell's nets were taken out
   attempt 2           3,744   770   738   363, then 363 in every pass to 24
   marker round        1,472   445   428   363, then 363 in every pass to 24

The hook's marker round took out the 136 nets under the 363 markers and the
tree builder's spacing rule off the 56 of them that carried one, and the
route ended with the same 363 markers by type, layer and place
(``reports/5_4_eco_route_drc.rpt``; the round's input is kept as
``5_4_eco_route_drc_round0.rpt``)::

   Metal Spacing 309 (M1 141, M2 142, M3 26), Short 15 (M2 11, M3 4),
   Lef58EolKeepOut 31, Lef58SpacingEndOfLine 2, Lef58CutSpacingTable 2,
   Recheck 4

They lie where build M's lay, on the miss queue's entry clock nets in the
east column (``clknet_0_u_miss_queue.g_header[*].entry_clk`` on 117,
``g_line[*]`` on 50) and against the supply rails (VSS on 136, VDD on 86).
The router draws no M1 wire on this top (0 um on M1 in every pass), so the
141 M1 markers are between fixed shapes. One read in a scratch session on
``5_eco.odb``: the marker at (792.090, 65.079) to (792.126, 65.097) um is
the gap between pin A of the clock buffer
``clkbuf_3_2__f_u_miss_queue.g_header[6].entry_clk`` (BUFx12, L flavour,
its pin from y = 65.097 um) and the VDD rail (to y = 65.079 um): 18 nm,
the M1 minimum spacing of the technology LEF, where the tree builder's rule
on that pin's net (``CTS_NDR_0`` and the like: M1 and M2 spacing 36 nm)
asks for twice that. The cell did not move between the routed and the
repaired database, the routing stage's router reported no marker there, and
the marker stayed after the marker round had taken the rule off the net.
Neither of the two steps of commit 6184457 mended this family: the 826 nets under
the new buffers carried no rule, and the markers do not follow the wires.
The router's own checker (``drt::check_drc``, the checker that the sign-off
routing check runs) over the window x 785 to 815 um, y 55 to 75 um, in
sessions of their own on the written databases, does not see that family.
In that window the repair's route reported 140 of its 363 markers (M2
spacing 58, M1 spacing 49, M3 spacing 17, 3 shorts and 13 end-of-line); the
checker lists 22 on ``5_eco.odb``, none of them on M1 and no short (15
end-of-line keep-out on M2 and M3, 3 M3 minimum width, 3 spacing, 1 corner
spacing), and 19 of the same kinds on the routing stage's ``5_route.odb``,
where that stage's router had reported none; 8 of the 15 distinct places
are common to both. So most of the repair's markers are seen only by the
router inside the repair's session, while a smaller family of end-of-line
and width markers is seen by the checker on a database read back, before
the repair and after it. Neither family is explained yet.

The stage took 93.3 minutes in all and wrote ``5_eco.odb``. Its report on
the changed nets without their new wires: +21.0 ps setup, +5.0 ps hold.

Finishing stage and views
=========================

The finishing stage (``reports/6_final.rpt``, extracted again): +19.5 ps
setup and +3.9 ps hold. The views' own sessions, one corner each and
without the SDC's driving cells: setup +19.4 ps at SS; hold +15.9 ps at SS,
-0.4 ps at FF and +9.4 ps at TT. ``make handoff-level`` wrote the abstract
and the pin order unchanged from build J's, and the three Liberty files
anew; ``make update-views`` put them under ``views/base``.

Sign-off
========

Whole run, ``signoff run signoff/llc_bank.toml -D revision=base --out
build/signoff_runs/base/llc_bank -j 12``, started at 01:38 UTC on the
partition's report above, with the views of this build in ``views/base``
and ``signoff/pending`` as before this change (so the slack, ir, clocks
and routing rows were build J's). Checks as they ended, with the run's elapsed seconds::

   PASS  lock, rebuilt, size, design, structure, equiv (65 s), bench,
         coverage, gatesim 22 of 22 (177 s), mutants (survivor 93, 378 s),
         placement, rtl, power (956 s), crossings (981 s), grid (1522 s),
         drc (1822 s; the deck ran on 387 of the die's 1,932 windows),
         lvs (1983 s; metal and vias traced to the pins), electrical,
         parasitics, corners, macros (2139 s)
   N/A   frozen, antenna
   FAIL  slack  42 of 43: nothing fails under the pending row llc_bank:slack
   FAIL  ir     2 of 3: nothing fails under the pending row llc_bank:ir

Both are the command's own demand to remove a row that no longer has a
miss under it. The timing that the slack check read (``timing/*/*/sta.tsv``), worst over each corner::

   mode   corner   setup (ps)                                 hold (ps)
   func   SS       +19.5  u_replacement.state_owner_q[42] D    +15.9  u_replacement.count_q[2] SI
   func   FF       +275.8 scan_out[8]                           +3.9  u_miss_queue.g_header[0].header[38] SI
   func   TT       +209.2 req_ready D                           +9.4  u_replacement.count_q[2] SI
   shift  SS/FF/TT over 5.3 ns                                  as func

Static IR at SS: 1.76% on VSS and 0.90% on VDD (limit 2.0%). The gate
simulation ran every test on the final netlists, the errors run with its
fills into lost sets among them, and passed.

The later checks::

   PASS  exceptions, constrained, sdc (3671 s), levels, goals
   FAIL  clocks   16 of 17: nothing fails under the pending row llc_bank:clocks
                  (worst clock pin slew 41.5 ps at TT, limit 60; port register
                  skew 49.7 ps at SS, limit 58.8)
   FAIL  routing  6 of 7: nothing fails under the pending row llc_bank:routing
                  (0 opens of 71,777 signal nets, 0 shorts, 0 rule violations;
                  note: nets with a non-default rule were held to the LEF's
                  spacing, not to that rule's)
   FAIL  record   20 of 24: excepted_endpoints 374 (recorded 434), exceptions
                  11 (13), hold_slack_ns 0.003931 (-0.030936), power_mw 391.3
                  (29.973)

   SIGNOFF FAIL llc_bank-base (not signed off): 26 passed; failed: routing, ir,
   slack, clocks, record; not applicable: frozen, antenna, faults
   setup_slack_ns=0.019452 hold_slack_ns=0.003931 timed_endpoints=54799 power_mw=391.3

The routing check re-reads the nets from DEF and runs the router's own
checker in six strips (about 70 minutes); its strips listed 13, 0, 34, 10,
0 and 22 markers (end-of-line keep-out, corner spacing, minimum width and
spacing on M2 to M5), none of which it counts as a rule violation. So the
eco route's 363 markers do not stand in sign-off: the check holds the nets
of the tree builder's rule to the LEF's spacing, which those shapes meet.
Four of the five failures are the command's demand to remove a pending row
with nothing under it, and this change removes all four. The record check's
figures were build J's; a run ``--only slack,power,sdc,exceptions,constrained
--record`` was started to renew them; it passed slack (42 of 42, the row
gone) and power (391.3 mW) and was stopped by the end of the session
before its sdc, exceptions and constrained checks ended, so the file was
not written. No whole run has been made since.

Own checks on the final layout
==============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make netlist-bench REVISION=base`` (both levels' final netlists)
     - PASS: 54.42 GB/s, 12-cycle hits, 1.000 read misses and 0.501
       writebacks a cycle
   * - ``make flat-timing CORNER=SS`` and ``CORNER=FF``
     - FAIL at SS: setup -30.5 ps into ``u_way_group0/command_tag[16]`` D
       (total -50.2 ps; ``u_way_group3`` +20.8 ps, the two inner
       partitions over +180 ps), hold +15.9 ps; FF setup +281.4 ps, hold
       +2.5 ps. The top's sign-off times the partitions on their views and
       meets setup, and the partition alone meets its port budget, so the
       flat reading puts that one input later than the budget assumes.
   * - ``make check-clock-tree`` (partition, then top, extracted)
     - FAIL: partition skew 129.0 ps (registers 296.4 ps, memories to 425.3
       ps, as in its seventh run); top registers 675.6 to 779.8 ps at SS
       (skew 104.2 ps, latest ``u_miss_queue.g_header[7].header[56]``),
       partition pins 419.8 to 440.2 ps, their registers 36.4 to 56.8 ps
       after the top's mean, spread over the bank 190.0 ps (limit 58.8)
   * - ``make check-vt`` (final)
     - PASS: 65,541 cells, 71.9% R, 23.5% L, 3.8% SL, 0.8% SRAM
   * - ``make check-channels`` (final)
     - PASS: 8.016 um west, 7.984 um east
