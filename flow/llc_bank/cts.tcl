# llc_bank: register tree against the partitions' registers
# The tree builder delays the register tree until it matches the clock tree
# path of the partitions' views, which spans their memories and the late
# tag write clocks too. We then take delay buffers off the head of the
# register tree, or add them, until the top's registers see the partitions'
# mean register arrival (partition clock pin plus the latency that the
# partition's own views report), and move the memory branch with them.
set partition_latency [dict create]
foreach corner {slow fast} {
  set channel [open $hard_block_views/llc_way_group_$corner.latency]
  dict set partition_latency $corner [string trim [read $channel]]
  close $channel
}

proc partition_register_arrival {corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::hard_blocks} continue
    set pin [get_pins [$inst getName]/$::clock_name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival $::clock_name $corner]]}]
    incr count
  }
  expr {$sum / $count + [dict get $::partition_latency $corner]}
}

# Delay buffers in a row from a net to the sink whose name matches the
# pattern, the sink last
proc delay_chain {net pattern} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set chain {}
    set inst [$iterm getInst]
    while {[regexp {^(delaybuf_|clkbuf_register_delay_)} [$inst getName]]} {
      lappend chain $inst
      set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load
      }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
    }
    if {[string match $pattern [$inst getName]]} { return [concat $chain [list $inst]] }
  }
  error "no chain from [$net getName] to $pattern"
}

proc remove_chain_head {chain} {
  set head [lindex $chain 0]
  set feed [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $head} continue
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc add_chain_head {sink_iterm name} {
  set feed [$sink_iterm getNet]
  set net [odb::dbNet_create $::block net_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $::block [[$sink_iterm getInst] getMaster] $name]
  $sink_iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $sink_iterm connect $net
  $buffer setLocation {*}[[$sink_iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Register tree
set clock_net [[$block findBTerm $clock_name] getNet]
set target [partition_register_arrival slow]
set step 25.0
for {set index 0} {$index < 40} {incr index} {
  set registers [mean_clock_arrival $clock_name slow]
  puts [format "register clock arrival %.1f ps, partition registers %.1f ps" $registers $target]
  set chain [delay_chain $clock_net {clkbuf_regs_*}]
  if {$registers > $target + $step / 2 && [llength $chain] > 1} {
    remove_chain_head $chain
  } elseif {$registers < $target - $step / 2} {
    add_chain_head [[lindex $chain 0] findITerm A] clkbuf_register_delay_$index
  } else {
    break
  }
  set target [partition_register_arrival slow]
}

# Memory branch
set register_arrival [mean_clock_arrival $clock_name slow]
for {set index 0} {$index < 20} {incr index} {
  set memory_arrival [mean_memory_arrival $memory_pins slow]
  puts [format "memory clock arrival %.1f ps, registers %.1f ps" $memory_arrival $register_arrival]
  set feed [[$root_buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$memory_arrival > $register_arrival + $step / 2 && $driver ne "NULL"
      && [string match {clkbuf_memory_delay_*} [[$driver getInst] getName]]} {
    set head [$driver getInst]
    set upstream [[$head findITerm A] getNet]
    while {1} {
      set previous [$upstream getFirstOutput]
      if {$previous eq "NULL" || ![string match {clkbuf_memory_delay_*} [[$previous getInst] getName]]} break
      set head [$previous getInst]
      set upstream [[$head findITerm A] getNet]
    }
    remove_chain_head [list $head]
  } elseif {$memory_arrival < $register_arrival - $step / 2} {
    add_chain_head [$root_buffer findITerm A] clkbuf_memory_late_$index
  } else {
    break
  }
}

set channel [open $report_dir/5_cts_balance.rpt w]
foreach corner {slow fast} {
  puts $channel [format "%s: registers %.1f ps, partition registers %.1f ps, memories %.1f ps" $corner \
    [mean_clock_arrival $clock_name $corner] [partition_register_arrival $corner] \
    [mean_memory_arrival $memory_pins $corner]]
}
close $channel
