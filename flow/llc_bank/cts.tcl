# llc_bank: partition clock pins against the top's registers
# The tree builder balances a partition by the clock tree path of its views,
# which spans its memories and the late tag write clocks too, and most of
# the top's registers sit behind clock gates with trees of their own. Each
# partition's clock pin therefore gets delay buffers until its registers
# (pin arrival plus the latency that the partition's own views report) see
# the top registers' mean arrival.
set partition_latency [dict create]
foreach corner {slow fast} {
  set channel [open $hard_block_views/llc_way_group_$corner.latency]
  dict set partition_latency $corner [string trim [read $channel]]
  close $channel
}

proc partition_register_arrival {inst corner} {
  sta::worst_slack_cmd max
  set pin [get_pins [$inst getName]/$::clock_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[sta::time_sta_ui [dict get $arrival $::clock_name $corner]] + [dict get $::partition_latency $corner]}
}

proc delay_partition_clock {inst index} {
  set clock_pin [$inst findITerm $::clock_name]
  set feed [$clock_pin getNet]
  set net [odb::dbNet_create $::block clknet_[$inst getName]_delay_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $::block [$::db findMaster $::memory_clock_buffer] \
    clkbuf_[$inst getName]_delay_$index]
  $clock_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set box [$clock_pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]}]
  $buffer setPlacementStatus PLACED
}

# One buffer measures the step, and the rest follow in one go.
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  set inst
}]
set register_arrival [mean_clock_arrival $clock_name slow]
foreach inst $partitions {
  set arrival [partition_register_arrival $inst slow]
  puts [format "%s registers %.1f ps, top registers %.1f ps" [$inst getName] $arrival $register_arrival]
  if {$arrival > $register_arrival - 12.0} continue
  delay_partition_clock $inst 0
  estimate_parasitics -placement
  set delayed [partition_register_arrival $inst slow]
  set count [expr {round(($register_arrival - $delayed) / ($delayed - $arrival))}]
  for {set index 1} {$index <= $count} {incr index} {
    delay_partition_clock $inst $index
  }
  estimate_parasitics -placement
  puts [format "%s registers %.1f ps after %d buffers" [$inst getName] \
    [partition_register_arrival $inst slow] [expr {$count + 1}]]
}

set channel [open $report_dir/5_cts_balance.rpt w]
foreach inst $partitions {
  foreach corner {slow fast} {
    puts $channel [format "%s %s: partition registers %.1f ps, top registers %.1f ps" [$inst getName] $corner \
      [partition_register_arrival $inst $corner] [mean_clock_arrival $clock_name $corner]]
  }
}
close $channel

# No timing repair after the tree
# The tree builder leaves about 240 ps between the top's gated and free
# branches, and each timing update of this level takes about 15 s, so setup
# repair made no progress in 20 minutes. Timing repair waits for a balanced
# tree. The routing stage leaves it out too.
set timing_repair 0
