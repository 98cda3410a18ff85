========================================
llc_bank: build G, on the frozen RTL
========================================

Build G is the top in the base outline on the RTL frozen at 90fe1c7, read
with the partition's sixth-run views (register clock latency 287.3 ps at
SS), from synthesis to the routing stage at commit 5772a93's flow.
Synthesis, placement and the tree ran on 8 threads, the routing stage on
11, beside a partition run on 4.

Port buffer below a partition
=============================

The first try (flow of a13be97) placed at -102.5 ps and ended the tree at
-163.8 ps, all of it on one path::

   u_way_group2/scan_out[1] (llc_way_group)   566.5   926.7
   output2762/A (BUFx12f_ASAP7_75t_SL)    50.4   977.2   slew 230.8
   scan_out[5] (out)                     355.4  1371.8   slew 1073.1
   slack (VIOLATED)                             -163.8

The pin ``scan_out[5]`` is on the north edge at x = 490.8 um, straight above
the partition's scan pins at 491.5 um. Its port buffer is put in the first
row below the partition at the pin's x, but the placed database had it at
(589.9, 45.1) um in the channel east of the partition, and its port wire ran
back 100 um along the strip before climbing on M7 (62.5 fF). It was the only
one of the 125 north port buffers more than 5 um from its pin, and build
F2's placement had it in place; which placement step moved it was not traced. The buffers below a partition now stay fixed at their
place and size through every stage (commit 16d1761, review row R36). Build
G's second try placed at -56.3 ps with every north port buffer at its pin.

Hold between the tree and the global route
==========================================

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps), endpoints
     - Cells
   * - tree built and balanced (175 branches 620.1 to 644.0 ps at SS)
     - -128.5
     - -74.6, 3,680
     - 56,554
   * - setup repair, resizing only
     - +17.5
     - -74.6
     - 56,560
   * - hold repair to 30 ps
     - +8.3
     - -40.8, 163
     - 71,331
   * - global route, 20% derating, 38 overflow
     - -150.4
     - -55.5, 218
     - 71,331
   * - slew repair, setup repair
     - +9.8
     - -45.9, 185
     - 71,364
   * - hold repair below zero
     - +5.6
     - +0.1, 0
     - 71,682
   * - slew and setup again, legalized and routed
     - +12.5
     - +0.1, 0
     - 71,691

Hold is judged with clock reconvergence pessimism removal and setup repair
without it, as the flow's repair steps describe. The tree stage's hold
repair stopped with 163 endpoints short, most of them scan inputs whose
capture clock reaches the flip-flop about 60 ps after the launch at FF
(``lookup_tag[27]`` into ``u_write_queue.entry[1296]/SI``: 342.4 against
404.4 ps). The two worst carry one hold buffer each, and why the repair
stopped there was not traced. These are the
leaf skews that the top's tree still leaves (review row R26).

At 10 ps the routing stage's hold step had 1,258 endpoints to repair at the
rate measured in the scratch stage, about an hour; it was stopped and the
stage now repairs below zero only (commit 5772a93), which took 185
endpoints and 318 buffers in under eight minutes.

Detailed route and extraction
=============================

The detailed router ran its 25 passes in 192.6 minutes at 11 threads::

   pass        0       1      2      3    4    5    6    7    8    9   10   11   12 .. 24
   violations  29,901  8,465  7,666  1,419  570  297  217  154  115  80   39   32   17 to 21

The first pass took 37.9 minutes and the second 42.1 (a CI run shared the
machine for part of it). The 20 violations left are shorts on M6 where
wires of the channels run into the partitions' edge, against the M6 supply
shapes of the partitions' abstract (x = 410.016 um at y 51.4 to 51.9 um, the
west edge of ``u_way_group2``, and x = 773.8 um at y 170 to 181 um, the east
edge of ``u_way_group3``). They stayed from pass 13 on. Sign-off DRC has not
judged them.

The finishing stage (4 minutes) merged the partition's sixth-run layout and
extracted the top. Its report at SS and FF::

   worst slack max -55.0    tns max -531.7
   worst slack min -37.9    tns min -4196.6
   u_replacement.owner_q[28] -> cmd_read[2]               -55.0
   u_replacement.owner_q[39] -> result_wb_override        -49.6
   lookup_tag[30] -> u_write_queue.entry[2017]/SI (FF)    -30.7   clocks 342.3 / 429.7 ps
   max slew: 29 pins, worst _55413_/B2 387.5 ps

Setup lost 67.5 ps between the global route estimate and extraction, on the
replacement unit's decision paths into the command registers. The hold
misses are scan inputs of the write queue whose clock arrives up to 88 ps
after the launching register at FF, the same leaf skew that the tree stage
could not repair. Neither the scripted repair on routed wires nor a
sign-off run was made on this build.

A partial sign-off run on build G (``--only slack,electrical,clocks``, six
jobs) was stopped after 37 minutes for the landing, before it printed its
verdict and before the clock checks reported. The lines it had printed give
the same paths as the flow's extraction::

   fail setup/func/SS: -0.055016 ns, u_replacement.owner_q[28]/QN to cmd_read[2]/D; 40 of 26112 endpoints miss
   fail hold/func/FF:  -0.030736 ns, lookup_tag[30]/QN to u_write_queue.entry[2017]/SI; 129 of 26110 endpoints miss
   fail hold/func/SS:  -0.015512 ns, the same path; 4 endpoints
   fail slew/func/SS:  29 pins over; worst _55413_/B2 0.3875 ns (at most 0.32)

The shift mode reads the same figures. The top's pending rows still
describe build A, so these stand as failures of that run, not as open items.
