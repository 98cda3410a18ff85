===========================================
llc_bank: build K, on the mended RTL
===========================================

Build K is the top in the base outline on the RTL frozen again at 183620d
(design review R46 to R49), at the flow of commit 742ad4f (263bb0e from the
tree stage on), on a machine
whose build folder started empty. It differs from build J in the RTL and
in one flow setting: the grid stage draws M8 and M9 at 2.0 um (M8 every
6 um) from the start, in place of the routing stage's second drawing.

Partition remade
================

``make views LEVEL=llc_way_group REVISION=base NUM_THREADS=8`` rebuilt the
partition from its unchanged RTL in about 80 minutes. Its detailed route
ended with 0 violations, and ``make handoff-level`` wrote LEF, Liberty of
the three corners and pin order byte-identical to ``views/base``, so the
partition's layout and views stand. Its whole sign-off run
(``signoff run signoff/llc_way_group.toml -D revision=base -j 4``, where the
top's levels check reads it) ends as before::

    SIGNOFF PASS llc_way_group-base: 30 passed; not applicable: frozen, antenna, levels, faults
    setup_slack_ns=0.007497 hold_slack_ns=0.004707 timed_endpoints=12774

The mended RTL
==============

Each new test fails on 90fe1c7 and passes on 183620d. A few lines of the
frozen RTL's failures:

.. code-block:: text

   5 ps after rst_core_n fell (read miss waiting): req_ready=1 wdata_ready=1 resp_valid=0 miss_valid=1
   5 ps after rst_reg_n fell (acknowledged read of BANK_ID): reg_ack=1 reg_rdata=00801008
   phase 13, hold 0: the read of HALVE_INTERVAL after the core reset returned 00801008, expected 0007a120
   write of 43 acknowledged 3 core cycles before a core reset: HALVE_INTERVAL reads 43 after it, expected 500000
   path 0: the read after the home agent's fill returned the home agent's older copy as good data
   path 1: the read miss of the lost line does not carry the loss flag
   read miss of a line with class field 8 carries class 0, expected 2

.. list-table::
   :header-rows: 1

   * - Check
     - 90fe1c7
     - 183620d
   * - bench, 11 runs
     - core_reset, reg_reset, errors and model_cases fail
     - 11 of 11 pass, 54.42 GB/s, 12-cycle hits
   * - ``make class-bench`` (six classes)
     - 24 checks fail
     - PASS
   * - coverage
     - -
     - 699 of 699 lines, 238 of 238 branches
   * - mutants
     - -
     - 30 of 30, 19 of 20 (mutant 93 survives, as before)
   * - four-state run
     - -
     - no unknown control output in 399 core cycles
   * - top cells, synthesized
     - 38,961 (10,672 flops)
     - 39,193 (10,807 flops, 43 with an asynchronous reset)

The early check on the new netlist first failed its shift mode on two
exceptions that matched no path. With both resets held in shift, the core
half of the register handshake is now in reset through the pin, so nothing
crosses from ``clk_reg``; the two lines went, and the check passes.

Placement
=========

The placement stage ran twice with the same inputs: once as a scratch run
on three threads with the committed views, and once in build K on eleven.
Both read the same figures::

    worst slack max -51.7      (after detailed placement)
    worst slack max -115.6     (the stage's global route, 115 overflow)

The new recovery checks from the synchronized resets to the port registers
hold by 284 ps (``req_ready``). The scan stitch put 10,762 flops on the
top's chains: 973 or 974 on each core chain and 53 on chain 19. The
floorplan targets check passes (2,164 items).

A check of the placed database started through ``make`` after a change of
the level's settings began the stage again, since its signature had
changed. It was stopped before it wrote a database, but it overwrote the
stage's log and two of its reports (global placement, scan chains). The
figures above come from the first run's detailed placement and global
route reports and its log as read before.

Clock tree
==========

The tree stage first stopped in its hold step::

    [INFO RSZ-0032] Inserted 11180 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

which is the repair's default cap of 20% of the design's cells, with 13,966
endpoints under the stage's 30 ps margin (worst -81.3 ps, scan and data
inputs of the write queue). Build G's hold step had added 14,771 cells, so
the cap went to 30% (commit 263bb0e) and the stage ran again from the same
placement (the placement stage also ran again, after a change of the
level's settings, and gave the same figures).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - balancing
     -
     -
     - 199 branches from 572.0 to 637.4 ps, then 615.6 to 652.6 ps and
       629.6 to 653.6 ps after three rounds (1,308 delay buffers), SS on
       placement wires
   * - after the slew step
     - -88.8
     - -81.3 (2,879 endpoints)
     - pessimism removal on
   * - after the setup step (pessimism removal off)
     - -21.0 (1 endpoint, ``credit_return``)
     - -81.3
     - build J: +20.1 and -94.0
   * - after the hold step
     - -21.0 (3 endpoints)
     - -26.2 (102 endpoints)
     - 15,294 hold buffers in 39 minutes, 71,188 cells; build J: +0.1,
       -34.1 on 117 endpoints, 71,641 cells

The worst setup endpoint after the tree is ``credit_return``, the east
column's register of the ``resp_credit`` port, which the RTL mends did not
touch; the routing stage repairs setup to a 40 ps margin.

Routing
=======

.. list-table::
   :header-rows: 1

   * - Step of the routing stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global route
     - -85.5
     - -52.7 (237 endpoints)
     - 0 overflow (build J: 18), 772,513 um
   * - after the slew and setup steps
     - +40.0 (pessimism removal off)
     - -64.9 (pessimism removal off)
     - 0 slew pins
   * - after the hold steps, the last legalization and setup again
     - +43.7
     - +0.1
     - 71,665 cells; build J: +40.3, +0.1, 72,005 cells

The detailed route's first pass ended with 28,459 violations (build J
29,662, build G 29,901) in about 36 minutes, beside a CI run, and the second
with 8,076 (build J 8,365) in about 35. The run was stopped there at the
end of the session, so nothing after it (eco stage, finish, extraction)
exists for build K.

Not run
=======

The crossings and structure checks of the sign-off command need a final
layout and were not run on the mended RTL; neither was any netlist
simulation of it. The top's own checks (clock trees, flat timing, channels,
SLVT share, scan shift) were not run on build K.
