========================================
llc_way_group: first sign-off run (base)
========================================

The routed base partition of the second pass (RTL 61bf26a, flow of commit
2ed267c, both chains stitched) went through a full
``signoff run signoff/llc_way_group.toml``. The verdict is SIGNOFF FAIL: 15
checks passed, 13 failed, and 6 did not apply.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, size, design, placement, bench, corners, coverage, mutants, grid,
       lvs, macros, exceptions, constrained, sdc, routing
     - pass
     - 11,976 of the 44,000 planned cells; bench through the top's four
       partitions; LVS traced metal and vias to the cells' pins (the kit has
       no LVS deck)
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - error
     - the netlist written from the final database does not read: the tag
       memories' write-clock hook names a net and a buffer alike
       (``clkbuf_memory_10_skew_0``)
   * - parasitics
     - fail
     - the same 8 nets of that hook have no parasitics at any corner
   * - slack
     - fail
     - hold -9.2 ps at FF, ``wchain_data_out[9]`` to ``u_data_a0`` write data,
       23 of 5,172 endpoints, 84.9 ps in all; setup +5.0 ps
   * - clocks
     - fail
     - clock pin slew 85.3 ps at TT (at most 60) on 6 write chain registers
   * - electrical
     - fail
     - 9 pins over the 320 ps slew limit at SS (worst 436 ps); ``scan_out[0]``
       and ``scan_out[1]`` have no port buffer, since the chains are stitched
       after the ports are buffered
   * - drc
     - fail
     - 6 markers of M4.S.2 (M4 spacing) at the west edge near y = 46 to 48 um,
       on 69 of the 342 windows that the deck drew
   * - record
     - fail
     - runs/signoff.csv had no row for the partition yet

A second run with ``--record`` gave the same verdicts and wrote the run's 20
main figures to runs/signoff.csv, which only ``signoff run --record`` writes.

Figures of the run: setup slack +0.005 ns, hold slack -0.009 ns, cell area
2,602 um2, wire length 419,660 um.

The mutants check also listed three survivors at this level: the inverted
clock of the compare stage's clock gate (survivor 6), one term of the tag
decoder's single-bit correction (17), and one bit of the initialization
counter's reset value (110). Each needs a better test.

What the run points to, in order: give the hook's nets their own names, buffer
the scan outputs after stitching, and an ECO on the routed database for hold,
slews and the clock pin slews. None of the failures is a fault of the command.
