==============================================
llc_bank: build J's sign-off run and its repair
==============================================

Build J (runs/llc_bank_build_j.rst) is the first top on the frozen RTL with
a whole run of the sign-off command:
``signoff run signoff/llc_bank.toml -D revision=base --record -j 8``, on its
final layout as the finishing stage wrote it (flow of commits aed8314 and
ea83856), 2 h 44 min on this machine. Its figures are in runs/signoff.csv.

Verdict
=======

``SIGNOFF FAIL llc_bank-base (not signed off): 21 passed; failed: grid, lvs,
electrical, levels; open: routing, ir, slack, clocks, rebuilt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what follows
   * - slack
     - 35 of 39: setup met at every corner (+20.3 ps at SS); hold -30.9 ps
       at FF on 95 endpoints, -19.0 ps at TT on 19, func and shift alike
     - ``u_miss_queue.line_write_select[4]`` QN drives
       ``u_miss_queue.g_line[1].line[453]`` SI with no cell between, and the
       capture clock arrives 89.7 ps after the launch clock at FF (342.0 and
       431.7 ps, read in a one-corner session on the final layout). The eco
       stage's swaps had no cell to slow. Routed repair below.
   * - clocks
     - 14 of 16: 1 of 10,672 clock pins over 60 ps at TT, 65.9 ps at
       ``u_replacement.previous_position_q[11]/CLK``
     - its leaf had gone from L to SL in the eco stage (67.8 ps before).
       The eco stage now moves such a pin to a nearer leaf inside the
       routed repair's route.
   * - electrical
     - 13 of 14: no pin over a limit; the failing item is the pending row
       that no longer matches anything
     - row removed
   * - routing, lvs
     - 5 M6 shorts and 1 M3 spacing marker, as the router left them; 2
       shorts in lvs (VSS to ``rchain_data[211]``, VDD to
       ``rchain_data[68]``)
     - see below
   * - grid
     - 6 of 7: 202 supply pins on no net
     - the 101 port buffers that the placement stage puts below the
       partitions and marks do-not-touch; ``global_connect`` passes over
       marked cells. The finishing stage now clears the marks first.
   * - ir
     - not counted, for the same 101 buffers
     - as grid
   * - levels
     - the partition's GDS had no run of its own that the check could find
     - the configuration now names the partition's report at the place
       where ``make signoff`` writes that run
   * - rebuilt
     - no committed top views
     - the hand-off views of build J were built (``make handoff-level``)
       after the top's slow view session was fixed: it had stopped on the
       partition's M6 supply pin rewrite, and the top's abstract now carries
       its M9 straps as supply pins
   * - drc
     - passed on 387 of 1,932 windows (the command's sample)
     -

The other checks passed: lock, size, design, structure, bench, coverage,
equiv, gatesim, placement, mutants (survivor 93 listed), rtl, crossings,
parasitics, corners, power, exceptions, constrained, sdc, macros, goals.

The east edge shorts
====================

The routing stage's record put the shorts down to partition pins on every
M6 track. The layout says otherwise. ``u_way_group3`` stands at x = 596.016
to 774.016 um; its read chain outputs near the shorts sit 128 nm apart
(``rchain_data_out[68]`` at y = 164.032 um, ``[211]`` at 163.648 um), and
its M6 supply straps run to x = 774.000 um as pin shapes (VSS 159.284 to
159.572, VDD 159.668 to 159.956 um). The east column's rows begin at
x = 775.116 um, and the top's own M6 straps in line with the partition's
start at 778.572 um. The router took ``rchain_data[68]`` off its pin with a
via up to M7 at x = 773.840 um, inside the partition's outline (M7 is free
over it), ran down M7 to y = 159.888 um, and jogged east on M6 to x =
774.160 um through the VDD strap's end and the partition's M6 obstruction;
``rchain_data[211]`` did the same through VSS. The wires jog on M6 at the
strap rows because those are the only rows by the edge that no chain pin
takes. Pins on every other track would not have changed this, so the fix
stays at the top.

Routed repair in the eco stage
==============================

The eco stage now ends, for a level that asks for it (the top), with one
incremental route that keeps every other wire:

- each endpoint under the stage's hold margin (5 ps) at FF gets
  BUFx2 SRAM buffers in front of it, one at a time, up to four, each
  beside the endpoint's pin, with every other cell locked for the
  legaliser;
- every net under one of the routing stage's markers, and every net that
  reaches a partition pin or a cell within 3 um of one, loses its wires;
- global route adds the changed nets, and the detailed router runs to 25
  passes.

Its first run is on a copy of build J's run folder (the swaps as before):
162 endpoints, 229 buffers, 889 nets routed again. The detailed router's
first pass scans the whole top (about 38 minutes at 10 threads beside the
sign-off run) and ended at 8,496 violations; passes 2 to 9 left 2,026,
1,042, 542, 358, 314, 274, 185 and 183, pass 15 left 41 and the router
stopped after 25 passes with 6 (the stage took 185 minutes in all). This
run's eco code is that of commit 618a115 without the clock leaf moves,
which came in while it ran (the hook then still set no moves), so it is a
scratch run that no commit reproduces exactly.

Left by the router: ``rchain_data[68]`` is clean, but ``rchain_data[211]``
keeps its 3 markers at ``u_way_group3``'s east edge (the same wire through
the VSS strap's end), the strip's M3 spacing marker at (416.69, 22.70) um
stays, and 2 new ones lie 1 to 10 um from it (an M3 spacing marker to VDD
at 406.08 um and an M4 short at 415.49 um). Ripping up the nets within 3 um
of a marker is therefore not enough at the east edge.

The finishing stage on that database (commit 618a115's, with the
do-not-touch marks cleared before ``global_connect``) reads +14.2 ps setup
and +5.2 ps hold in its own extracted report, both corners in one session;
the 229 hold buffers took the eco stage's -30.9 ps at FF to above zero
there. No sign-off run has been made on it: the time left went to the
records. Its final layout lies in a scratch run folder, not in the base
outline's.

Own checks on build J's final layout
====================================

Run on commit 3e9dd1c (``make check-vt``, ``check-channels`` and
``flat-timing`` at SS and FF, on the final netlists and extraction of both
levels of the base outline):

- SLVT share 6.6% of 64,325 cells (R 70.6%, L 22.4%, SRAM 0.3%), passed;
- channels 8.016 um west and 7.984 um east, passed;
- flat timing at SS: setup +10.8 ps (``u_way_group0/command_tag[17]``),
  hold +3.5 ps, passed;
- flat timing at FF: setup +267.9 ps; hold -30.9 ps, failed. Besides the
  miss queue's scan inputs, hold inside the partitions reads -13.4 ps at
  ``u_way_group1/u_tag_way0.u_macro/wdata_in[45]``, -11.4 ps in
  ``u_way_group0`` and -1.5 ps in ``u_way_group2`` at the same tag memory
  inputs, where the partition's own sign-off run reads +4.7 ps at FF. The
  tool's help records such readings 4 to 6 ps worse than the block alone;
  these are up to 18 ps worse. Not yet traced.
- netlist bench on the same netlists: 54.42 GB/s, 12 cycles for every hit,
  1.000 read misses and 0.501 writebacks a cycle, PASS (346 s).
