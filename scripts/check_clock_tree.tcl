# Clock skew and insertion delay of a level after clock tree synthesis.
# Run: LEVEL=... REVISION=... DB=... OUT=... [SPEF=...] [PARTITION_FIGURES=...]
#      openroad -exit -no_init scripts/check_clock_tree.tcl

source flow/common.tcl

set faults 0
proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

# We allow 5% of the period between the earliest and the latest register of a
# level, and between the registers of a partition and those of the top. That is
# the 59 ps by which the specification lets placed timing miss, so the tree can
# take no more than placement was allowed to lose.
set skew_share 0.05

read_libraries
read_db $::env(DB)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set figures [open $::env(OUT) w]

proc summary {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

# A tree drives few loads from the clock pin. A net that still reaches its
# registers directly means the database has no tree yet.
proc root_loads {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  llength [$net getITerms]
}

# Partition figures: from the partition's own run, else from its timing view
proc partition_insertion {} {
  if {[info exists ::env(PARTITION_FIGURES)] && $::env(PARTITION_FIGURES) ne ""} {
    set channel [open $::env(PARTITION_FIGURES)]
    set text [read $channel]
    close $channel
    if {![regexp {insertion clk_core min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+)} $text -> low mean high]} {
      error "no clk_core insertion line in $::env(PARTITION_FIGURES)"
    }
    return [list $low $mean $high "partition run $::env(PARTITION_FIGURES)"]
  }
  set view $::hard_block_views/llc_way_group_slow.lib
  set channel [open $view]
  set inside 0
  set kind ""
  set found [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin *\( *"?([^")]+)"? *\)} $line -> pin]} {
      set inside [expr {$pin eq "clk_core"}]
    } elseif {$inside && [regexp {timing_type *: *(min|max)_clock_tree_path} $line -> type]} {
      set kind $type
    } elseif {$inside && $kind ne "" && [regexp {values *\( *"([-\d.]+)} $line -> value]} {
      if {![dict exists $found $kind]} { dict set found $kind $value }
      set kind ""
    }
  }
  close $channel
  set values {}
  foreach kind {min max} {
    if {![dict exists $found $kind]} {
      error "no ${kind}_clock_tree_path on clk_core in $view"
    }
    lappend values [dict get $found $kind]
  }
  lassign $values low high
  return [list $low [expr {($low + $high) / 2.0}] $high "timing view $view"]
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {$skew_share * $period}]
  set port [get_name [lindex [get_property $clock sources] 0]]

  set loads [root_loads $port]
  if {$loads > 32} {
    fail "$name: the clock pin drives $loads loads directly, so there is no clock tree"
  }

  # Register clock pins of this level, partitions apart
  set own {}
  set partitions {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq "llc_way_group"} {
      lappend partitions [list [$inst getName] $arrival]
    } else {
      lappend own [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $own] == 0} {
    fail "$name: no register clock pins"
    continue
  }

  # Late arrivals throughout, so the derates do not count as skew
  lassign [summary [lmap entry $own { lindex $entry 1 }]] low mean high
  set skew [expr {$high - $low}]
  set sorted [lsort -real -index 1 $own]
  puts [format "%s: %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (limit %.1f)" \
    $name [llength $own] $low $mean $high $skew $limit]
  puts "  earliest [lindex $sorted 0 0], latest [lindex $sorted end 0]"
  set memories [lmap entry $own {
    set inst [$block findInst [file dirname [lindex $entry 0]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    lindex $entry 1
  }]
  if {[llength $memories]} {
    puts [format "  %d memories from %.1f to %.1f ps" [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }
  puts $figures [format "insertion %s min %.1f mean %.1f max %.1f" $name $low $mean $high]
  if {$skew > $limit} {
    fail [format "%s: skew %.1f ps over %.1f ps" $name $skew $limit]
  }

  # Registers inside each partition, seen from the top
  if {$name ne "clk_core" || [llength $partitions] == 0} continue
  if {[llength $partitions] != 4} {
    fail "$name reaches [llength $partitions] partitions, not 4"
  }
  lassign [partition_insertion] inner_low inner_mean inner_high source
  puts [format "  partition insertion min %.1f mean %.1f max %.1f ps, from the %s" \
    $inner_low $inner_mean $inner_high $source]
  set bank_low $low
  set bank_high $high
  foreach entry [lsort -index 0 $partitions] {
    lassign $entry inst pin_arrival
    set offset [expr {$pin_arrival + $inner_mean - $mean}]
    set bank_low [expr {min($bank_low, $pin_arrival + $inner_low)}]
    set bank_high [expr {max($bank_high, $pin_arrival + $inner_high)}]
    puts [format "  %s: pin %.1f ps, registers %.1f to %.1f ps, mean %+.1f ps from the top's" \
      $inst $pin_arrival [expr {$pin_arrival + $inner_low}] [expr {$pin_arrival + $inner_high}] $offset]
    puts $figures [format "partition %s pin %.1f offset %.1f" $inst $pin_arrival $offset]
    if {abs($offset) > $limit} {
      fail [format "%s: partition registers %+.1f ps from the top's, limit %.1f" $inst $offset $limit]
    }
  }
  set spread [expr {$bank_high - $bank_low}]
  puts [format "  bank spread %.1f ps, from %.1f to %.1f ps (limit %.1f)" $spread $bank_low $bank_high $limit]
  puts $figures [format "spread %s %.1f" $name $spread]
  if {$spread > $limit} {
    fail [format "%s: spread over the bank %.1f ps, limit %.1f" $name $spread $limit]
  }
}
close $figures

puts "clock tree: $faults failed"
exit [expr {$faults > 0}]
