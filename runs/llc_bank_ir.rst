===================================
llc_bank: static IR drop at the top
===================================

The top's share of the static drop is 2% of the supply on each rail, 12.6 mV
at SS (0.63 V), from the bump feed points on M9 down to the partitions' M6
pins. Build A read 4.54% on VSS and 4.34% on VDD, both at the one point of
each partition that the check reports. The runs below find how the check
feeds a partition's current into our grid, change the partition's abstract
so that the current enters where the top's M7 lands on its straps, and add
supply straps below M8 over the strip, the columns and the replacement
memories.

Every run here is ``signoff run CONFIG --only ir -j 2`` (``-j 1`` each for
the two that ran side by side) on a placed top, not on a routed one, since a route of the
top takes about 3 hours at 10 threads. The configuration is a scratch copy of
``signoff/llc_bank.toml`` in the build folder that points ``files.odb`` at the
placed database, the partition's views at the views named below, and sets
``macro_mw.llc_way_group = 90.8`` (the partition's own whole run, at the
typical corner). The check extracts the database and refuses one without a
routed net, so one short two-pin net (``_10948_``, 0.9 um on M2) was drawn in
each copy, and the placement's buffers were joined to the rails with
``global_connect`` as the finishing stage does. The top's own cells therefore
draw their power without wire loads: 14.5 mW of 0.378 W, where build A had
31 mW of 0.394 W at TT.

How the check feeds a partition
===============================

The check reports a partition as one terminal, at the mean of its supply pin
shapes (``ir/VSS.voltage.csv``, placed top with the old abstract)::

   u_way_group0,VSS,M1,41.8640,116.7790,0.035214

The current enters our grid at the centre of each of the partition's M6 pin
shapes, and all of them hang on that one terminal. The old abstract has two
shapes on each of the 17 straps of a rail: the strap itself (centre at
x = 127.008) and a 32 nm stub at the west edge (centre at x = 38.032), which
the partition's database carries as a second pin shape inside the strap. From the stub the
current runs 7 um along the 288 nm strap to the first M7 strap of its rail at
x = 45 (``ir/VSS.current.csv``)::

   M6,38.0320,116.2280,M6,45.0000,116.2280,2.581e-03
   M6,125.0000,116.2280,M6,127.0080,116.2280,4.539e-03

Over the 34 points of u_way_group0 this sums to 144.1 mA, which is 90.8 mW at
0.63 V: 42.6 mA through the west stubs and 101.5 mA through the strap
centres. Our grid already lands M7 on every strap wherever the two cross
(306 VSS vias over u_way_group0 in the same table), but the current reached
only the vias next to those 34 points, and the west ends set the terminal's
voltage.

So the check does not place a block's whole current on one node: it spreads
it over the pin shapes that the abstract gives. No ``tool:`` row is needed.

A PDNSim session on the same placement (``analyze_power_grid`` with the
check's sources and instance powers, M8 and M9 at a guessed 0.3 ohm per
square, since the kit gives none) separates the two parts of the fix: the new
abstract alone, on the old grid, took the worst partition terminal on VSS
from 32.1 to 8.7 mV.

The fix
=======

``flow/views.tcl`` now leaves the edge stubs out of the abstract and adds a
pin shape on each M6 strap over every M5 to M6 via of the same rail, which is
where the partition's own grid feeds the strap. Both are edits of the written
LEF, since ``write_abstract_lef`` stalled for more than 30 minutes with the
extra pins in the database, and wrote the supply pins without ports once a
stub was removed from it. On the partition's routed database the abstract
gets::

   VDD: 17 M6 straps, 621 pin shapes over M5 vias
   VSS: 17 M6 straps, 617 pin shapes over M5 vias
   34 edge stubs left out

The top's ``pdngen`` makes the same 2,431 M6 to M7 vias over the partitions as
with the old abstract.

Below M8, ``flow/llc_bank/pdn.tcl`` adds three M6 pairs, 544 nm wide, halfway
between the regular ones over the strip, and M5 pairs halfway between the
regular ones over the west (5 pairs) and east (8 pairs) columns. The M5
straps over the two replacement memories are 216 nm wide instead of 120 nm.
None of the new straps reaches the side pins, and the pin check of the grid
stage passes.

Results
=======

Placed top, base outline, SS at 0.63 V, 0.378 W, limit 2.0% (12.6 mV):

.. list-table::
   :header-rows: 1

   * - Run
     - VSS partitions
     - VSS memories
     - VSS cells
     - VDD worst
     - Check
   * - before: old abstract and grid
     - 35.2 mV (5.59%)
     - 15.8 mV (2.51%)
     - 13.2 mV (2.09%)
     - 33.6 mV (5.34%), u_way_group1
     - VSS and VDD fail
   * - new abstract, strip M6 and column M5 at 288 nm
     - 9.6 mV (1.52%)
     - 13.8 mV (2.19%)
     - 12.2 mV (1.93%)
     - 7.7 mV (1.22%), u_way_group1
     - VSS fails
   * - as above, strip M6 at 544 nm
     - 9.6 mV (1.52%)
     - 13.4 mV (2.13%)
     - 12.1 mV (1.92%)
     - 7.7 mV (1.22%), u_way_group1
     - VSS fails
   * - as above, memory M5 at 216 nm (committed)
     - 9.6 mV (1.52%)
     - 13.0 mV (2.06%)
     - 12.1 mV (1.91%)
     - 7.7 mV (1.22%), u_way_group1
     - VSS fails
   * - as above, memory M5 at 408 nm (not kept)
     - 9.6 mV (1.52%)
     - 12.8 mV (2.04%)
     - not read
     - 7.7 mV (1.22%), u_way_group1
     - VSS fails

The committed grid's run ends::

   FAIL  ir           1 of 2 items passed, 1068 s
         fail drop/VSS: 2.061 % (at most 2), 13 mV at u_replacement.u_position_file.u_macro (521.476, 17.136)
         pass drop/VDD: 1.2187 % (at most 2), 7.68 mV at u_way_group1 (279.982, 125.52)

.. image:: llc_bank_base_ir.png

The picture shows each partition's terminal with its figure, and every other
terminal by its band. It was made from the committed grid's voltage tables
with::

   klayout -b -r flow/ir_picture.py -rd vss=ir/VSS.voltage.csv -rd vdd=ir/VDD.voltage.csv \
     -rd supply=0.63 -rd die=832,230 -rd block_names='u_way_group[0-9]+' \
     -rd blocks="38.016,45.888,216.016,229.888;224.016,45.888,402.016,229.888;..." \
     -rd title="..." -rd out=runs/llc_bank_base_ir.png

The 408 nm memory straps gained another 0.2 mV but cover 41% of M5
over the memories, next to their pins, so they were not kept.

The partitions now read 1.1 to 1.5% on both rails. What is left on VSS lies
in the strip, where the cells beside the east memory read 9.7 to 11.8 mV
before the memory adds its own. The strip has no VSS bump: the nearest row is
at y = 50 um, above the partitions' south edge, so the strip's VSS current
and much of the partitions' share the M8 and M9 straps there. The abstract
and the straps together took the memory from 15.8 to 13.0 mV and the worst
cell from 13.2 to 12.1 mV. Of that, the wide strip M6 and the wider memory
M5 gave 0.4 mV each at the memory, and 0.1 mV together at the worst cell. Getting under 12.6 mV with margin needs more than this, such as
wider M8 and M9 over the strip or a VSS bump row nearer to it, which is
outside this change.

Wider M8 and M9
===============

The committed grid's run above left 0.4 mV to find at the memory, and the
routed top's own power is expected to about double. The strip draws its VSS
current from the bump row at y = 50 um down M9 and across M8, so the next run
widened only those two layers, which carry nothing but supply:

- M8: 2.0 um (the layer's maximum width) every 6.0 um, spacing 1.0 um
  (was 1.6 um every 10 um);
- M9: 2.0 um, spacing 1.125 um, at the same 6.25 um pitch and offset, so
  that every bump point of both rails still lies on a strap of its rail
  (was 1.6 um, spacing 1.525 um).

The scratch database was build I's placement (the same placement as build J)
with the whole grid drawn again: supply wires and supply pins removed, then
the grid stage's definitions with the two layers' settings changed. A
redraw with unchanged settings gave the same shapes as the grid stage on
M1 to M7 and read the committed grid's figures again (13.0 mV, 2.0625%), so
the comparison holds. With the wider layers, M1 to M6 are unchanged and the
M7 straps end at the new outermost M8 straps (VSS from 4.0 to 228.0 um
instead of 4.2 to 225.8 um; VDD from 7.0 to 225.0 um instead of 8.5 to
224.8 um).

Both runs: ``signoff run CONFIG --only ir -j 2``, scratch configuration as
above, the two side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - VSS partitions
     - VSS memories
     - VSS cells
     - VDD worst
     - Check
   * - committed grid, redrawn
     - 9.6 mV (1.52%)
     - 13.0 mV (2.06%)
     - 11.9 mV (1.89%)
     - 7.7 mV (1.22%), u_way_group1
     - VSS fails, 2.0625%
   * - M8 and M9 at 2.0 um
     - 3.6 mV (0.57%)
     - 6.4 mV (1.02%)
     - 5.5 mV (0.87%)
     - 2.9 mV (0.45%), u_replacement.u_owner_file.u_macro
     - passes, 1.0198% VSS

The run ends::

   PASS  ir           2 of 2 items passed, 1327 s
         pass drop/VSS: 1.0198 % (at most 2), 6.42 mV at u_replacement.u_position_file.u_macro (521.476, 17.136)
         pass drop/VDD: 0.45429 % (at most 2), 2.86 mV at u_replacement.u_owner_file.u_macro (311.812, 17.52)

At the worst point of each kind (partitions, memories, cells, VDD), the two
wider layers alone removed half of the drop or more. The routing stage of the
top now draws the grid again with these widths before global route
(``flow/llc_bank/route.tcl``), since nothing below it uses M8 or M9 and the
global router's M8 has no capacity; build J is the first to carry it. The
grid stage keeps the narrower layers until the next rebuild from the
floorplan, which will take the widths into the level's configuration and
drop the redraw. The routed figure waits for build J's sign-off run.

Not run
=======

- No routed top. With its wire loads the top's own power should about double,
  so the strip and the memories will read higher than here. A routed build
  with the new views is needed before the pending row can change.
- The abstract of the runs above was written from the partition's routed
  database (``5_route.odb``) by the abstract part of ``flow/views.tcl``, with
  the early timing views beside it. The slow-corner views stage then ran with
  this ``flow/views.tcl`` on a copy of the partition's final database (45 s,
  2 threads) and gave 672 and 668 shapes over M5 vias and 34 stubs left out:
  its supply pins hold every shape of the measured abstract and 102 more. The
  top was not analysed again with that abstract.
- The partition's power is its own run's 90.8 mW at the typical corner. Its
  slow-corner power was not available.
- The check needs each macro's GDS to exist, so the scratch configuration
  named a GDS that KLayout wrote from the partition's LEF.
- ``signoff/llc_bank.toml`` had ``corner = "slow"`` under ``[power]``, which the
  check rejects (``power.corner must be one of SS, TT, FF``) while
  ``signoff validate`` accepts it. It now reads ``"SS"``.
  ``signoff/llc_way_group.toml`` has the same line and was left to the
  partition's owner.
