========================================
llc_bank: build H, on the frozen RTL
========================================

Build H is the top in the base outline on the RTL frozen at 90fe1c7, read
with the partition's seventh-run views (register clock latency 289.8 ps at
SS), at commit 03ea012's flow: the routing stage repairs setup to 40 ps and
slews with 25% of margin on global route wires. Placement and the tree ran
on 8 threads, the routing stage on 11.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed placement
     - -54.8
     - not timed
     - global route at placement: 283 overflow
   * - tree, after its setup step (resizing)
     - +20.0
     - -92.5
     - branches 618.0 to 641.7 ps at SS, 371.9 to 397.5 ps at FF; 1,026 delay buffers
   * - tree, after its hold step
     - +20.0
     - -33.4 (127 endpoints)
     - 71,401 cells
   * - routing stage's global route (1,137 s)
     - -115.2
     - -46.3
     - 21 overflow (38 in build G)
   * - after the setup, slew and hold steps on global route wires
     - +26.6, then +42.1 after the last slew and hold steps
     - 0.0 (229 cells added)
     - 0 slew pins
   * - final legalization, guides for the detailed router
     - -10.2 at ``cmd_read[0]`` (the ``owner_q`` family)
     - +15.8
     - 
   * - detailed route, 11 threads
     - 
     - 
     - started 07:12; first pass about 25,900 violations; killed by the kernel's out-of-memory handler in a later pass

What it showed
==============

- The setup margin of 40 ps on global route wires was eaten by the final
  legalization: the stage ended at -10.2 ps on the same family as build G's
  extracted -55.0 ps (the replacement unit's ``owner_q`` into the command
  registers). Setup on this family is decided after legalization, so the
  next step is a setup pass after it, or a shorter path from ``owner_q``.
- The routing stage's global route came down from 38 to 21 overflow.
- The run was lost to memory, not to the router: the top's detailed route
  (about 20 GB at 11 threads) ran beside an ECO trial on build G (35 GB)
  and two partition routes on a 47 GB machine. One top detailed route at a
  time, with the other runs kept under about 15 GB, is the rule from here.

No database of build H remains; the machine that held it was replaced.
