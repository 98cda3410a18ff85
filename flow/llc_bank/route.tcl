# llc_bank: repairs on global route wires
# Setup is repaired by resizing and pin swaps without clock reconvergence
# pessimism removal, as in the clock tree stage. Hold repair here is slow
# (about 40 buffers a minute on build D), since each buffer's new net has the
# router recount usage and overflow over the whole grid, so most of it is
# left to the clock tree stage.
set route_setup_repair_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
set setup_repair_crpr 0
# Pin access waits for the detailed router. Once it has run, every resized
# cell has its access points worked out again (FlexPA::updateDirtyInsts),
# which held a repair on its first move for 8 minutes on build C.
set route_pin_access_first 0
# The middle of the strip, where the clock root's wires meet the lines between
# the replacement unit's two halves, kept 268 overflow at the placement's
# global route (build F2), and more passes moved it about. The detailed router
# takes what remains after 15.
set route_congestion_iterations 15
set route_allow_congestion 1
# With 25% of M2 to M6 held back, build F2's tree still had 299 overflow after
# those passes, and each later incremental route went through the full maze
# passes again. At 20% a scratch route of the same tree ended at 26.
set routing_adjustment 0.2
# Hold is repaired here only below zero. The tree stage kept 30 ps, and the
# global route of build G still left 1,258 endpoints under 10 ps, at about
# 17 buffers a minute (each waits for a route update over the whole grid).
set hold_margin 0
# Build G lost 67.5 ps of setup from the global route estimate to extraction
# on the replacement unit's decision paths (owner_q into cmd_read, -55.0 ps
# at SS extracted after +10.0 ps here), so this stage repairs setup to 40 ps.
set route_setup_margin 40
# Build G's extraction found 29 pins over the slew limit (worst 387.5 ps)
# after this stage had none on global route wires. The partition's seventh
# run, repaired with 25% of slew margin here, had none left.
set route_slew_margin 25
# The last legalization, after the last hold step, took build H from +42.1
# to -10.2 ps on the owner_q family (cmd_read[0]), so setup is repaired once
# more after it, by resizing again.
set route_final_setup 1


# M7 keep-out over the bank's outer partition edges
# Build J's router left five M6 shorts at u_way_group3's east edge: two read
# chain wires left their M6 pins by a via up to M7 inside the partition's
# outline, ran south on M7 over the partition and came back down onto M6
# 0.25 um inside the edge, across the ends of the partition's edge supply
# straps, which lie in its M6 obstruction. An M7 obstruction over the last
# micron of the two edges that face the columns keeps every such via in the
# channel, so each wire leaves its pin on M6 before it changes layer. The
# edges between partitions are left open: their wires run straight across the
# channel to the neighbour's pin, and three of them have a top M7 supply
# strap within that micron. The kit's stream-out leaves obstructions out of
# the GDS.
set keepout_width 1.0
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_way_group"} { lappend partition_boxes [$inst getBBox] }
}
if {[llength $partition_boxes] != 4} { error "route: expected four partitions, found [llength $partition_boxes]" }
set west_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box xMin }]]
set east_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes { $box xMax }]]
set keepout [expr {round($keepout_width * $dbu_per_micron)}]
foreach box $partition_boxes {
  set strips {}
  if {[$box xMin] == $west_edge} { lappend strips [list [$box xMin] [expr {[$box xMin] + $keepout}]] }
  if {[$box xMax] == $east_edge} { lappend strips [list [expr {[$box xMax] - $keepout}] [$box xMax]] }
  foreach strip $strips {
    lassign $strip x0 x1
    # No supply strap or port of the top may lie under it.
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] eq $m7 && [$wire xMax] > $x0 && [$wire xMin] < $x1} {
            error "route: [$net getName] has an M7 wire at x [$wire xMin] to [$wire xMax] under the keep-out"
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[$pin_box getTechLayer] eq $m7 && [$pin_box xMax] > $x0 && [$pin_box xMin] < $x1} {
            error "route: port [$bterm getName] lies under the M7 keep-out"
          }
        }
      }
    }
    odb::dbObstruction_create $block $m7 $x0 [$box yMin] $x1 [$box yMax]
    puts "route: M7 keep-out at x [expr {double($x0) / $dbu_per_micron}] to [expr {double($x1) / $dbu_per_micron}] um"
  }
}
