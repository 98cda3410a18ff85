# Channels between the outer partitions and the top's columns.
# The floorplan check already holds the channels between partitions.
# Run: DB=... openroad -exit -no_init scripts/check_channels.tcl

# Targets of the specification
set west_column 30.0
set east_column 50.0
set channel_limit 10.0

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_way_group"} continue
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions, not 4"
  exit 1
}
set partitions [lsort -real -index 1 $partitions]

# West column to P0, P3 to the east column
lassign [lindex $partitions 0] west_name west_low
lassign [lindex $partitions end] east_name east_low east_high
set west_channel [expr {$west_low - $west_column}]
set east_channel [expr {$die_width - $east_column - $east_high}]
foreach {side name channel} [list west $west_name $west_channel east $east_name $east_channel] {
  puts [format "%s column to %s: %.3f um" $side $name $channel]
  if {$channel > $channel_limit} {
    fail [format "channel of %.3f um between the %s column and %s, limit %.0f" \
      $channel $side $name $channel_limit]
  }
  if {$channel < 0} {
    fail [format "%s reaches %.3f um into the %s column" $name [expr {-$channel}] $side]
  }
}

puts "channels: 2 checked, $faults failed"
exit [expr {$faults > 0}]
