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
