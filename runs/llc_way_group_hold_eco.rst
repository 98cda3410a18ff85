===========================================================
Partition, base outline: hold closed by SRAM-flavour swaps
===========================================================

The seventh run's routed partition went through the eco stage again, with
one more swap step, and was then finished and its views written again on
two threads. Routing and every stage before it were not run. In this build
folder the signature files of placement and routing no longer matched the
sums of the committed Makefile, so ``make eco`` would have placed and routed
the partition again. The eco, finish and views targets therefore ran with
``-o build/llc_way_group/base/5_route.odb``, which keeps the routed database
and everything before it as they stand.

Cause and fix
=============

The seventh run left four hold misses at FF, from ``wchain_data_out[7]`` and
``wchain_data_out[58]`` into ``wd_in`` of ``u_data_a0`` and ``u_data_b0``
(-3.3 ps at worst). The memory clock of that pair arrives 107.9 ps after the
launching registers, behind a long wire after ``max_length9524``, and every
cell on the data path was R already, so the flavour swaps between R and L
had nothing left to slow down. A hold buffer would need a new route, and the
try on a scratch copy stood at 141 router violations after two passes of
about 20 minutes each.

The kit's SRAM flavour is slower than R and has the same outline and pins,
so a swap keeps every wire. In the kit's GDS the SRAM BUFx2 differs from
its R twin only by the SRAM threshold layer, whose one rule in the deck
forbids overlap with the LVT and SLVT layers. The eco stage now reads the SRAM flavour's buffers and
inverters and, after the later-launch step, runs the hold swap passes once
more from R to SRAM with the level's hold margin (10 ps). An SRAM BUFx2 is
about 4 ps slower at SS for every picosecond it gains at FF (``place8176``:
+10.1 ps hold at FF, -42.0 ps setup at SS), so a cell is swapped only where
it keeps 100 ps of setup slack.

The top was built on the committed partition views. Cells on port paths
therefore keep their flavour, and so do the other loads of those paths'
nets, whose pin capacitance would move the views' arcs. A first version
without that rule swapped 133 cells, and 121 of them lay on port paths or
loaded their nets. It changed every Liberty view, for example the setup
constraint of ``cmd_class[3]`` from -141.5 to -133.1 ps at SS, and input pin
capacitances fell by 0.023 fF where the port buffer had been swapped. With the rule the stage swaps 31
cells, all BUFx2::

   eco: 6 cells to the L flavour for setup
   eco: 65 cells to the R flavour for hold
   eco: 0 clock buffers to the R flavour for a later launch
   eco: 31 cells to the SRAM flavour for hold
   eco: 0 drivers to the L flavour for slews

On ``wchain_data_out[7]`` only ``place8176``, the last buffer before the
memory pins, could change, since ``place8177`` loads the net of the port
path. The path keeps 6.8 ps of hold in the flow and in sign-off.

After the SRAM swaps the timer reported a worst setup slack of -469.0 ps
and a TNS of -908.9 ps. The endpoint behind it, ``command_sideband[17]``'s
SI pin, read +984.7 ps, no endpoint pin had a negative slack, and the
worst path report gave +19.2 ps. The stage now marks the arrivals invalid
after the swaps, and the report then reads +19.2 ps, as the finishing stage
does. The repaired database is the same byte for byte.

The other flows that read the partition's cells now read the SRAM buffers
too: the finishing stage (timing, the SRAM LEF in the KLayout technology and
the SRAM GDS in the merge), the views, the hand-off constraints, flat
timing and the netlist bench. The SLVT share check counts the SRAM flavour
apart, and still fails on a bad input (66.4% SLVT on a scratch database with
R cells swapped to SL).

Results
=======

.. list-table:: Flow's own extraction (``5_4_eco.rpt`` after the swaps, ``6_final.rpt``)
   :header-rows: 1

   * - Figure
     - Seventh run
     - With SRAM swaps
   * - setup WNS / TNS at SS
     - +19.2 / 0 ps
     - +19.2 / 0 ps
   * - hold WNS at FF
     - -5.8 ps
     - -5.8 ps
   * - hold TNS at FF
     - -25.0 ps
     - -16.6 ps
   * - ``u_data_a0.u_macro/wd_in[7]`` hold at FF
     - -3.3 ps
     - +6.8 ps
   * - cells swapped
     - 71
     - 102, 31 of them to SRAM

The hold misses that remain in the flow's own extraction are the tag memory
inputs from ``inject_tag`` and ``lookup``, which are port paths and pass in
sign-off, as in the seventh run.

The views written from this layout equal the committed ``views/base`` line
for line (abstract, the three Liberty files and the pin order), as do the
register latencies (289.8, 181.7 and 221.0 ps at SS, FF and TT) and the
constraints written without driving cells.

Sign-off
========

``signoff run signoff/llc_way_group.toml -D revision=base -j 3``, with the
slack row taken out of ``signoff/pending``, ended in::

   SIGNOFF PASS llc_way_group-base: 30 passed; not applicable: frozen, antenna, levels, faults

Its hold lines at FF, the same in the shift mode::

   hold/func/FF: 0.004707 ns (at least 0), wchain_data_out[211]$_DFF_P_/QN to slot_sideband[27]$_DFF_P_/SI
   output_hold/func/FF: 0.052316 ns (at least 0), wchain_data_out[467]$_DFF_P_/QN to wchain_data_out[467]

.. list-table:: Whole sign-off, seventh run against the SRAM swaps
   :header-rows: 1

   * - Check, figure
     - Seventh run
     - With SRAM swaps
   * - verdict
     - SIGNOFF OPEN, 28 passed; open slack
     - SIGNOFF PASS, 30 passed
   * - hold at FF
     - -3.3 ps (4 endpoints)
     - +4.7 ps
   * - ``wchain_data_out[7]`` into ``u_data_a0``
     - -3.3 ps
     - +6.8 ps
   * - setup at SS
     - +7.5 ps
     - +7.5 ps
   * - worst slew at SS (at most 320 ps)
     - 303.5 ps
     - 303.5 ps
   * - port registers from the mean at SS (at most 58.8 ps)
     - 41.9 ps
     - 41.9 ps
   * - static drop at SS (at most 1%)
     - 0.71%
     - 0.71%
   * - power at SS
     - 90.08 mW
     - 90.08 mW

The DRC deck ran on 69 of the die's 342 windows, and 12 of them held SRAM
threshold shapes. The equivalence check rests 766 of 8,555 compare points
on random cycles, as in the seventh run.

Own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (final database)
     - 0.0% SLVT, 25.0% L, 0.1% SRAM (31 of 21,456 cells), passed
   * - floorplan targets (placement)
     - 3,748 items, none failed
   * - west, east and south pins against the short outline
     - 2,522 pins, 0 faults
   * - scan shift (placed netlist)
     - 2 chains of 916 cells, 256 bits each, no error
   * - clock tree, with the final SPEF
     - 129.0 ps of skew (at most 58.8 ps), failed as in the seventh run

Not done
========

- The hold margin inside the partition is 4.7 ps at FF, on a scan path that
  no swap may touch because its launching register drives a port. Flat
  timing has read hold inside a block 4 to 6 ps worse than the block alone,
  so the top's flat run may still show misses here. Flat timing and the
  netlist bench need a routed top and were not run.
- The own clock tree check still fails at 129.0 ps of skew.
- Scan shift and the floorplan targets judge the placement, which the swaps
  do not change. The pin comparison used the pin lists of both placements.
- At the top the finishing stage, the views and the hand-off now read the
  SRAM buffers too, so their signatures change and they run again on the
  next build. Their output at the top was not looked at.
