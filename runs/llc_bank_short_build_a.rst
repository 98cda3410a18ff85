==============================================
llc_bank: short outline, build A (to routing)
==============================================

The top in the short outline (832 x 213 um) on the RTL frozen at 90fe1c7,
read with the short partition's views of its signed-off run (the ones that
``views/short`` holds), at the flow of commit aed8314 (its floorplan, grid, placement and tree stages are
those of commit 038845d). Floorplan, grid,
placement and tree ran with ``make cts LEVEL=llc_bank REVISION=short
NUM_THREADS=4``, and the routing stage with ``make route ... NUM_THREADS=4``
while the base outline's build J routed beside it. The routing stage was
stopped on purpose once its detailed route had started, since two detailed
routes of the top do not fit in this machine's memory side by side; the
figures below end with the netlist that the stage hands the detailed
router. No routed database of this build exists.

.. image:: llc_bank_short_place.png

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed placement, after its repair
     - -46.1
     - not timed
     - 54,060 cells; target at placement: at least -60 ps
   * - placement stage's global route
     - -214.0
     -
     - 313 overflow (build I in the base outline: 280, -153.9 ps)
   * - tree, split buffers and balancing
     -
     -
     - 106 split leaves into 126 groups; 194 branches 425.4 to 695.2 ps
       before, 619.0 to 643.1 ps after three rounds (1,132 delay buffers);
       partition clock pins 289.8 to 291.3 ps at SS
   * - tree, after its setup step (pessimism removal off)
     - +20.0
     - -72.9
     -
   * - tree, after its hold step
     - +0.1
     - -32.3 (115 endpoints)
     - 71,121 cells
   * - routing stage's global route (553 s)
     - -159.3
     - -78.5
     - 14 overflow, 38 slew pins
   * - after the slew, setup and hold steps and the last legalization
     - +40.1
     - 0.0 (last hold step, pessimism removal on)
     - 71,661 cells, 0 slew pins

Setup after the tree's hold step and the stage's figures match the base
outline's build J within a few picoseconds: the short outline only loses
17 um of strip above the partitions' north edge, where no standard cell
stands in either outline. The detailed route, eco stage, finishing and
sign-off of the short top remain to be run.
