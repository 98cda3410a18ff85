# llc_way_group: later write clocks for the tag memories
# The tag write data comes from the error injection ports through the whole
# check-bit encoder and misses setup by about 20 ps with a balanced tree. Two
# buffers ahead of each tag memory's write clock buffer move that clock about
# 50 ps later at the slow corner. The read clock stays balanced, and the
# memory's Liberty has no arc between its two clocks. Hold repair covers the
# write pins afterwards.
set skew_buffers 2
foreach iterm $memory_pins {
  if {[[$iterm getMTerm] getName] ne "wclk"} continue
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set input [$leaf findITerm A]
  for {set index 0} {$index < $skew_buffers} {incr index} {
    set feed [$input getNet]
    set name [$leaf getName]_skew_$index
    # The net takes its own name: a net and a cell of one name make the
    # written netlist unreadable.
    set net [odb::dbNet_create $block clknet_[$leaf getName]_skew_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
}

# Leaf drivers beside their registers
# The tree builder left the leaf buffer of the registers beside the south pins
# 20 um east and 15 um north of them, and a chain register 60 um from its leaf
# buffer, and those clock pins read up to 98 ps of slew at the slow corner
# once routed (fifth run; the limit is 60 ps at the typical corner). A leaf
# buffer more than leaf_offset from the middle of its registers moves there.
# A register still further than leaf_reach from it joins the nearest other
# leaf of the same branch within reach. Only where no such leaf exists does it
# get a buffer of its own, which has few loads and switches early. In the
# sixth run every far register got one, and rchain_data_out[378] came about
# 58 ps before the mean arrival at SS, with a 15.9 ps hold miss on the scan
# path behind it.
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found sink_x sink_y
  expr {abs($sink_x - $x) + abs($sink_y - $y)}
}

# Leaves of one branch share the first net above them that no buffer drives
# (a clock gate's output or the clock port), so they carry the same clock.
proc branch_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaf_offset [ord::microns_to_dbu 8.0]
set leaf_reach [ord::microns_to_dbu 30.0]
set leaf_limit [expr {$cts_cluster_size + 4}]
set moved 0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {[[$leaf getMaster] getName] ni $cts_buffers} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 0} continue

  lassign [$leaf getLocation] leaf_x leaf_y
  set near {}
  foreach iterm $sinks {
    if {[distance $iterm $leaf_x $leaf_y] <= $leaf_reach} { lappend near $iterm }
  }
  if {[llength $near] == 0} { set near $sinks }
  lassign [centre $near] x y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $leaf_offset} {
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr moved
  }
  lappend leaves [list $leaf $net [branch_root $net]]
}

# Far registers, judged from each leaf's final place
set joined 0
set added 0
foreach entry $leaves {
  lassign $entry leaf net root
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    if {[distance $iterm $leaf_x $leaf_y] <= $leaf_reach} continue

    set best ""
    set best_distance $leaf_reach
    foreach other $leaves {
      lassign $other other_leaf other_net other_root
      if {$other_net eq $net || $other_root ne $root} continue
      if {[llength [$other_net getITerms]] > $leaf_limit} continue
      lassign [$other_leaf getLocation] x y
      set gap [distance $iterm $x $y]
      if {$gap <= $best_distance} {
        set best $other_net
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      lappend far $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr joined
  }
  if {[llength $far] == 0} continue

  set feed [[$leaf findITerm A] getNet]
  set name [$leaf getName]_far
  set far_net [odb::dbNet_create $block clknet_$name]
  $far_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  lassign [centre $far] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "clock leaves: $moved drivers moved to their registers, $joined far registers on a neighbouring leaf, $added buffers for far registers"
