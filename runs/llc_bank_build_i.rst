========================================
llc_bank: build I, on the frozen RTL
========================================

Build I is the top in the base outline on the RTL frozen at 90fe1c7, read
with the partition's views from a clean make on this machine (byte-identical
to ``views/base``; register clock latency 289.8 ps at SS, 181.7 ps at FF),
at commit 0395ff6's flow. Every stage ran on 11 threads
(``make finish LEVEL=llc_bank REVISION=base NUM_THREADS=11``). It differs
from build H in two places:

- the routing stage repairs setup once more after its last legalization,
  and legalizes the cells that step resized (``route_final_setup``);
- the top finishes through the eco stage, whose setup passes go on from L
  to SL and whose slew swaps may take a driver to SL.

Placement and the tree repeated build H's figures to the tenth of a
picosecond, as the same inputs on the same thread count should.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed placement
     - -54.8
     - not timed
     - 280 overflow at the placement stage's global route (-153.9 ps there)
   * - tree, after its setup step (resizing, pessimism removal off)
     - +20.0
     - -92.5
     -
   * - tree, after its hold step
     - +12.5
     - -33.4 (127 endpoints)
     - 71,401 cells
   * - routing stage's global route (1,280 s)
     - -115.2
     - -66.3
     - 21 overflow
   * - after the slew, setup and hold steps on global route wires
     - +42.1 after the last slew and hold steps
     - 0.0 (404 cells added)
     - 0 slew pins
   * - final legalization
     - -19.3 (3 endpoints, pessimism removal off)
     -
     - build H: -10.2 here, where its stage ended
   * - setup step after it, and legalization of the resized cells
     - +42.1 (``u_miss_queue.u_output_gate.u_icg/ENA``)
     - 0.0 (+15.7 at FF on ``u_replacement.previous_position_q[50]/SI``)
     - 71,805 cells; guides for the detailed router
   * - detailed route, 11 threads
     -
     -
     - started 21:43 on this machine; build G needed 192.6 minutes

What it showed
==============

- The setup step after the last legalization took the three endpoints that
  the legalization had broken (-19.3 ps) back to the stage's margin, and
  the legalization of its resized cells cost nothing. The routing stage
  now hands the detailed router a netlist at +42.1 ps setup and 0.0 ps hold
  on global route wires. Build G lost 67.5 ps on the ``owner_q`` family
  between this point and extraction, so the figure that decides is the
  extracted one after the eco stage.
- Hold after the tree stands where build H left it: 127 endpoints down to
  -33.4 ps, mended on global route wires by 230 buffers.

- Clock pins after the tree, read in a scratch session at TT on placement
  wires (clock wires at M5's resistance, as the stage estimates them): 64
  of 10,704 register and gate clock pins over the 60 ps limit, worst
  105.7 ps at ``u_control_line.request_class[0]/CLK``, then 100.0 and 98.0
  ps at ``lookup_set[4]`` and ``lookup_set[3]``, and a group of about 50 at
  72 to 74 ps (request pipe, decide and inject registers). Routed wires have
  read worse than these estimates on both levels, so the top's clock slews
  stay open (pending row ``llc_bank:clocks``); the eco stage's clock leaf
  step, which mended the short partition's three pins, is switched off at
  the top until its detailed route in that stage has been measured for
  memory and time.
- The worst of them hang on ``clkbuf_split_2`` and ``clkbuf_split_20``,
  the buffers that the top's tree hook puts in front of the registers of a
  leaf that also drives other clock buffers. Each is one BUFx4 (the
  balance buffer) at the old leaf's place, and its sinks lie where the
  upper-level buffer's direct sinks were: ``clkbuf_split_2`` drives 14
  registers from x = 240.5 to 337.8 um (68 to 106 ps at TT),
  ``clkbuf_split_20`` 13 from x = 105.7 to 189.8 um (57 to 73 ps). The next
  step is to cluster such sinks within the tree's cluster diameter (30 um),
  each cluster behind its own buffer at its centre, before the hook's
  balancing.
- Scratch session on build I's tree (``5_cts.odb``), TT, placement wires:
  the 111 split buffers' registers regrouped so (at most 16 sinks within
  30 um, one BUFx4 at each group's centre) gave 129 groups, and the clock
  pins over 60 ps fell from 64 to 7, worst 68.3 ps at
  ``u_replacement.previous_position_q[11]/CLK``; the other six lie between
  60.8 and 61.8 ps on request pipe and inject tag registers. The session
  did not balance the new groups, so it measured slews only. Commit
  038845d of the flow makes this grouping part of the tree hook
  (flow/llc_bank/cts_cluster.tcl); build I was made before it, and no
  build has run with it yet.

The detailed route, the eco stage, finishing and the sign-off run of this
build are not in this record; the README says which of them landed.
