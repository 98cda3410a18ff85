=================================================
Partition, base outline: seventh run (frozen RTL)
=================================================

The seventh run builds the base partition again from the clock tree stage,
on the RTL frozen at 90fe1c7 and the sixth run's placement, on four threads.
Synthesis, the floorplan, the grid and placement were not run again. Their
inputs differ from the sixth run's only in ``flow/common.tcl`` (a proc for
the global router's layer adjustments and a spare layer that only the top
sets), in the one line of ``flow/place.tcl`` that calls that proc, and in
the routing margin below, which no stage before routing reads. Their
signature files were rewritten to the sums of the committed Makefile and
their outputs touched, so make took the clock tree stage as the first one to
run. Pins did not move. The rebuilt abstract and pin order equal the sixth
run's line for line.

Causes and fixes
================

Scan path behind a far-register buffer
--------------------------------------

The sixth run's worst hold path ran from ``rchain_data_out[378]`` into
``rchain_data_out[380]/SI``. The two registers sit 0.6 um apart, but the
clock tree hook had found the first one more than 30 um from its own leaf
buffer (39 um once that buffer had moved) and given it a BUFx8 of its own,
hung on the level above and driving that one register. That buffer switched
57 ps before the neighbouring leaf at SS (269.2 against 326.3 ps), and the
routing stage's hold repair left the path at -22.2 ps with two buffers on
the scan net.

The hook now judges far registers from each leaf buffer's final place, once
every leaf has moved, and a register still more than 30 um away joins the
nearest leaf of its own branch within reach (the same clock gate or port
above, through buffers only), as long as that leaf's net has at most 20
pins. Only a register with no such leaf gets a buffer of its own. In this run 10
registers joined a neighbouring leaf and one buffer remains, on
``rchain_valid_out``, which arrives after the mean. ``rchain_data_out[378]``
now shares the leaf of ``rchain_data_out[380]``, and no scan path is among
the hold misses::

   clock leaves: 9 drivers moved to their registers, 10 far registers on a neighbouring leaf, 1 buffers for far registers

Port buffer of ``wchain_data_out[18]``
--------------------------------------

In the sixth run this pin read 338.1 ps of slew in the routing stage's own
report, so it was already over the limit on global route wires. The stage's
last setup step had left it there. The step lists before it show no slew
miss after the second slew step and one after the setup step that followed,
which resized 29 cells and removed a buffer, and no step checked slews after
it. Detailed routing then took the pin to 418.7 ps, about a quarter more than
the global route estimate, at the end of a 134 um wire from ``wire12011`` at
(57.3, 0.8) um to the port buffer at (177.2, 15.7) um.

The routing stage now repairs slews and then hold once more after its last
setup step, before the final legalization. The partition's slew margin on
global route wires goes from 15% to 25%, which covers the growth seen on that
wire. Sign-off finds no pin over the limit, and the worst is ``output2469/A``
at 303.5 ps at SS.

Hold misses that remain
-----------------------

Four write chain paths into ``u_data_a0`` and ``u_data_b0`` still miss hold
at FF by 1.2 to 3.3 ps, from ``wchain_data_out[7]`` and ``wchain_data_out[58]``.
The memory clock of that pair passes a long wire after ``max_length9524``, and
since wire delay does not shrink at FF the memories are clocked 107.9 ps
after the launching registers there (277.6 against 169.7 ps in sign-off).
The path cells are R already, and the eco stage's later-launch step made
no swap for them. These are the same family as
the sixth run's misses into ``u_data_a3`` and ``u_data_b3``. The inject and
lookup paths into the tag memories read up to -5.8 ps in the flow's own
extraction and pass in sign-off.

A hold buffer after routing
---------------------------

The sixth run's try at a route that keeps the other wires first routed the
whole partition globally again and then ran the detailed router, whose first
pass stood at 398,462 violations at 30%. We repeated the edit on a scratch
copy of this run's repaired database with an incremental global route only.
Two BUFx2 went in front of the four failing memory pins, the four changed
nets lost their wires, and ``global_route -start_incremental`` and
``-end_incremental`` routed just those nets, so every other net kept its
stored guide. The detailed router, with the routing stage's layers, ended
its first pass at 156 violations (62 at 30%) and its second at 141. Each
pass took about 20 minutes on four threads, and the try was stopped in its
third pass, so whether it ends clean and what the buffers give in sign-off
were not seen. The new guide of every net looks like the cause of the
earlier blow-up, although the earlier try was not repeated to prove it. The
slow fall after the first pass is the next thing to look at. The eco stage
was left without buffers in this run.

Results
=======

.. list-table:: Stages of the seventh run (flow's own parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Time
   * - clock tree (``5_cts.rpt``)
     - +16.4 / 0
     - -12.0 (TNS -36.1)
     - 2.8 min
   * - global route, before repair
     - -33.9 / -164.5
     - -40.8 (406 endpoints)
     - 7.5 min
   * - global route, after repair and legalization (``5_2_global_route.rpt``)
     - -5.2 / -5.2
     - -13.1 (TNS -89.0), tag memory inputs
     - 19 min
   * - routed and extracted (``5_4_eco.rpt``)
     - -18.6 / -20.3
     - -5.8 (TNS -28.2)
     - 70 min detailed route, 0 violations
   * - after the flavour swaps (``5_4_eco.rpt``, ``6_final.rpt``)
     - +19.2 / 0
     - -5.8 (TNS -25.0)
     - 1 min, 71 swaps

The new repair steps on global route wires::

   setup, again                after    setup    25.4      0.0   0   hold  -48.5   -175.5  12   slew   0
   slew and capacitance, last  after    setup    25.4      0.0   0   hold  -48.5   -175.5  12   slew   0
   hold, again                 after    setup    25.4      0.0   0   hold  -27.7   -115.9  10   slew   0

Register clock latency in the hand-off views, which the top's tree balances
to:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sixth run
     - Seventh run
   * - SS
     - 287.3 ps
     - 289.8 ps
   * - FF
     - 180.2 ps
     - 181.7 ps
   * - TT
     - 219.2 ps
     - 221.0 ps

The committed views under ``views/base`` are this run's. The abstract and
the pin order are unchanged, and only the three Liberty files differ.

Sign-off
========

The whole run (``signoff run signoff/llc_way_group.toml -D revision=base -j 4``,
with this run's views committed and ``signoff/pending`` as in this change)
ended in::

   SIGNOFF OPEN llc_way_group-base (not signed off): 28 passed; open: slack;
   not applicable: lock, frozen, antenna, levels, faults

The line of the open check, the same in the shift mode::

   fail hold/func/FF: -0.003321 ns (at least 0), wchain_data_out[7]$_DFF_P_/QN to
        u_data_a0.u_macro/wd_in[7]; 4 of 5172 endpoints miss, by 0.008399 ns in all

Setup met with +7.5 ps at SS, from ``inject_tag[6]`` into
``u_tag_way3.u_macro/wdata_in[45]``. The electrical check passes with no pin
over its slew limit, and its row is gone from ``signoff/pending``. The slack
row carries this run's figures.

A first whole run on the same layout, with the old electrical row still in
``signoff/pending``, ended in SIGNOFF FAIL with 27 passed, because that check
failed on the row alone (nothing failed under it). Its figures equal the
second run's. In both runs the equivalence check passed with 766 of 8,555
compare points (the tag memories' write data among them) settled by 20,000
random cycles rather than a proof, and the DRC deck ran on 69 of the die's
342 windows.

Before and after
================

.. list-table:: Whole sign-off, sixth run against seventh run
   :header-rows: 1

   * - Check, figure
     - Sixth run
     - Seventh run
   * - verdict
     - SIGNOFF OPEN, 26 passed; open slack, electrical
     - SIGNOFF OPEN, 28 passed; open slack
   * - setup at SS
     - +7.6 ps
     - +7.5 ps
   * - hold at FF
     - -15.9 ps (7 endpoints, 22.3 ps in all)
     - -3.3 ps (4 endpoints, 8.4 ps in all)
   * - pins over 320 ps of slew at SS
     - 1, 404.8 ps
     - 0, worst 303.5 ps
   * - clock pin slew at TT (at most 60 ps)
     - 30.1 ps
     - 30.6 ps
   * - port registers from the mean at SS (at most 58.8 ps)
     - 47.9 ps
     - 41.9 ps
   * - static drop at SS (at most 1%)
     - 0.84% on VDD, 0.63% on VSS
     - 0.71% on VDD, 0.68% on VSS
   * - power at SS
     - 90.1 mW
     - 90.1 mW
   * - wire length
     - 426,008 um
     - 426,946 um
   * - own clock tree check, extracted (at most 58.8 ps)
     - 120.5 ps
     - 129.0 ps (registers from 296.4 ps, memories 322.1 to 425.3 ps)

Not done
========

- Hold stays open on four write chain paths into ``u_data_a0`` and
  ``u_data_b0`` (-3.3 ps at FF, 8.4 ps in all). The hold buffer route that
  keeps the other wires was tried on a scratch copy only and stopped in its
  third pass at 141 violations, so its end state and its effect on the
  sign-off are unknown.
  The eco stage in this change has no buffer step.
- The own clock tree check fails at 129.0 ps of skew (120.5 ps in the sixth
  run). The registers start later now (296.4 against 287.4 ps), but the
  memories end later too (425.3 against 407.9 ps, ``u_data_a0``). The memory
  branch and its stated offset were not worked on.
- The register clock latency of the views rose by 2.5 ps at SS, and the top
  was not built on the new views.
- The own checks ran by make in this build folder: ``make check-pins`` (2,522
  pins, 0 faults, with the short outline placed again for it),
  ``make scan-shift`` (2 chains of 916 cells, 256 bits each, no error),
  ``make check-vt`` (0% SLVT), ``make check-floorplan`` (3,748 items, none
  failed) and ``make check-clock-tree`` with the final SPEF (fails, above).
  Scan shift and the floorplan targets judge the sixth run's placement,
  which this run reuses. Flat timing and ``make netlist-bench`` need a
  routed top and were not run.
- Whether the new steps of the routing stage change the top's run was not
  tried. At the top they add one more slew repair and one more hold repair
  before the final legalization.
- The short revision was placed for the pin comparison only.
