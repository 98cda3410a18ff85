# Gejiu-LLC bank

Gejiu-LLC is one bank of a chip's 32 MB last-level cache: 128 KB as 128 sets of
16 ways with 64-byte lines, SEC-DED on tags and data, and an HFCA way-partitioning
replacement policy with a private quota for each request class. It takes one
lookup per 1176 ps cycle (850 MHz) and returns every read hit on the east edge
exactly 12 cycles after its request enters on the west edge, so a stream of read
hits delivers 54.4 GB/s. It is built in ASAP7 as a top level `llc_bank` and four
identical hardened way-group partitions `llc_way_group`, with 58 SRAM macros, in
two outlines (`base`, and `short` for the next stepping) from one RTL.

![Routed top level, base outline](runs/llc_bank_base_buildN_route.png)

The picture is the top level `llc_bank` routed, repaired and finished in the
base outline (832 x 230 um; build N, RTL ff5704b, flow commit 4823b24): the
four partitions in a row, the request and write queue column on the west,
the response and miss queue column on the east, and the replacement unit in
the middle of the 40 um south strip between its two upright register files.
The routed partition (seventh run) is in runs/llc_way_group_base_run7_route.png.

**Partition signed off in both outlines; top not yet signed off.** The RTL
is frozen at ff5704b. The base top laid out from it, build N
(runs/llc_bank_build_n.rst), is routed, repaired and finished, and its
hand-off views are under `views/base`. Its whole sign-off run ended in
SIGNOFF FAIL with 26 checks passed, and every check that judges the design passed:
setup and hold are met at every corner in both modes (+19.5 ps setup at SS,
+3.9 ps hold at FF), routing finds no open, short or rule violation, and
DRC (on the command's sample of 387 of 1,932 windows), LVS, the grid,
static IR (1.76% on VSS, 0.90% on VDD), electrical limits, clocks (41.5 ps
worst clock pin slew at TT, 49.7 ps port register skew at SS), power and
the gate simulation of every test on the final netlist, the errors run among
them, pass. What failed: the routing, ir, slack and clocks checks, only
because their pending rows had nothing left under them (this change removes
the rows), and the record check, whose figures were build J's
(runs/signoff.csv; see Status). A whole run on this commit is the next step
to a verdict. The partition was remade from its unchanged RTL with views
byte-identical to `views/base`, and its whole sign-off run ends in SIGNOFF
PASS (30 passed, +7.5 ps setup at SS, +4.7 ps hold at FF); the short
outline's partition run ends in SIGNOFF PASS (29 passed, commit 1420a6e).
The short outline's top was placed and globally routed on the RTL of 90fe1c7
only and has no layout on ff5704b. Figures of this paragraph: commit
4823b24 (flow) on ff5704b (RTL), 1420a6e (short partition).

## Targets and results

Figures come from the runs named, on the commit given in the last column. SRAM
timing rests on the kit's typical-only memory views, and the top's on the
partition's views, so every slack that includes a memory or a partition is an
estimate. Rows marked "earlier RTL" come from builds before the freeze at
90fe1c7 and have not been repeated on it.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Response bandwidth, sustained read hits | at least 54.0 GB/s | 54.42 GB/s on the RTL, on both synthesized netlists, and on the final netlists of both levels of the base outline (build N, RTL ff5704b) | `signoff --only bench`, test=workload; `make netlist-bench` | 4823b24, 635ad5c, 1420a6e |
| Hit latency, west edge to east edge | at most 12 cycles | 12, every hit (RTL and the same netlists) | as above | 4823b24, 635ad5c |
| Read misses at one lookup per cycle | 1.0 per cycle | 1.000 (RTL and the same netlists) | test=misses | 4823b24, 635ad5c |
| Writes with dirty victims at the full legal rate | 0.5 per cycle | 0.501 (RTL and the same netlists) | test=misses | 4823b24, 635ad5c |
| Mutants caught, all modules / control | 85% / 70% | top 30 of 30 / 19 of 20 on the RTL of ff5704b (as on 183620d and 90fe1c7); partition 30 of 30 / 20 of 20 with its own bench, 29 of 30 / 19 of 20 by the top's bench alone | `signoff --only mutants` | ff5704b, 635ad5c |
| Line and branch coverage | 90% | 100% lines (699 of 699), 100% branches (238 of 238) on the RTL of ff5704b | `signoff --only coverage`, CI and the partition's whole run | ff5704b, d5e8124 |
| No unknown control output after reset | none | none in 399 core cycles (RTL of ff5704b) | `make four-state`, CI | ff5704b |
| Partition cells, synthesized | at most 28,500 (1.5 x 19,000) | 12,652 with its 14 memories | `make synth LEVEL=llc_way_group` | 55d62ab |
| Top cells of its own, synthesized | at most 85,500 (1.5 x 57,000) | 39,181 (10,807 flops) on the RTL of ff5704b; 39,193 on 183620d, 38,961 on 90fe1c7 | `make synth LEVEL=llc_bank` | ff5704b, 5d24e84 |
| Partition placed setup WNS, SS 0.63 V 100 C | at least -60 ps at placement | +51.0 ps (sixth run's placement, which the seventh run reuses); -33.9 ps at the routing stage's global route before repair (seventh run). Short outline: +49.8 ps placed, -16.3 ps at global route, no overflow | runs/llc_way_group_run6.rst, runs/runs.rst | 2fc857a, 6dc1093 |
| Partition utilization | 50% base, 55% short | 49.8% base (fifth and sixth runs, detailed placement); 54.9% short (placement on 6dc1093, floorplan targets pass) | `make check-floorplan`, placement report | 55d62ab, 6dc1093 |
| West, east and south pins of both outlines | identical | identical, 2,522 pins (partition placements of both outlines on 6dc1093, and again with the seventh run, 0 faults); north pins of the top compared by `compare_pins.tcl` | `make check-pins` | 6dc1093, 3c4bdd3 |
| Top placed setup WNS | at least -60 ps | -47.3 ps after detailed placement (build N, as build M); -141.2 ps at the placement stage's global route, 14 overflow | runs/llc_bank_build_n.rst | 4823b24 |
| Scan shift through every chain | no miss | partition placement of the sixth and seventh runs: 2 chains of 916 cells, 256 bits each, no miss; top: 20 chains through the partitions on an earlier placement | `make scan-shift` (its script, on the sixth run's placement), runs/scan.rst | 2fc857a, 9204fd9 |
| Partition clock tree | skew at most 59 ps | 129.0 ps over registers (from 296.4 ps) and memories (to 425.3 ps), seventh run, missed (sixth run 120.5 ps) | `make check-clock-tree` | cc57b08 |
| Top clock tree | spread at most 59 ps over the bank | 190.0 ps at SS, extracted (build N): the top's registers 675.6 to 779.8 ps, the partitions' registers to 865.5 ps; missed | `make check-clock-tree`, runs/llc_bank_build_n.rst | 4823b24 |
| SLVT share | at most 25% of cells | 0% partition (final, seventh run with the SRAM step; 25.0% L, 0.1% SRAM); 3.8% top (build N final: 71.9% R, 23.5% L, 3.8% SL, 0.8% SRAM of 65,541 cells) | `make check-vt` | 2c6e4ed, 4823b24 |
| Static IR drop at SS | 1.0% partition, 2.0% top | partition 0.71% on VDD, 0.68% on VSS (seventh run), met; top 1.76% on VSS and 0.90% on VDD (build N, whole sign-off run), met | `signoff run`, ir | 2fc857a, 4823b24 |
| Partition routed, extracted, SS / FF | setup and hold met | seventh run after the flavour swaps with the SRAM step: sign-off +7.5 ps setup at SS, +4.7 ps hold at FF (was -3.3 ps on 4 write chain paths into `u_data_a0` and `u_data_b0`); in the flow +19.2 ps setup, -5.8 ps hold on tag memory input port paths that pass in sign-off; 0 router violations | runs/llc_way_group_hold_eco.rst, runs/llc_way_group_run7.rst | 2c6e4ed |
| Top routed, extracted, SS / FF | setup and hold met | build N, whole sign-off run, func and shift: setup +19.5 ps at SS (`u_replacement.state_owner_q[42]`), hold +15.9 ps at SS, +3.9 ps at FF (`u_miss_queue.g_header[0].header[38]` SI) and +9.4 ps at TT, met; routing check: no open, short or rule violation | runs/llc_bank_build_n.rst | 4823b24 |
| Flat timing across the partitions, extracted | setup and hold met | build N: SS setup -30.5 ps into `u_way_group0` `command_tag[16]`, missed; SS hold +15.9 ps; FF setup +281.4 ps, hold +2.5 ps | `make flat-timing` | 4823b24 |
| Top channels to the columns | at most 10 um | 8.016 um west, 7.984 um east (build N, final layout) | `make check-channels LEVEL=llc_bank` | 4823b24 |
| Sign-off at every level | SIGNOFF PASS | partition, base: SIGNOFF PASS, 30 passed, remade from an empty build folder with views identical to views/base; short outline: SIGNOFF PASS, 29 passed (+11.2 ps setup at SS, +0.5 ps hold at FF). Top, build N: SIGNOFF FAIL, 26 passed; routing, ir, slack and clocks failed only on pending rows with nothing under them (removed), record on figures not yet recorded; every other check passed | runs/llc_bank_build_n.rst, runs/llc_way_group_short_eco.rst | 4823b24, 1420a6e |

## Status

RTL freeze: the RTL is frozen at commit ff5704b. Design review R46 to R50
record its five mends since 90fe1c7: the port outputs that offer or accept a
transfer clear at the assertion of their reset; a core reset no longer makes
the register port repeat or re-acknowledge an access; each set keeps its own
tag loss bit, which its read misses carry; the class field is taken modulo
`NUM_CLASSES`; and a fill into a set that has lost a tag entry is stored as
one uncorrectable codeword (zero payload, check bits 0 and 1 set) whatever
it carried. Each has a test that fails on the RTL before its mend and passes
on ff5704b (the core_reset, reg_reset, errors and model_cases runs, and
`make class-bench` with six classes); the sign-off command's gate simulation
passes every test on build N's final netlists, and `make netlist-bench`
reads 54.42 GB/s, 12 cycles for every hit, 1.000 read misses and 0.501
writebacks a cycle on them. The partition's RTL and ports did not change
since 90fe1c7.

Closed: specification, interface and review (R1 to R50, with the open items
named in their rows); the five RTL mends, each with its failing-then-passing
test; protocol and pipeline models; RTL of every unit; the self-checking
testbench and the partition's own bench; mutants and coverage; the
four-state run; synthesis of both levels; the partition routed to GDS with no
router violations in both outlines, signed off in both (SIGNOFF PASS), with
its hand-off views under `views/base` and `views/short`; the base top
routed, repaired and finished on the frozen RTL (build N), with setup and
hold met in sign-off at SS, FF and TT in both modes, and routing, DRC,
LVS, grid, IR, electrical, clocks and power passing there; its views under `views/base` (the
rebuilt check passes); CI (function checks with line and branch coverage,
partition placement with its floorplan, SLVT and scan targets, the
four-state run, early sign-off checks of both levels).

Open (each miss of a limit stands in signoff/pending):

- Top sign-off verdict: the whole run on build N ended in SIGNOFF FAIL
  only on pending rows with nothing under them (removed here) and on the
  record check; no whole run has been made since those rows went.
- Top record figures: runs/signoff.csv still holds build J's top figures
  (hold -30.9 ps, 13 exceptions on 434 endpoints, 29.973 mW), against
  build N's +3.9 ps, 11 on 374 and 391.3 mW. A run `--only
  slack,power,sdc,exceptions,constrained --record` passed slack (without
  its old pending row) and power, and was stopped by the end of the session
  before its last checks and before it wrote the file.
- Eco stage's router (build N): the routing stage's router ended clean (0
  after 17 passes), but the routed repair's own route (357 delay buffers,
  1,515 nets routed again) ended with 363 markers of its own, mostly spacing
  on M1 to M3 between the miss queue entries' clock nets, which carry the
  tree builder's spacing rule, and the supply rails, that two more routes
  did not mend. The sign-off routing check holds those nets to the LEF's
  spacing and finds no violation, and the router's own checker on the
  written database does not see them; the repair's route still spends two
  extra routes on them (about 50 minutes), and DRT-1231 on a repaired
  endpoint's pin forced one of those.
- Flat timing of build N through the partitions' own netlists: setup
  -30.5 ps at SS into `u_way_group0`'s `command_tag[16]` (total -50.2 ps),
  where the top's sign-off on the partition's views meets setup and the
  partition alone meets its port budget; hold +15.9 ps at SS and +2.5 ps at
  FF (`make flat-timing`).
- Clock trees (own check): the top's spread over the bank is 190.0 ps at
  SS on build N (limit 58.8 ps); its own registers span 104.2 ps, and the
  partitions' registers come 36.4 to 56.8 ps after the top's mean, with the
  partition's own skew at 129.0 ps (registers from 296.4 ps, the memories
  to 425.3 ps). Sign-off timing is met on these trees.
- The 37 port registers that clear asynchronously (R46) and the three reset
  synchronizers are on no scan chain, because no scan flop of the kit has an
  asynchronous reset. The scan shift script checks the chains, not this.
- The core_reset run holds its headers and sends one write beat ahead
  before each core reset, since its random traffic alone left no beat
  waiting for its header with some seeds; all 40 seeds pass. The bench
  does not check which beat is waiting, only that one is.
- Top mutant 93 (`!is_read` stuck at 1 in the delay line's writeback term)
  survives: no state reached through the functional ports has a valid
  writeback with a read opcode, and only a scan load could show it, which no
  bench of the RTL can apply.
- Partition: its worst hold is +4.7 ps at FF in the base outline and +0.5 ps
  in the short (`rchain_data_in[232]` into `rchain_data_out[232]`), thinner
  than the few picoseconds by which flat timing has read hold inside a
  block worse than the block alone (R38).
- A hold buffer on global route wires costs a route update over the whole
  grid, so the top's tree stage repairs hold to 30 ps on placement wires and
  the routing stage repairs below zero only; the eco stage's routed repair
  takes the rest on extracted wires.
- The short top: placed and globally routed on 90fe1c7 only (build A); its
  layout on ff5704b, its hand-off views, the bench on its final netlists and
  release 1.0 wait for the signed-off base top.
- runs/signoff.csv was written by the short outline's partition run of
  commit 1420a6e and not renewed since (the base runs' record item is not
  applicable).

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
