# Gejiu-LLC bank

Gejiu-LLC is one bank of a chip's 32 MB last-level cache: 128 KB as 128 sets of
16 ways with 64-byte lines, SEC-DED on tags and data, and an HFCA way-partitioning
replacement policy with a private quota for each request class. It takes one
lookup per 1176 ps cycle (850 MHz) and returns every read hit on the east edge
exactly 12 cycles after its request enters on the west edge, so a stream of read
hits delivers 54.4 GB/s. It is built in ASAP7 as a top level `llc_bank` and four
identical hardened way-group partitions `llc_way_group`, with 58 SRAM macros, in
two outlines (`base`, and `short` for the next stepping) from one RTL.

![Routed top level, base outline](runs/llc_bank_base_buildJ_route.png)

The picture is the top level `llc_bank` routed in the base outline (832 x
230 um, build J of commit ea83856's flow on the frozen RTL, with the
partition's views from its clean make): the four partitions in a row, the
request and write queue column on the west, the response and miss queue
column on the east, and the replacement unit in the middle of the 40 um
south strip between its two upright register files. The routed partition
(seventh run) is in runs/llc_way_group_base_run7_route.png.

**Partition signed off in both outlines, top not.** The RTL was mended
at 183620d (R46 to R49) and again at ff5704b (R50), where it is frozen
(see Status); build L below is of 183620d. The top laid out again on
ff5704b, build M, is routed with no router violation and, extracted, misses
hold by 25.8 ps at SS and 25.1 ps at FF on scan shift paths (build L: 36.1
ps at FF on the miss queue's header entries); its eco stage's routed repair
(341 delay buffers) meets timing on its estimate (+20.3 ps setup, +5.1 ps
hold) but its route left 314 violations, mostly on the miss queue's entry
clock nets, so it has no clean repaired layout or sign-off run yet
(runs/llc_bank_build_m.rst). The partition's RTL
and ports did not change: remade on commit 742ad4f's flow, it routed with 0
router violations, its hand-off views came out byte-identical to
views/base, and its whole sign-off run ends in SIGNOFF PASS (30 passed,
+7.5 ps setup, +4.7 ps hold; runs/llc_bank_build_k.rst). The top on the
RTL of 183620d is routed but not repaired: build L (build K's placement and
tree, routed with an M7 keep-out over the outer partition edges) reads
+44.5 ps setup, 0.0 ps hold and 0 overflow after the routing stage's
repairs, and its detailed router left 1 violation after 25 passes, none at
the partition edges where build J had 5 shorts. Extracted, it misses hold
by 36.1 ps at FF on the miss queue's header entries, and the eco stage's
routed repair (1,643 delay buffers) stopped in its detailed route with
DRT-1231, so the top on the mended RTL has no repaired layout and no whole
sign-off run yet (runs/llc_bank_build_l.rst). The build J figures
that follow are of the RTL frozen at 90fe1c7. A clean make of the
partition in the base outline on commit 2c6e4ed's flow placed and routed it
with 0 router violations and wrote LEF, Liberty of all three corners and pin
order byte-identical to the committed views/base. Its whole sign-off run
ends in SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels,
faults, record) with +7.5 ps setup at SS and +4.7 ps hold at FF
(runs/llc_way_group_hold_eco.rst); the eco stage of commit 1420a6e leaves
its repaired database byte for byte as it was. The short outline, after
that eco stage's two new steps (a hold swap on a port net's other load, and
three clock pins moved to a nearer leaf), reads +11.2 ps setup at SS,
+0.5 ps hold at FF and 38.9 ps at worst on its clock pins at TT, and
its whole sign-off run ends in SIGNOFF PASS (29 passed; not applicable: frozen,
antenna, levels, faults, record)
(runs/llc_way_group_short_eco.rst); the base outline's whole run was made
again, where the top's levels check finds it (SIGNOFF PASS, 30 passed; the
partition's files as at commit cd0f964). The top is not signed off. Build J's whole sign-off run
(runs/llc_bank_build_j_signoff.rst) ends in SIGNOFF FAIL with 21 checks
passed: setup is met at every corner (+20.3 ps at SS) and no pin breaks an
electrical limit, DRC passes on the command's sample, but hold misses by
30.9 ps at FF on 95 endpoints (miss queue scan inputs driven straight from
a register whose clock comes 90 ps early), one clock pin reads 65.9 ps at
TT against 60, the router's 5 M6 shorts at `u_way_group3`'s east edge fail
routing and lvs, and 101 port buffers below the partitions were left off
the supply nets, which fails grid and keeps ir from counting. The fixes are
in the flow (a routed repair at the end of the eco stage; the finishing
stage connects every cell). Their first, scratch run on build J's routed
database (185 minutes) took hold to +5.2 ps with 229 delay buffers and
left setup at +14.2 ps in the finishing stage's extracted report, but the
router still left 6 violations (one read chain net at the east edge, three
in the strip), and it has no sign-off run. The
short top is placed (-46.1 ps) and globally routed (+40.1 ps setup, 0.0 ps
hold, 14 overflow; runs/llc_bank_short_build_a.rst). The open items are
listed below and in signoff/pending. Figures of this paragraph: commits
273fdf3 (base), 1420a6e (short), aed8314 and ea83856 (build J), 618a115
(its sign-off run), cd0f964 (the partition's second run), aed8314 (the
short top), 263bb0e (build K and the partition remade on this RTL), 54cabf8
(build L), ff5704b and 7fbe11d (build M, on the RTL frozen now).

## Targets and results

Figures come from the runs named, on the commit given in the last column. SRAM
timing rests on the kit's typical-only memory views, and the top's on the
partition's views, so every slack that includes a memory or a partition is an
estimate. Rows marked "earlier RTL" come from builds before the freeze at
90fe1c7 and have not been repeated on it.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Response bandwidth, sustained read hits | at least 54.0 GB/s | 54.42 GB/s on the RTL, on both synthesized netlists, on the partition's final netlist (fifth, sixth and seventh runs of the base outline; the short outline's of 1420a6e) inside the top's synthesized one, and on the final netlists of both levels of the base outline (build J with the partition's clean make) | `signoff --only bench`, test=workload; `make netlist-bench` | 635ad5c, d5e8124, 2fc857a, cc57b08, 1420a6e, 71bbd6d |
| Hit latency, west edge to east edge | at most 12 cycles | 12, every hit (RTL and the same netlists) | as above | 635ad5c, d5e8124, 2fc857a, cc57b08, 1420a6e, 71bbd6d |
| Read misses at one lookup per cycle | 1.0 per cycle | 1.000 (RTL and the same netlists) | test=misses | 635ad5c, d5e8124, 2fc857a, cc57b08, 1420a6e, 71bbd6d |
| Writes with dirty victims at the full legal rate | 0.5 per cycle | 0.501 (RTL and the same netlists) | test=misses | 635ad5c, d5e8124, 2fc857a, cc57b08, 1420a6e, 71bbd6d |
| Mutants caught, all modules / control | 85% / 70% | top 30 of 30 / 19 of 20 on the RTL of ff5704b (as on 183620d and 90fe1c7); partition 30 of 30 / 20 of 20 with its own bench, 29 of 30 / 19 of 20 by the top's bench alone | `signoff --only mutants` | ff5704b, 635ad5c |
| Line and branch coverage | 90% | 100% lines (699 of 699), 100% branches (238 of 238) on the RTL of ff5704b | `signoff --only coverage`, CI and the partition's whole run | ff5704b, d5e8124 |
| No unknown control output after reset | none | none in 399 core cycles (RTL of ff5704b) | `make four-state`, CI | ff5704b |
| Partition cells, synthesized | at most 28,500 (1.5 x 19,000) | 12,652 with its 14 memories | `make synth LEVEL=llc_way_group` | 55d62ab |
| Top cells of its own, synthesized | at most 85,500 (1.5 x 57,000) | 39,181 (10,807 flops) on the RTL of ff5704b; 39,193 on 183620d, 38,961 on 90fe1c7 | `make synth LEVEL=llc_bank` | ff5704b, 5d24e84 |
| Partition placed setup WNS, SS 0.63 V 100 C | at least -60 ps at placement | +51.0 ps (sixth run's placement, which the seventh run reuses); -33.9 ps at the routing stage's global route before repair (seventh run). Short outline: +49.8 ps placed, -16.3 ps at global route, no overflow | runs/llc_way_group_run6.rst, runs/runs.rst | 2fc857a, 6dc1093 |
| Partition utilization | 50% base, 55% short | 49.8% base (fifth and sixth runs, detailed placement); 54.9% short (placement on 6dc1093, floorplan targets pass) | `make check-floorplan`, placement report | 55d62ab, 6dc1093 |
| West, east and south pins of both outlines | identical | identical, 2,522 pins (partition placements of both outlines on 6dc1093, and again with the seventh run, 0 faults); north pins of the top compared by `compare_pins.tcl` | `make check-pins` | 6dc1093, 3c4bdd3 |
| Top placed setup WNS | at least -60 ps | -56.3 ps after detailed placement (build G, sixth partition run's views, M2 estimate, ideal clocks); -135.5 ps at the placement stage's global route, 328 overflow | runs/llc_bank_build_g.rst | 5772a93 |
| Scan shift through every chain | no miss | partition placement of the sixth and seventh runs: 2 chains of 916 cells, 256 bits each, no miss; top: 20 chains through the partitions on an earlier placement | `make scan-shift` (its script, on the sixth run's placement), runs/scan.rst | 2fc857a, 9204fd9 |
| Partition clock tree | skew at most 59 ps | 129.0 ps over registers (from 296.4 ps) and memories (to 425.3 ps), seventh run, missed (sixth run 120.5 ps) | `make check-clock-tree` | cc57b08 |
| Top clock tree | spread at most 59 ps over the bank | branches 620.1 to 644.0 ps at SS on placement wires (build G, 1,061 delay buffers); leaf pairs about 60 ps apart at FF remain among the scan inputs; routed figure only from build A (160.8 ps, earlier RTL), missed | clock tree stage, runs/llc_bank_build_g.rst | 5772a93, 1c9798a |
| SLVT share | at most 25% of cells | 0% partition (final, seventh run with the SRAM step; 25.0% L, 0.1% SRAM); 6.6% top (build J final: 70.6% R, 22.4% L, 6.6% SL, 0.3% SRAM of 64,325 cells) | `make check-vt` | 2c6e4ed, 3e9dd1c |
| Static IR drop at SS | 1.0% partition, 2.0% top | partition 0.71% on VDD, 0.68% on VSS, seventh run, met; top on build I's placement with the new abstract and straps: 2.06% VSS, 1.22% VDD, missed; the same placement with M8 and M9 at 2.0 um: 1.02% VSS, 0.45% VDD, met on a placed top; build J's sign-off run could not count it (101 cells off the supply nets) | `signoff run`, ir; runs/llc_bank_ir.rst | 2fc857a, 83163c2, 71bba4e |
| Partition routed, extracted, SS / FF | setup and hold met | seventh run after the flavour swaps with the SRAM step: sign-off +7.5 ps setup at SS, +4.7 ps hold at FF (was -3.3 ps on 4 write chain paths into `u_data_a0` and `u_data_b0`); in the flow +19.2 ps setup, -5.8 ps hold on tag memory input port paths that pass in sign-off; 0 router violations | runs/llc_way_group_hold_eco.rst, runs/llc_way_group_run7.rst | 2c6e4ed |
| Top routed, extracted, SS / FF | setup and hold met | RTL of ff5704b, build M: 0 router violations after 15 passes; extracted before any repair +12.5 ps setup at SS, -25.8 ps hold at SS and -25.1 ps at FF (scan shift paths; hold TNS -1,144.7 ps); eco stage's routed repair (341 delay buffers): +20.3 ps setup and +5.1 ps hold without the new wires, 314 router violations left, so no routed repaired figure. RTL of 183620d, build L: +44.5 ps setup and 0.0 ps hold on global route wires after the routing stage's repairs (0 overflow); 1 router violation after 25 passes; extracted before any repair -1.1 ps setup at SS and -36.1 ps hold at FF (731 endpoints under 5 ps); the eco stage stopped with DRT-1231, so no repaired figure. Earlier RTL: build J at the routing stage's global route after its repairs: +40.3 ps setup, +0.1 ps hold (72,005 cells, 18 overflow at 20% derating); detailed route 6 violations after 25 passes (188 min at 11 threads); extracted in the eco stage before its swaps: -13.9 ps setup at SS (`cmd_read[1]`, 2 endpoints), -36.5 ps hold (scan inputs of the miss queue), no slew pin listed; after the eco stage's 287 swaps and in the finishing stage +20.3 ps setup at SS, -30.9 ps hold at FF; its whole sign-off run: setup met at every corner, hold -30.9 ps at FF (95 endpoints) and -19.0 ps at TT (19), no slew or capacitance pin, 1 clock pin at 65.9 ps at TT. Build I reached +42.1 ps and 0.0 ps there, and its detailed route was lost. Build G at the routing stage's global route after its repairs: +12.5 ps setup, +0.1 ps hold (71,691 cells, 38 overflow at 20% derating); detailed route left 20 shorts on M6 where channel wires meet the partitions' edge supply shapes after its 25 passes (192.6 min at 11 threads); extracted in the finishing stage -55.0 ps setup (replacement unit `owner_q` into the command registers), -37.9 ps hold at FF, 29 slew pins (worst 387.5 ps). Earlier RTL, build A routed: -290.9 ps setup, -129.5 ps hold | runs/llc_bank_build_m.rst, runs/llc_bank_build_l.rst, runs/llc_bank_build_j.rst, runs/llc_bank_build_j_signoff.rst, runs/llc_bank_build_i.rst, runs/llc_bank_build_g.rst | 7fbe11d, 54cabf8, aed8314, 618a115, 1420a6e, 5772a93, 1c9798a |
| Flat timing across the partitions, extracted | setup and hold met | build J with the partition's clean make: SS +10.8 ps setup, +3.5 ps hold, met; FF hold -30.9 ps (miss queue scan inputs) and -13.4 ps inside `u_way_group1` at a tag memory's write data (the partition alone: +4.7 ps), missed. Earlier RTL, build A: SS -301.7 ps setup, -132.6 ps hold | `make flat-timing`, runs/llc_bank_build_j_signoff.rst | 3e9dd1c, 1c9798a |
| Top channels to the columns | at most 10 um | 8.016 um west, 7.984 um east (build J, final layout) | `make check-channels LEVEL=llc_bank` | 3e9dd1c |
| Sign-off at every level | SIGNOFF PASS | partition, base: SIGNOFF PASS from a clean make, 29 passed (not applicable: frozen, antenna, levels, faults, record), views identical to views/base; short outline: SIGNOFF PASS, 29 passed (+11.2 ps setup at SS, +0.5 ps hold at FF, worst clock pin 38.9 ps at TT). Partition base again for the top's levels check: SIGNOFF PASS, 30 passed. Top, build J: SIGNOFF FAIL, 21 passed; failed grid (101 port buffers off the supply nets), lvs (2 shorts), electrical (a stale pending row only), levels (no partition report where it looked); open routing, ir, slack, clocks, rebuilt | runs/llc_way_group_hold_eco.rst, runs/llc_way_group_short_eco.rst, runs/llc_bank_build_j_signoff.rst | 273fdf3, 1420a6e, cd0f964, 618a115 |

## Status

RTL freeze: the RTL is frozen again at commit ff5704b. It stores every fill
into a set that has lost a tag entry as one uncorrectable codeword (zero
payload, check bits 0 and 1 set) whatever codewords the fill carried
(design review R50); the errors run's fills into four lost sets, with check
bits 0 and 1 inverted or one check or data bit flipped in every codeword,
fail on 183620d and pass on ff5704b. Only the top's write queue and its
connection changed. Commit 183620d mended four
defects of the RTL frozen at 90fe1c7 (design review R46 to R49): the port
outputs that offer or accept a transfer now clear at the assertion of their
reset, a core reset no longer makes the register port repeat or
re-acknowledge an access, each set keeps its own tag loss bit (read misses
of the set carry it, and fills into it are stored as uncorrectable lines),
and the class field is taken modulo `NUM_CLASSES`. A test of the testbench
fails on 90fe1c7 and passes on the mended RTL for each (the core_reset,
reg_reset, errors and model_cases runs, and `make class-bench` with six
classes). The partition's RTL and ports did not change, so its layout and
views stand. Every figure of the top's layout below is of build J on
90fe1c7 unless it names a later build. Commit 90fe1c7 spent the twelfth cycle of latency on
registers beside the replacement unit, because build A's routed top missed
setup by 290.9 ps on the partitions' results into the replacement decision,
and resizing on routed wires stopped at -131.5 ps on the writeback tag
select (design review R18). The earlier freeze at 6fa2fc2 held the
eleven-cycle pipeline. The partition's RTL and ports did not change.

Closed: specification, interface and review (R1 to R50, with the open items
named in their rows); the four RTL mends of 183620d, each with a test that
fails on 90fe1c7 and passes on 183620d, and the mend of ff5704b, whose test
fails on 183620d and passes on ff5704b; protocol and pipeline models; RTL of every unit; the
self-checking testbench and the partition's own bench; mutants and coverage;
the four-state run; synthesis of both levels; the partition routed to GDS on
the frozen RTL with no router violations in both outlines, the short
outline's whole sign-off run (SIGNOFF PASS, 29 passed, commit 1420a6e) and
the base outline's (SIGNOFF PASS, 30 checks passed, seventh run with the eco stage's SRAM step) and its
hand-off views committed under `views/base` and `views/short` (the rebuilt check passes on each); the bench on the partition's final netlist;
placement and clock tree of the top on the frozen RTL; CI (function checks
with line and branch coverage, partition placement with its floorplan, SLVT
and scan targets, the four-state run, early sign-off checks of both levels).

Open (each miss stands in signoff/pending):

- Top on the RTL of ff5704b, build M (runs/llc_bank_build_m.rst, commits
  ff5704b and 7fbe11d): synthesized (39,181 cells), placed at -47.3 ps
  (-141.2 ps and 14 overflow at the stage's global route), clock tree with
  trunk repeaters every 50 um, gate feed groups of 30 um radius and twice
  the minimum spacing on the trunk's 24 nets: +3.6 ps setup and -39.8 ps
  hold on 165 endpoints after the tree stage (11,306 hold buffers), whose
  balancing target rose to 714.5 ps at SS (build K: 653.6 ps). The routing
  stage's global route had 0 overflow, and after its repairs it reads
  +40.3 ps setup and 0.0 ps hold (72,884 cells).
  Run again from the tree database, the stage's detailed router ended with
  0 violations after 15 passes (145 minutes at 14 threads; the stage 184.6
  minutes). Extracted before the eco stage's swaps: +12.5 ps setup at SS,
  -25.8 ps hold at SS (input `scan_in[11]` into a header entry's scan
  input) and -25.1 ps at FF (`miss_data[57]` into
  `u_miss_queue.g_header[4].header[53]` SI), hold TNS -1,144.7 ps (build L:
  -13,809.3). The header entries' clocks now arrive 14 to 26 ps after the
  register that writes them at FF (build L: about 130 ps). The eco stage
  made 201 flavour swaps and put 341 delay buffers before the 319
  endpoints under 5 ps at FF, which its report (changed nets without
  their new wires) puts at +20.3 ps setup and +5.1 ps hold. Its detailed
  route stopped with DRT-1231 in its third pass; the retry routed the
  cell's nets again and ended with 314 violations, 272 of them on clock
  nets of the miss queue's entries (M1 and M2, many against the
  supply rails) that the repair had not taken out. Build M therefore has
  no clean repaired database, finishing stage, views or sign-off run yet.
- Top on the RTL of 183620d, build K (runs/llc_bank_build_k.rst, commit
  263bb0e): placed at -51.7 ps; after the tree -21.0 ps setup and -26.2 ps
  hold on 102 endpoints (the tree stage's hold cap raised to 30%). Build L
  (runs/llc_bank_build_l.rst, commit 54cabf8) takes build K's tree through
  the routing stage with an M7 keep-out over the outer partition edges:
  +44.5 ps setup, 0.0 ps hold and 0 overflow after the stage's repairs, and
  1 router violation after 25 passes (130 minutes at 14 threads), an M3
  spacing between a signal and the grid's via patch in the strip; none at
  the partition edges. Extracted, it reads -1.1 ps setup at SS and -36.1 ps
  hold at FF, with 731 endpoints under 5 ps, mostly the miss queue's header
  entries, whose gated clock branch arrives about 130 ps after the
  registers that write them at FF. The eco stage's routed repair placed
  1,643 delay buffers and stopped in its detailed route with DRT-1231 (no
  access point for `resp_data[175]` SI), so build L has no repaired
  database. The tree and routing stages' estimates put those clocks only
  12 to 30 ps after the launching registers at FF; routed, the register
  branches come out faster and the gate feed branch 69 ps slower than the
  global route estimate. That miscorrelation is the cause to fix before
  the next route. A partial run
  of the sign-off command on a finishing run straight from the routed
  database (without the eco stage, so not a layout to sign off) passes
  structure and crossings on the mended RTL's netlist, and its grid and
  lvs checks find nothing under build J's rows (the supply pins of the
  port buffers, the east edge shorts), so those rows went. The other top
  rows of signoff/pending are still build J's, on 90fe1c7. The same
  partial run passes electrical, and its slack check reads the eco stage's
  unrepaired figures plus one new miss, the output hold of `req_ready` at
  FF (-9.8 ps) from its asynchronously cleared register. Its routing and
  clocks checks did not end before the session's time ran out; the routing
  check's first pass over one tile listed 6 markers in the west column
  that the router had not reported, not yet confirmed. The netlist bench
  (54.42 GB/s, 12-cycle hits) and the gatesim check pass on that layout's
  netlist and the partition's. The eco hook now routes again after
  DRT-1231 (commit cda3e5c), which has not yet run on the top.
- The 37 port registers that clear asynchronously (R46) and the three reset
  synchronizers are on no scan chain, because no scan flop of the kit has an
  asynchronous reset. The scan shift script checks the chains, not this.
- The core_reset run holds its headers and sends one write beat ahead
  before each core reset, since its random traffic alone left no beat
  waiting for its header with some seeds (22 and 34 of 1 to 40 on the bench
  of 183620d); since commit fc92b06 all 40 seeds pass. The bench still does
  not check which beat is waiting, only that one is.
- The east edge shorts of build J (R42): since commit 54cabf8 the routing
  stage keeps M7 off the last micron of the two outer partition edges, and
  build L's router left no marker there. No sign-off run has read a top
  routed so, and build L's one router marker (an M3 spacing in the strip)
  remains.

- Top, build G (RTL 90fe1c7, flow 5772a93, the partition's sixth-run views;
  runs/llc_bank_build_g.rst): placed at -56.3 ps, tree at +17.5 ps setup
  after resizing, and at the routing stage's global route (20% derating, 38
  overflow) +12.5 ps setup and +0.1 ps hold after its repairs. The detailed router ended its 25 passes
  with 20 shorts on M6 where channel wires meet the partitions' edge supply
  shapes (17 to 21 from pass 13 on), and the finishing stage's extraction
  reads -55.0 ps setup at SS, from the replacement unit's `owner_q` into the
  command registers, -37.9 ps hold at FF (scan inputs into the write queue,
  whose clock arrives up to 88 ps after the launch), and 29 slew pins up to
  387.5 ps. A partial sign-off run (slack, electrical, clocks; stopped before its
  verdict and the clock checks) reads the same: setup -55.0 ps at SS on 40 endpoints, hold -30.7 ps at FF on 129,
  29 slew pins. The top has no sign-off run on the frozen RTL yet, and build G was not
  built with the seventh partition run's views or the routing stage's last
  slew and hold steps, which came in after it.
- The global route closed M7 over the partitions until the router got a
  spare M8 (R34), and the routing stage's repairs stalled because every
  incremental route reset the router's options (R35). A hold buffer on
  global route wires still costs a route update over the whole grid (about
  17 a minute), so the top's tree stage repairs hold to 30 ps on placement
  wires and the routing stage repairs below zero only.
- The top's clock tree pads every branch to the partitions' registers
  (620.1 to 644.0 ps at SS on build G, 1,061 delay buffers), and the tree
  stage's hold repair adds 14,771 cells; some scan input pairs still see
  their clocks about 60 ps apart at FF. A common delay ahead of the top's
  register tree and a shorter partition insertion are the next steps (R26).
- Setup families after the top's tree: scan hops of about 750 um between
  the two columns timed in the core cycle, `miss_ready` into the miss
  queue's output gate, the command registers into the partitions, and the
  replacement unit's own paths (runs/llc_bank_route.rst).
- Partition, base: signed off from a clean make (see above). Its worst
  hold at FF is +4.7 ps, on a scan wire from a register that drives a port,
  which no swap may touch; flat timing has read hold inside a block a few
  picoseconds worse than the block alone. Clock tree skew is 129.0 ps in
  the own check (seventh run), with the memories up to 425.3 ps. The views'
  register clock latency is 289.8 ps at SS, and the top has not been routed
  to the end on it (build H was lost to memory, build I at the end of a
  session; build J is routed, and its sign-off run is recorded).
  runs/signoff.csv was not renewed by the base run's --record (its record
  item is not applicable); the short outline's run of commit 1420a6e wrote
  its figures there.
- Static IR at the top: 2.06% on VSS on build I's placement with the
  committed grid; with M8 and M9 at 2.0 um the same placement reads 1.02% on
  VSS and 0.45% on VDD (runs/llc_bank_ir.rst). The routing stage draws that
  grid again before its global route until the grid stage takes the widths
  at the next rebuild from the floorplan; build J's sign-off run could not
  count the routed figure, since 101 of its cells were off the supply nets.
- Top mutant 93 (`!is_read` stuck at 1 in the delay line's writeback term)
  survives: no state reached through the functional ports has a valid
  writeback with a read opcode, and only a scan load could show it, which no
  bench of the RTL can apply.
- Partition, short outline: its worst hold at FF is +0.5 ps, on the input
  port path `rchain_data_in[232]` into `rchain_data_out[232]`, thinner than
  the few picoseconds by which flat timing has read hold inside a block
  worse than the block alone (R38).
- Top, build J (RTL 90fe1c7, flow aed8314 and ea83856, views from the
  partition's clean make; runs/llc_bank_build_j.rst): 7 of 10,704 clock
  pins over 60 ps at TT on placement wires after the tree; +40.3 ps setup
  and +0.1 ps hold on global route wires (18 overflow); 6 router violations
  after 25 passes; after the eco stage's 287 swaps +20.3 ps setup at SS
  and -30.9 ps hold at FF. Its whole sign-off run
  (runs/llc_bank_build_j_signoff.rst) fails on hold (95 endpoints at FF),
  one clock pin (65.9 ps at TT), the router's shorts (routing, lvs), and
  101 port buffers that the placement stage marks do-not-touch, which
  `global_connect` passed over (grid, and ir not counted). The shorts are
  not caused by pins on every track, as first read: the two nets leave
  their pins with a via up to M7 inside the partition's outline and jog
  east on M6 through the partition's edge supply straps, the only rows at
  that edge that no chain pin takes, with the east column's rows 1.1 um
  away. The eco stage now ends with a routed repair (delay buffers before
  each hold endpoint under 5 ps at FF, every net within 3 um of a router
  marker routed again, clock pins over the limit moved to a nearer leaf,
  all in one incremental route), and the finishing stage clears the
  do-not-touch marks before `global_connect`.
- The short top is placed and globally routed (build A): -46.1 ps at
  placement, +40.1 ps setup and 0.0 ps hold after the routing stage's
  repairs, 14 overflow. It was stopped at its detailed route, which does not
  fit in memory beside the base outline's. Its route, its hand-off views, the bench on its
  final netlists and release 1.0 wait for a routed and signed-off top. On
  the base outline's final netlists of both levels (build J) the bench
  reads 54.42 GB/s, 12 cycles for every hit, 1.000 read misses and 0.501
  writebacks a cycle (`make netlist-bench`, PASS). The base top's views of build J are committed under
  `views/base` (the rebuilt check passes on them).

## Building and checking

Tools: the `signoff` command (the project's sign-off; its verdict SIGNOFF PASS
is the only sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
KLayout, jq, and rumur for the models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

    make place LEVEL=llc_way_group REVISION=base   # synthesis, floorplan, grid, placement
    make place LEVEL=llc_way_group REVISION=short
    make views LEVEL=llc_way_group REVISION=base   # clock tree, route, flavour swaps, finish, views
    make eco LEVEL=llc_way_group REVISION=base     # flavour swaps on the routed partition alone
    make signoff REVISION=base                     # both levels to GDS, sign-off, own checks
    make handoff REVISION=base                     # hand-off views of both levels from their final layouts
    make update-views LEVEL=llc_way_group          # copies LEF, Liberty and pin order to views/REVISION
    make place LEVEL=llc_bank REVISION=base        # reads the partition's views
    make scan-shift LEVEL=llc_way_group            # own checks: scan shift, four-state run,
    make four-state                                # SLVT share, channels, clock trees,
    make check-vt check-floorplan LEVEL=...        # flat timing
    make netlist-bench REVISION=base               # workload and misses on the final netlists
    make netlist-bench NETLIST="build/llc_bank/synth/1_synth.v build/llc_way_group/synth/1_synth.v"
    make model                                     # message and pipeline models (rumur)
    make class-bench                               # the class field with six classes
    bash .ci/run                                   # the checks run on every landing
    signoff run signoff/llc_bank.toml --only lock,design,bench,mutants,coverage

A stage reruns when the content of its inputs changes. Results go to `build/`,
which should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three memory macros and the clock gate |
| `tb/` | testbench and reference model, the partition's bench, four-state bench, cell models for scan and netlist runs |
| `model/` | Murphi models of the messages and the pipeline |
| `tests/cases/` | test inputs written for the project: the models' broken copies |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | own checks: floorplan targets, pin comparison, four-state run, SLVT share, channels, clock trees, flat timing, scan shift, bench on netlists |
| `doc/` | specification, interface, review, integration notes, models |
| `runs/` | run records, pictures and the table of runs |
| `views/` | hand-off LEF, Liberty and pin order of each revision, as `make handoff` builds them |
