========================================
llc_bank: build J, on the frozen RTL
========================================

Build J is the top in the base outline on the RTL frozen at 90fe1c7, read
with the partition's views of the clean make that ``views/base`` holds,
at the flow of commits 038845d (tree hook), 71bba4e (routing stage) and
aed8314 (eco stage). Every stage ran on 11 threads
(``make finish LEVEL=llc_bank REVISION=base NUM_THREADS=11``); the
floorplan, grid and placement are build I's, since none of their inputs
changed. It differs from build I in three places:

- the tree hook groups the registers behind its split buffers by place
  (at most 16 within 30 um, one buffer at each group's centre);
- the routing stage draws the supply grid again with M8 and M9 at 2.0 um
  (M8 every 6 um) before its global route (runs/llc_bank_ir.rst);
- the eco stage swaps the leaf buffer of a clock pin over 50 ps at TT from
  L to SL.

The routing stage was started once without the grid step, stopped during
its global route, and started again with it; the figures below are from
the second start.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - tree, split buffers
     -
     -
     - 111 leaves that also drive clock buffers, their registers in 129
       groups
   * - balancing
     -
     -
     - 192 branches from 427.8 to 702.2 ps before, 618.0 to 641.8 ps after
       three rounds (1,119 delay buffers) at SS on placement wires
   * - after the tree's setup step (pessimism removal off)
     - +20.1
     - -94.0
     - build I: +20.0 and -92.5
   * - after its hold step
     - +0.1
     - -34.1 (117 endpoints)
     - 71,641 cells; build I: -33.4 on 127 endpoints

Clock pins at TT on placement wires (clock wires at M5's resistance, as the
stage estimates them), read in a scratch session on ``5_cts.odb``: 7 of
10,704 over the 60 ps limit, worst 68.3 ps at
``u_replacement.previous_position_q[11]/CLK``, the six others from 60.8 to
61.8 ps (request pipe, decide and inject tag registers); 16 over 50 ps, all
behind three BUFx8 L leaves (``clkbuf_leaf_36``, ``_64`` and ``_0``). Build
I's tree read 64 over 60 ps, worst 105.7 ps, so the grouping did what the
scratch regrouping of build I's tree predicted (7 pins, 68.3 ps).

Routing stage
=============

Global route took 1,430 s and left 18 overflow (M4 11, M6 6, M7 1; build I
21). The repairs on global route wires, in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Cells
   * - global route
     - -128.1
     - -40.4
     - 44
     - 71,641
   * - slews and capacitance
     - -102.0
     - -40.4
     - 0
     - 71,772
   * - setup (pessimism removal off)
     - +14.9
     - -
     - 2
     - 71,772
   * - hold
     - +14.9
     - 0.0
     - 2
     - 71,985
   * - slews, again
     - +14.9
     - -0.3
     - 0
     - 72,002
   * - setup, again
     - +40.3
     - -
     - 0
     - 72,002
   * - hold, again
     - +40.3
     - +0.1
     - 0
     - 72,005
   * - setup after the last legalization
     - +40.3
     - -
     - 0
     - 72,005

The stage handed the detailed router a netlist at +40.3 ps setup and
+0.1 ps hold on global route wires, where build I handed +42.1 and 0.0.

Detailed route
==============

The detailed router ran its 25 passes in 188 minutes at 11 threads (peak
22.4 GB), from 01:52 to 05:00::

   pass        0       1      2      3      4    5    6    7    8    9   10  11  12
   violations  29,662  8,365  7,687  1,920  836  669  457  319  256  154  98  38  29

   pass        13  14  15  16  17  18  19  20  21  22  23  24
   violations  29  19  15  15  14  14   9   8   8   6   6   6

The first pass took 25.3 minutes (build G: 37.9) and the second 33.5. Six
violations are left:

- five on M6 at the east edge of ``u_way_group3`` (x 773.75 to 774.02 um),
  on two nets, ``rchain_data[211]`` and ``rchain_data[68]``: each has a
  piece of wire 0.25 um long just inside the partition's edge, where it
  meets the partition's obstruction and the partition's M6 supply strap of
  that height (VSS at y 159.49 um, VDD at y 159.87 um). Their pins lie at
  y 163.65 and 164.03 um. The partition's east edge carries its read
  chain outputs on every M6 track (64 nm apart) between each pair of
  straps; at the edges that face another partition each wire runs straight
  to the neighbour's pin at the same height, but at ``u_way_group3`` all of
  them must turn in the 8 um channel towards the east column. Build G kept
  its shorts at this edge too (x = 773.8 um, y 170 to 181 um).
- one M3 spacing marker in the strip's middle (x = 416.69 um,
  y = 22.70 um), between VSS and ``net14504``, 15 nm by 1 nm; the strip's
  middle held most of the violations from the first pass to the tenth.

The next step for the edge is in the partition's pin plan: output pins of
the east edge on every other M6 track, or alternating with M4, so that a
wire can leave each pin and change layer beside it.

Eco stage
=========

Extraction in its own session took 191 s. On the extracted wires, before any
swap (``reports/5_4_eco.rpt``)::

   worst slack max -13.9    tns max -25.4     (SS)
   worst slack min -36.5    tns min -1623.7
   cmd_read[1]/D                                    -13.9   setup, SS
   cmd_read[0]/D                                    -11.5
   u_miss_queue.g_line[1].line[453]/SI              -15.3   hold
   u_miss_queue.g_line[2].line[481]/SI              -14.9
   no pin over its slew or capacitance limit

Build G's extraction read -55.0 ps setup, -37.9 ps hold and 29 slew pins at
the same point. The clock pin session listed 7 pins over 50 ps at TT on the
extracted wires, one over 60 ps (``u_replacement.previous_position_q[11]``,
67.8 ps); the clock driver step took their two leaves
(``clkbuf_leaf_36`` and ``clkbuf_leaf_64``, BUFx8) from L to SL. The port
register step took two balance buffers to R for the ``lookup_tag``
registers (58 to 60 ps early at SS), the setup passes swapped 19 cells and
the hold passes 37. The later-launch step then stopped the stage with
``invalid command name "NULL"``: walking up a clock path from a hold miss's
launching register it reached the net that the clock port drives, which
has no driving cell. Commit ea83856 stops the walk there (the port register
step had the same walk and gets the same stop). The stage was started
again from the routed database with that fix (same extraction and lists),
and ended in 4.4 minutes after extraction with 287 swaps: 9 clock buffers
to R for port registers, 2 clock drivers to SL, 19 cells to a faster
flavour for setup, 37 to R and 220 to SRAM for hold (20 of them other
loads of port nets), no later launch and no slew driver. After the swaps::

   worst slack max +20.3    tns max 0.0       (SS)
   worst slack min -30.9    tns min -1004.5   (FF)
   u_miss_queue.g_line[1].line[453]/SI              -30.9   hold, FF
   u_miss_queue.g_line[0].line[298]/SI              -29.2
   u_miss_queue.g_line[1].line[335]/SI              -28.9

Setup is met with the stage's margin; hold at FF is left on scan inputs of
the miss queue, whose data paths the swaps could not slow further. The
finishing stage (4.8 minutes) wrote the final layout, GDS and SPEF, and its
report reads the same +20.3 ps and -30.9 ps. The hand-off views and the
sign-off run are not in this record.

.. image:: llc_bank_base_buildJ_route.png
