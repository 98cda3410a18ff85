===========================
llc_bank: first routed top
===========================

Two builds of the top in the base outline, both on the third partition run's
views and layout:

- Build A: floorplan to clock tree at commit 1c9798a (RTL 61bf26a, 14
  threads), routing stage with the same scripts (10 threads), finishing stage
  of commit 893f39c (7 threads), which differs only in taking the
  partition's layout into the GDS merge. Sign-off from a checkout of 0e9fc4f,
  whose RTL and constraints match the build.
- Build B: RTL 6fa2fc2 (the miss queue's storage gates no longer see
  ``miss_ready``), synthesis to placement at 5 threads, clock tree stage with
  hold repair and routing stage of commit f776cef at 10 threads.

Build A
=======

The routing stage ran without timing repair, as the hooks of that commit
set. Global routing took 661 s and ended with no overflow after 15 extra
iterations; M7, the only layer over the partitions, carried 0.41% of its
capacity. Slew repair on global route wires added 20 buffers. Detailed
routing took 6,217 s (10 threads) and ended clean::

   violations after each pass   20895 3844 3269 89 13 13 0

Detailed routing passed the point where earlier builds stopped at DRT-0255
(between 60% and 70% of the first pass): the register files on the 48 nm grid
put their M4 pins on the tracks.

The routed top (picture by ``flow/picture.py`` in the finishing stage; the
partitions are drawn as their abstracts):

.. image:: llc_bank_base_run1_route.png
   :width: 100%

From ``5_2_global_route.rpt`` and ``6_final.rpt`` (extracted, both corners
loaded)::

   global route   setup -300.4 ps, TNS -72,803.7 ps   hold -125.1 ps, TNS -100,379.9 ps
   extracted      setup -290.9 ps, TNS -65,384.6 ps   hold -129.5 ps, TNS -55,177.0 ps
   utilization    96.3% (cells, taps and macros over the core)

The worst setup path at global route runs from a partition's
``result_valid[1]`` into ``u_replacement.position_q[0]``. The partition's
output leaves 458.1 ps after its clock pin, 213 ps after its registers'
clock and inside its 241 ps budget, and the top's part then takes 1,178 ps
against the 900 ps that the specification gives it. Four repeaters cross
about 90 ps of wire to the strip, and the rest is sixteen gates, among them
one-finger cells driving 21.3, 11.6 and 9.8 fF at slews of 237, 133 and 181
ps, all under the 320 ps limit, so slew repair leaves them::

   _38139_/Y (INVx1)        21.3 fF  237.4 ps slew  101.7 ps
   _40516_/Y (OA222x2)       5.6 fF   59.7 ps slew  124.3 ps
   _40615_/Y (AND4x1)       11.6 fF  132.8 ps slew   74.7 ps
   _40635_/Y (AOI211x1)      9.8 fF  181.2 ps slew   65.4 ps

The worst hold path at global route is a scan input into a register of the
replacement unit, at SS: ``scan_in[11]`` has a hold budget of zero from the
registers' mean arrival, and ``u_replacement.state_rank_q[10]`` sees its
clock about 110 ps after that mean on global route wires. On placement wires,
where the clock tree stage balanced the branches, the same branches lay
within 23.6 ps at SS. The stage's clock wire estimate (M5 resistance for
every clock net) and the router's layers differ by that much.

Sign-off of build A
===================

``signoff run signoff/llc_bank.toml -j 4`` from a checkout of 0e9fc4f (the
build's RTL, constraints and configuration) reported these checks before it
was stopped after 95 minutes: its DRC had finished 114 of 387 windows at
four jobs, which put the whole run past the session. DRC and the checks that
had not reported then ran again in two runs of their own (below).

::

   PASS  lock, size, design, coverage, equiv, bench, gatesim, grid, placement,
         mutants, rtl, lvs, crossings, parasitics, corners, power, macros
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  structure    10 constant outputs and 12 unread inputs not listed
   FAIL  electrical   slew/func/SS: 24 pins over; worst _53747_/Y 0.4142 ns (at most 0.32)
                      port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[10] ...
   FAIL  slack        setup/func/SS: -0.29091 ns, u_way_group0/result_valid[1] to
                        u_replacement.state_position_q[0]/D; 561 of 25537 endpoints miss
                      hold/func/SS: -0.1353 ns, scan_in[10] to u_replacement.state_rank_q[16]/SI;
                        2158 of 25535 endpoints miss
                      hold/func/FF: -0.069168 ns, scan_in[18] to halve_interval[26]/SI;
                        3257 of 25535 endpoints miss
                      removal/shift/SS: -0.16182 ns, rst_core_n to u_core_reset.stages[1]/RESETN

The structure failure is the interface's unused port bits (the miss header's
zero fields, the request header's ignored ones); commit cc89cd5 lists them
under ``[[allow]]``, and ``--only structure`` then passes on the build's
netlist (7 of 7 items). The 12 scan inputs are those of chains 8 to 19, which
the stitch connects after the port buffers are placed; commit ab8dbeb gives
them buffers in the placement stage. Power passed with each partition counted
at the 90.79 mW of its own run.

``signoff run signoff/llc_bank.toml --only drc -j 10`` (same checkout) passed::

   PASS  drc          3 of 3 items passed, 4877 s
         note: the deck ran on 387 of the die's 1932 windows; --seed draws others
         note: 250961 markers lie in 19 rules that stock blocks break too, and are not judged

The DRC check draws its windows, so the other 1,545 windows of the die were
not checked in this run.

No run of the top covered every check, so runs/signoff.csv has no row for
it yet.

``signoff run signoff/llc_bank.toml --only
sdc,constrained,exceptions,clocks,ir,routing,levels,goals,faults -j 3`` was
still running its timing audits when the session ended (89 minutes), so
none of these checks has a verdict. Two of its logs had already shown
misses:

- routing: the check routes the database again tile by tile and compares.
  One strip over the replacement unit (x 386 to 454 um, y 20 to 40 um)
  reported 19 markers, Min Width and end-of-line keep-out on M2 and M3
  (nets ``net12458``, ``_16003_``, ``net15162`` and others), where the
  flow's router had reported none;
- ir: the VSS analysis reads a worst drop of 37.6 mV, 5.37% (at most 2% at
  the top), for 0.394 W in all. VDD had not run.

Why the top has no timing repair yet
====================================

A scratch session read build A's clock tree database with both corners (2
threads) and timed one full update and five resizes of NAND2 gates, each
followed by the worst setup and hold slack:

.. list-table::
   :header-rows: 1

   * - Session
     - Full update
     - One resize and update
   * - as the flow runs it
     - 35.0 s
     - 1.7 to 6.7 s
   * - input budgets without the reference pin
     - 38.7 s
     - 1.7 to 5.2 s
   * - clock reconvergence pessimism removal off
     - 18.8 s
     - 0.08 to 0.26 s

The reference pins of the port budgets cost nothing; the pessimism removal
costs a factor of about 20 on each incremental update. With the removal off,
the graph holds 5,836 tags in 25 groups and 20 clock infos, and one full
update of required times took 8.0 s. Also with it off:

- hold repair placed 10,945 buffers within a few minutes and stopped at the
  default cap of 20% of the instances (worst -135.0 to -91.2 ps, total
  -723,872 to -462,400 ps, on the platform's clock wire estimate);
- setup repair still sat in full required-time updates and made no move over
  552 endpoints in 15 minutes.

Without the removal a repair sees the clock paths' derates in full, so it
is pessimistic. Commits b8a0314 to f776cef therefore repair hold with the
removal off and a cap of 30%, and turn it on again for every report. Two
places to do it were tried on build B:

- on global route wires (routing stage): slew repair with a 60% margin, for
  the path above, and then hold repair over 14,534 endpoints each stayed in
  their first iteration for over 20 minutes, since every buffer or resize is
  routed again at once (the stack sat in ``GlobalRouter::updateDirtyRoutes``).
  Both runs were stopped;
- on placement wires (clock tree stage): see build B below.

Setup repair stays off at the top.

Build B
=======

The new RTL removes the first setup family: after the tree, setup went from
-147.6 ps (``miss_ready`` into the storage gates) to -81.4 ps, now on result
paths into the replacement unit. From the build's reports (synthesis to
placement at 5 threads, clock tree and routing stages at 10):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow
   * - detailed placement
     - +16.3 / 0
     - not timed
     - -
   * - global route at placement
     - -170.9 / -42,089.7
     - not timed
     - 1
   * - clock tree, before repair (first run of the stage)
     - -81.7 / -21,739.4
     - -124.9 / -135,159.7
     - -
   * - clock tree, after hold repair
     - -81.4 / -22,064.0
     - -99.1 / -2,563.6
     - -
   * - routing stage, global route and slew repair
     - -252.4 / -94,379.8
     - -120.4 / -3,026.5
     - 0

The tree: 1,269 delay buffers, 133 branches from 718.4 to 742.2 ps at SS and
from 428.4 to 460.5 ps at FF. The hold repair (without pessimism removal)
found 14,548 failing endpoints and inserted 114 buffers (the repair step took 762 s), and it
stopped with RSZ-0064 (not every hold check repaired within its margin) at
-106.2 ps by its own count; why it stopped there was not traced. With the
removal the stage's report
reads -99.1 ps and a total of -2,563.6 ps, against -99,261.2 ps after build
A's tree. Setup gets about 170 ps worse from placement wires to global route
wires at every build; its repair is the next open item at this level.

Build B's detailed routing ended its first pass with 21,864 violations (42
minutes, with sign-off and checks sharing the cores; build A had 20,895) and
was stopped early in its second pass, to give the cores to build A's
sign-off. Build B has no routed database.

What is next at this level
==========================

- Setup repair: the worst paths are the partitions' results into the
  replacement unit's position, count and rank registers, through one-finger
  gates with slews up to 237 ps. Repair has to run on placement wires, or
  with fewer full updates of required times, or the logic has to be sized in
  synthesis for the wires that global routing finds.
- Clock balance on routed wires: the replacement unit's registers see their
  clock about 110 ps after the mean at SS on global route wires, where the
  stage's estimate had them within 23.6 ps.
- Hold in the shift mode: the flow repairs the functional mode only. The
  reset's removal check in shift mode (``rst_core_n`` into
  ``u_core_reset.stages``, -161.8 ps at SS) is not seen by the repair.
