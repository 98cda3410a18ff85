====================================================================
Partition, short outline: the last hold miss and three clock pins
====================================================================

The short outline's clean make (6 threads, flow of 273fdf3) routed with 0
router violations, and its sign-off run failed on two items:

- hold at FF, -0.5 ps on 2 of 5,172 endpoints: ``wchain_data_out[98]``'s
  QN into ``wd_in[90]`` of ``u_data_a0`` and ``u_data_b0``;
- clock pin slew at TT, 64.2 ps (limit 60) at ``decide_sideband[91]/CLK``,
  3 of 1,832 pins.

Both were made again on this machine from a clean make (same figures: 147
swaps in the eco stage, -0.5 ps hold left in the flow) and read in a scratch
session on its final database.

Causes
======

Hold. The path runs ``wchain_data_out[98]/QN``, ``hold13589`` (BUFx2, R),
``_19469_`` (INVx3, R), ``place7582`` (BUFx2, R) and ``place7581`` (BUFx2,
already SRAM) into the two memories' ``wd_in[90]``, with 723 ps of setup
slack. The register also drives the port ``wchain_data_out[98]``, so the first
two cells lie on a port path and ``place7582`` loads that path's net. The eco
stage keeps all three for the top's sake, and the SRAM pass had nothing left
to swap.

Clock slew. The leaf ``clkbuf_4_11_0_decide_clk`` (BUFx12, L) at (107, 19)
drives seven sinks. Four of them lie 13 um west, at (94..95, 16..21), and
the routed wire to them has about 1.8 kohm in series (segments of 663, 381
and 308 ohm in the SPEF): 15.6 ps at the near sinks, 62.9 to 64.2 ps at the
far ones at TT. A sibling leaf under the same parent net,
``clkbuf_4_14_0_decide_clk``, stands at (92, 19), 2 um from them. The base
outline's worst clock pin reads 32.4 ps at TT on its final database.

Fixes in the eco stage
======================

- A hold miss still left after the SRAM pass (slack below 0) may swap the
  other loads of a port path's nets from R to SRAM, since no port path runs
  through them. The port path's net then sees the SRAM twin's input pin
  (0.547 against 0.577 fF on a BUFx2 at FF).
- A session at the typical corner lists every clock pin of a register,
  memory or clock gate over 50 ps on the extracted wires. Each listed pin
  moves to the nearest leaf buffer of the same size under the same parent
  net, if that leaf is nearer than its own, and the changed nets are routed
  again (global route in incremental mode, detailed route).

Figures, short outline, eco stage on 4 threads (the earlier stages as made)::

   eco: 100 cells to the SRAM flavour for hold
   eco: 1 loads of port nets to the SRAM flavour for hold
   eco: 148 cells swapped
   eco: decide_sideband\[103\]$_DFF_P_/CLK 62.9 ps at TT, from clkbuf_4_11_0_decide_clk to clkbuf_4_14_0_decide_clk
   eco: decide_sideband\[78\]$_DFF_P_/CLK 63.8 ps at TT, from clkbuf_4_11_0_decide_clk to clkbuf_4_14_0_decide_clk
   eco: decide_sideband\[91\]$_DFF_P_/CLK 64.2 ps at TT, from clkbuf_4_11_0_decide_clk to clkbuf_4_14_0_decide_clk
   eco: 3 clock pins moved to a nearer leaf, router violations 0

The eco stage's own report read +18.6 ps setup and +2.2 ps hold after the
swaps (the moved nets still on their old wires there). The detailed route of
the whole partition after the move took about 40 minutes on 4 threads and
ended with 0 violations.

The dummy load ``clkload55`` on the same leaf also read 65.3 ps; it is no
clock pin and stays where it is.

The first version of the clock list read the slew property through a unit
conversion that it had already had, so every clock net pin stood far over
the limit and the step began to move level-4 buffers of the read chain's
tree between their parents. That run was stopped before its detailed route,
and the list now holds only clock pins of registers, memories and gates.

The base outline went through the changed eco stage too: 102 swaps, no load
swap, an empty clock list, and a repaired database identical to the one
before, so its finish and views did not run again.

Sign-off
========

``signoff run signoff/llc_way_group.toml -D revision=short --record -j 4``
on the renewed final layout (commit 1420a6e's flow):

- slack: setup +11.2 ps at SS (output ``rchain_data_out[133]``), hold
  +0.5 ps at FF (``rchain_data_in[232]`` into ``rchain_data_out[232]``, an
  input port path);
- clocks: worst clock pin 38.9 ps at TT (``wchain_data_out[295]/CLK``), 0
  of 1,832 over; port skew 58.6 ps at SS against 58.8;
- every other item passed except ``rebuilt``, whose committed views were
  those of the earlier layout. The views were renewed from this layout
  (every Liberty arc through the moved clock pins changed, the LEF did not),
  and ``--only rebuilt`` then passed, 5 of 5.

The whole run made again on the renewed views (commit 1420a6e, 4 jobs)::

   SIGNOFF PASS llc_way_group-short: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the same slack and clock figures; its --record wrote the short
outline's figures to runs/signoff.csv.

The hold margin of 0.5 ps at FF is thin: flat timing has read hold inside
a block a few picoseconds worse than the block alone, so the top's flat
run must look at this input path again.

The routed short partition after this eco stage is in
runs/llc_way_group_short_route.png (finishing stage's picture, 178 x 167 um).

Bench on the final netlist
==========================

``make netlist-bench REVISION=short NETLIST="build/llc_bank/synth/1_synth.v
build/llc_way_group/short/6_final.v"`` (the short outline's final partition
netlist inside the top's synthesized one, 508 s)::

   FIGURE response_gbps 54.42
   FIGURE hit_latency_cycles 12
   FIGURE miss_lookups_per_cycle 1.000
   FIGURE writeback_lookups_per_cycle 0.501
   netlist bench PASS
