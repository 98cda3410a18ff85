# Gejiu-LLC bank

Gejiu-LLC is one bank of a chip's 32 MB last-level cache: 128 KB as 128 sets of
16 ways with 64-byte lines, SEC-DED on tags and data, and an HFCA way-partitioning
replacement policy with a private quota for each request class. It takes one
lookup per 1176 ps cycle (850 MHz) and returns every read hit on the east edge
exactly 11 cycles after its request enters on the west edge, so a stream of read
hits delivers 54.4 GB/s. It is built in ASAP7 as a top level `llc_bank` and four
identical hardened way-group partitions `llc_way_group`, with 58 SRAM macros, in
two outlines (`base`, and `short` for the next stepping) from one RTL.

![Placed top level, base outline](runs/llc_bank_base_ends_place.png)

The picture is the top level `llc_bank` after placement in the base outline
(832 x 230 um, the build of commit 9204fd9 on the third partition run's views):
the four partitions in a row, the request and write queue column on the west,
the response and miss queue column on the east, and the replacement unit in
the middle of the 40 um south strip between its two upright register files.
The partition's own placement (third run) is in runs/llc_way_group_base_run3_place.png,
and the routed top (build A) in runs/llc_bank_base_run1_route.png.

## Targets and results

Figures come from the runs named, on the commit given in the last column. SRAM
timing rests on the kit's typical-only memory views, and the top's on the
partition's views, so every slack that includes a memory or a partition is an
estimate.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Response bandwidth, sustained read hits | at least 54.0 GB/s | 54.42 GB/s | `signoff --only bench`, test=workload | 61bf26a |
| Hit latency, west edge to east edge | at most 12 cycles | 11, every hit | `signoff --only bench`, test=workload | 61bf26a |
| Read misses at one lookup per cycle | 1.0 per cycle | 1.000 | test=misses | 61bf26a |
| Writes with dirty victims at the full legal rate | 0.5 per cycle | 0.501 | test=misses | 61bf26a |
| Mutants caught, all modules / control | 85% / 70% | top 30 of 30 / 19 of 20; partition 29 of 30 / 20 of 20 | `signoff --only mutants` | 6fa2fc2, a376d22 |
| Line and branch coverage | 90% | 100% lines, 100% branches (3 of 3 items) | `signoff --only coverage` | 6fa2fc2 |
| No unknown control output after reset | none | none in 399 core cycles | `make four-state` | 61bf26a |
| Partition cells, synthesized | at most 66,000 (1.5 x 44,000) | 12,503 with memories | `make synth LEVEL=llc_way_group` | 72825fa |
| Top cells of its own, synthesized | at most 42,000 (1.5 x 28,000) | 37,625 | `make synth LEVEL=llc_bank`, build B | 6fa2fc2 |
| Partition placed setup WNS, SS 0.63 V 100 C | at least -60 ps at placement | +28.7 ps base, +30.9 ps short placed; +11.0 and -71.5 ps at global route | runs/llc_way_group_place.rst | 72825fa |
| Partition global route overflow | 0 | 0 (base and short) | runs/llc_way_group_place.rst | 72825fa |
| Partition utilization | 50% base, 55% short | 49.8%, 54.9% | runs/llc_way_group_place.rst | 72825fa |
| West, east and south pins of both outlines | identical | identical, 2,522 pins | `make check-pins LEVEL=llc_way_group` | 72825fa |
| Top placed setup WNS | at least -60 ps | +16.3 ps after detailed placement (build B, RTL 6fa2fc2); +12.8 ps for build A (RTL 61bf26a) | runs/llc_bank_route.rst | f776cef, 1c9798a |
| Scan shift through every chain | no miss | none: 2 partition chains (third partition run), 20 top chains through the partitions (top placed on its views), 256 bits compared on each | `make scan-shift`, runs/scan.rst | 01dfaef, 9204fd9 |
| Partition clock tree | skew at most 59 ps | 123.6 ps over registers and memories (insertion 259.5 to 383.0 ps, extracted), missed | `make check-clock-tree`, third partition run | 01dfaef |
| Top clock tree | spread at most 59 ps over the bank | 160.8 ps over the bank, routed and extracted (top registers 667.0 to 758.3 ps, skew 91.3 ps; partition means 19.0 to 43.7 ps after the top's; the partition's own 123.6 ps inside), missed | `make check-clock-tree LEVEL=llc_bank`, build A, runs/own_checks.rst | 1c9798a |
| SLVT share | at most 25% of cells | 0% partition (routed, third run), 2.4% top (routed, build A) | `make check-vt` | 01dfaef, 1c9798a |
| Static IR drop | 1.0% partition, 2.0% top | partition 1.13% (VSS; VDD passes), missed; top 5.37% on VSS in the ir check's log (no verdict; VDD not run), build A | `signoff run`, ir, third partition run; runs/llc_bank_route.rst | 01dfaef, 1c9798a |
| Partition routed, extracted, SS / FF | setup and hold met | -19.2 ps setup, -3.6 ps hold in the flow; -35.1 ps setup (clock gate enable from `cmd_write`), hold met in sign-off; 0 router violations after 7 passes | runs/llc_way_group_signoff.rst, third run | 01dfaef |
| Top routed, extracted, SS / FF | setup and hold met | build A: 0 router violations after 7 passes; -290.9 ps setup, -129.5 ps hold in the flow (no timing repair) | runs/llc_bank_route.rst | 1c9798a |
| Flat timing across the partitions, extracted | setup and hold met | SS: -301.7 ps setup, -132.6 ps hold; FF: +172.1 ps setup, -68.4 ps hold; every path across a partition boundary meets hold at FF (worst +34.6 ps); build A | `make flat-timing`, runs/own_checks.rst | 1c9798a |
| Top channels to the columns | at most 10 um | 8.0 um west, 8.0 um east (routed, build A) | `make check-channels LEVEL=llc_bank` | 1c9798a |
| Sign-off at every level | SIGNOFF PASS | partition SIGNOFF FAIL on a stale pending row (22 checks passed, 4 open in signoff/pending; the row is now removed); top, build A: 17 checks and DRC passed, structure, electrical and slack failed, nine checks without a verdict (routing and IR logs show misses) | runs/llc_way_group_signoff.rst, third run; runs/llc_bank_route.rst, build A | 01dfaef, 1c9798a |

## Status

Closed: specification, interface and review (R1 to R17); protocol and pipeline
models; RTL of every unit; the self-checking testbench (eleven runs, about 2 s
together); mutants and coverage; the four-state run; trial synthesis of both
levels; placement of the partition in both outlines and of the top in the base
outline within 5% of the period; scan chains stitched at both levels and
shifted in simulation; the top routed to GDS with the partitions' layout
(build A: no router violations, sign-off DRC and LVS passed); flat timing
across the partitions on extracted wires; CI (function checks with line and
branch coverage, partition placement with its floorplan, SLVT and scan
targets, the four-state run, early sign-off checks of both levels).

Open (each miss stands in signoff/pending):

- The partition (third run, flow of commit 01dfaef, RTL 61bf26a) is routed
  with 0 router violations, finished and signed off as far as SIGNOFF FAIL
  with 22 checks passed; the one failure is that nothing fails under the
  old DRC row any more (the row is now gone), and four stay open
  (runs/llc_way_group_signoff.rst, third run): setup -35.1 ps at SS on
  `cmd_write` into a clock gate enable (28 endpoints), one clock pin at
  115.6 ps at TT, 10 slew pins up to 373 ps at the output port buffers, and
  static drop 1.13% on VSS (VDD passes). The six M4 spacing markers of the
  second run are gone. The slews and the clock pin slew wait for a post-route
  repair that keeps the unchanged wires (`make eco` rerouted everything and
  came out worse, runs/llc_way_group_eco.rst). The partition was built in a
  separate checkout at 01dfaef; the clock tree and routing scripts changed
  afterwards only by options that default to the old behaviour, and the clock
  tree stage of the present script rebuilds the same database, but `make`
  will run the partition's clock tree and route again from their changed
  scripts.
- The top is routed (runs/llc_bank_route.rst). Build A (floorplan to route at
  commit 1c9798a, RTL 61bf26a; finishing stage of commit 893f39c) routed with
  0 router violations after 7 passes and has a GDS with the partitions' layout
  merged in. It has no timing repair: extracted, setup is -290.9 ps (the
  partitions' results into the replacement unit, where the top's logic takes
  1,178 ps of the 900 ps it is given) and hold -129.5 ps (inputs and scan
  inputs against registers that sit later than the mean on routed wires).
  Its sign-off (runs/llc_bank_route.rst) passed 17 checks, failed
  structure (unused port bits, now listed), electrical (24 slew pins, 12
  unbuffered scan inputs) and slack, and its DRC and the remaining checks
  ran in runs of their own: DRC passed (387 of 1,932 windows drawn), and
  the run of the rest had no verdict when the session ended, though its
  logs show 19 routing markers over the replacement unit and a static drop
  of 5.37% on VSS (at most 2%). The own checks on build A: flat timing -301.7 ps setup and
  -132.6 ps hold at SS, -68.4 ps hold at FF, with every path across a
  partition boundary meeting hold at FF; clock tree 160.8 ps over the bank
  (top skew 91.3 ps); channels 8.0 um; SLVT 2.4%.
- Build B (RTL 6fa2fc2, flow of commit f776cef) repairs hold in the clock
  tree stage without clock reconvergence pessimism removal, which cut one
  incremental timing update from 1.7 to 6.7 s to 0.08 to 0.26 s: hold after
  the tree -99.1 ps with a total of -2,563.6 ps (-99,261.2 ps on build A).
  Setup was -81.4 ps after the tree and -252.4 ps at global route; setup
  repair is still off at the top, since its moves each wait for a full
  update of required times, and any repair on global route wires routes
  every change again at once. Build B's detailed routing was stopped
  after its first pass (21,864 violations), to give the cores to build A's
  sign-off, so build B has no routed database.
- The port buffers on the 12 stitched scan inputs (commit ab8dbeb) and the
  top's list of unused port bits (commit cc89cd5) came from build A's
  sign-off and enter with the next top build; the structure check passes on
  build A's netlist with the list.
- The own clock tree checks miss their 59 ps target: 123.6 ps in the
  partition (third run), 160.8 ps over the bank on build A.
- The RTL is not frozen. The top's clock gate enables no longer see
  `miss_ready` (commit 6fa2fc2), but the partition's `cmd_write` into its
  command register's clock gate still misses setup by 35.1 ps, and the top's
  result paths into the replacement unit miss by about 250 ps at global route
  without repair. Whether these call for RTL changes is not settled until
  setup repair runs at the top.
- Mutants: at the top, `!is_read` in the writeback term of the delay line
  survives (only an allocation can set it, so no port shows it); in the
  partition, the inverted clock of the compare stage's clock gate survives (it
  changes the read chain's tag only on lookups that no writeback follows).
- The top's synthesized cell count (37,625) is above the planned 28,000 but
  under the 1.5x bar.

## Building and checking

Tools: the `signoff` command (the project's sign-off; its verdict SIGNOFF PASS
is the only sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
KLayout, jq, and rumur for the models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

    make place LEVEL=llc_way_group REVISION=base   # synthesis, floorplan, grid, placement
    make place LEVEL=llc_way_group REVISION=short
    make views LEVEL=llc_way_group REVISION=base   # clock tree, route, finish, views
    make eco LEVEL=llc_way_group REVISION=base     # post-route repair (not in the build, see runs/llc_way_group_eco.rst)
    make signoff REVISION=base                     # both levels to GDS, sign-off, own checks
    make place LEVEL=llc_bank REVISION=base        # reads the partition's views
    make scan-shift LEVEL=llc_way_group            # own checks: scan shift, four-state run,
    make four-state                                # SLVT share, channels, clock trees,
    make check-vt check-floorplan LEVEL=...        # flat timing
    make model                                     # message and pipeline models (rumur)
    bash .ci/run                                   # the checks run on every landing
    signoff run signoff/llc_bank.toml --only lock,design,bench,mutants,coverage

A stage reruns when the content of its inputs changes. Results go to `build/`,
which should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three memory macros and the clock gate |
| `tb/` | testbench and reference model, four-state bench, scan cell models |
| `model/` | Murphi models of the messages and the pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | own checks: floorplan targets, pin comparison, four-state run, SLVT share, channels, clock trees, flat timing, scan shift |
| `doc/` | specification, interface, review, integration notes, models |
| `runs/` | run records, pictures and the table of runs |
