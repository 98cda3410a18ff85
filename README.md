# Gejiu-LLC bank

Gejiu-LLC is one bank of a chip's 32 MB last-level cache: 128 KB as 128 sets of
16 ways with 64-byte lines, SEC-DED on tags and data, and an HFCA way-partitioning
replacement policy with a private quota for each request class. It takes one
lookup per 1176 ps cycle (850 MHz) and returns every read hit on the east edge
exactly 11 cycles after its request enters on the west edge, so a stream of read
hits delivers 54.4 GB/s. It is built in ASAP7 as a top level `llc_bank` and four
identical hardened way-group partitions `llc_way_group`, with 58 SRAM macros, in
two outlines (`base`, and `short` for the next stepping) from one RTL.

![Placed partition, base outline](runs/llc_way_group_base_place.png)

The picture is the partition `llc_way_group` after placement in the base outline
(178 x 184 um): the tag and check memories in the south band, the eight data
memories above them as four facing pairs, and the logic in the channels.

## Targets and results

Figures come from the runs named, on the commit given in the last column. SRAM
timing rests on the kit's typical-only memory views, so every slack that
includes a memory is an estimate.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Response bandwidth, sustained read hits | at least 54.0 GB/s | 54.42 GB/s | `signoff --only bench`, test=workload | b410852 |
| Hit latency, west edge to east edge | at most 12 cycles | 11, every hit | `signoff --only bench`, test=workload | b410852 |
| Read misses at one lookup per cycle | 1.0 per cycle | 1.000 | test=misses | b410852 |
| Mutants caught, all modules / control | 85% / 70% | 30 of 30 / 19 of 20 | `signoff --only mutants` | b410852 |
| Partition cells, synthesized | at most 66,000 (1.5 x 44,000) | 12,503 with memories | `make synth LEVEL=llc_way_group` | 72825fa |
| Top cells of its own, synthesized | at most 42,000 (1.5 x 28,000) | 28,569 (trial) | trial synthesis | bc68bb3 |
| Partition placed setup WNS, SS 0.63 V 100 C | at least -60 ps at placement | +28.7 ps base, +30.9 ps short placed; +11.0 and -71.5 ps at global route | runs/llc_way_group_place.rst | 72825fa |
| Partition global route overflow | 0 | 0 (base and short) | runs/llc_way_group_place.rst | 72825fa |
| Partition utilization | 50% base, 55% short | 49.8%, 54.9% | runs/llc_way_group_place.rst | 72825fa |
| West, east and south pins of both outlines | identical | identical, 2,522 pins | `make check-pins LEVEL=llc_way_group` | 72825fa |
| Top placed setup WNS | at least -60 ps | +17.2 ps after detailed placement (-325.1 ps at global route, 164 overflow) | runs/llc_bank_place_strip.rst, run D | c58e4d9 |
| SLVT share | at most 25% of cells | 0% (partition) | runs/llc_way_group_place.rst | 72825fa |
| Static IR drop | 1.0% partition, 2.0% top | not run | | |
| Sign-off at every level | SIGNOFF PASS | not run | | |

## Status

Closed: specification, interface and review (R1 to R17); protocol and pipeline
models; RTL of every unit; the self-checking testbench (eleven runs, 1.7 s
together); mutants; trial synthesis of both levels; the partition's floorplan,
power grid and placement in both outlines with no routing overflow; the pin
comparison of the two outlines; CI (function checks, partition placement, early
sign-off checks of both levels, floorplan targets).

Open:

- Placed timing of the top level. The first placement missed by 434 ps on the
  credit count (fixed in the RTL, review item R14) and by about 280 ps in the
  replacement unit's one-cycle loop, whose 17,700 cells are drawn out along the
  16 um south strip. The floorplan has to give the unit a compact region, and
  the next top placement is pending.
- Two mutants survive: `!is_read` in the writeback term of the delay line,
  which only an allocation can set, and the reset of the injection staging
  registers, whose source is reset in the same reset. Neither changes an
  output that a test can reach.
- Clock trees, routing, GDS, the hand-off views and the sign-off runs have not
  been done, so nothing is signed off. Coverage is not yet part of CI.

## Building and checking

Tools: the `signoff` command (the project's sign-off; its verdict SIGNOFF PASS
is the only sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
KLayout, jq, and rumur for the models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

    make place LEVEL=llc_way_group REVISION=base   # synthesis, floorplan, grid, placement
    make place LEVEL=llc_way_group REVISION=short
    make place LEVEL=llc_bank REVISION=base
    make model                                     # message and pipeline models (rumur)
    bash .ci/run                                   # the checks run on every landing
    signoff run signoff/llc_bank.toml --only lock,design,bench,mutants

A stage reruns when the content of its inputs changes. Results go to `build/`,
which should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three memory macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the messages and the pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | own checks: floorplan targets, pin comparison |
| `doc/` | specification, interface, review, integration notes, models |
| `runs/` | run records, pictures and the table of runs |
