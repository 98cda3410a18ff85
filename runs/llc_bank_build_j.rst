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
