# Scan chains, stitched by location after global placement

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers and clock gates
# An inverter or any other cell on the way is an error: a chain must never
# take flip-flops of both edges.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flip-flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: [$inst getName] has SI connected already"
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Chain order
# The functional constraints time the scan ports within the core cycle, so
# every chain leaves its pins and comes back. It takes an equal share of its
# port's flip-flops, a wedge seen from the pins or a band along the die's longer
# side, out through one half and back through the other. Of the two shapes, the
# one whose chain ends lie nearer the pins is kept.
proc scan_fan {flops slice} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst outward across
    set index [expr {int($outward / $slice)}]
    lappend keyed [list $index [expr {$index % 2 ? -$across : $across}] {*}$flop]
  }
  lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lrange $flop 2 end }
}

proc scan_shares {flops total} {
  set flops [lsort -real -index 4 $flops]
  set count [llength $flops]
  set shares {}
  for {set part 0} {$part < $total} {incr part} {
    set share [lrange $flops [expr {$part * $count / $total}] [expr {($part + 1) * $count / $total - 1}]]
    set half [expr {[llength $share] / 2}]
    set best {}
    foreach slice {0.5 1 2 4 8 16} {
      set depth [ord::microns_to_dbu $slice]
      set order [concat [scan_fan [lrange $share 0 [expr {$half - 1}]] $depth] \
        [lreverse [scan_fan [lrange $share $half end] $depth]]]
      set wire [scan_wire $order]
      if {$best eq "" || $wire < $best} {
        set best $wire
        set chosen $order
      }
    }
    lappend shares $chosen
  }
  return $shares
}

proc scan_wire {flops} {
  set wire 0
  lassign [lindex $flops 0] last_x last_y
  foreach flop $flops {
    lassign $flop x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  return $wire
}

# Two-opt over short windows, with both ends kept
# Reversing a stretch of up to 40 flip-flops removes most of the long hops left
# where a slice crosses a memory.
proc scan_untangle {flops} {
  set count [llength $flops]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $flops $i] ax ay
      lassign [lindex $flops [expr {$i + 1}]] bx by
      set limit [expr {min($i + 40, $count - 2)}]
      for {set j [expr {$i + 2}]} {$j <= $limit} {incr j} {
        lassign [lindex $flops $j] cx cy
        lassign [lindex $flops [expr {$j + 1}]] dx dy
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$after < $before} {
          set first [expr {$i + 1}]
          set flops [lreplace $flops $first $j {*}[lreverse [lrange $flops $first $j]]]
          lassign [lindex $flops $first] bx by
          incr gained
        }
      }
    }
    if {$gained == 0} break
  }
  return $flops
}

set report [open $report_dir/scan_chains.rpt w]
puts $report "# chain domain length head tail wire_um head_wire_um tail_wire_um"
set stitched 0

foreach {port chains} $scan_chains {
  if {![dict exists $domains $port]} { error "scan: no scan flip-flops on $port" }
  set flops [dict get $domains $port]
  set count [llength $flops]
  if {$count < [llength $chains]} { error "scan: $count flip-flops on $port for [llength $chains] chains" }

  # Centre of the port's scan pins
  set pins {}
  foreach chain $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "scan: no port $name for chain $chain" }
      lappend pins [scan_pin_centre $bterm]
    }
  }
  set origin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}]
  set origin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
  set long_x [expr {[[$block getDieArea] dx] >= [[$block getDieArea] dy]}]
  set wedges [lmap flop $flops {
    lassign $flop x y inst
    list $x $y $inst [expr {hypot($x - $origin_x, $y - $origin_y)}] \
      [expr {atan2($y - $origin_y, $x - $origin_x)}]
  }]
  set bands [lmap flop $flops {
    lassign $flop x y inst
    if {$long_x} {
      list $x $y $inst [expr {abs($x - $origin_x)}] [expr {double($y)}]
    } else {
      list $x $y $inst [expr {abs($y - $origin_y)}] [expr {double($x)}]
    }
  }]
  set best {}
  foreach shape {wedges bands} {
    set shares [scan_shares [set $shape] [llength $chains]]
    set reach 0
    set wire 0
    foreach share $shares {
      foreach tip [list [lindex $share 0] [lindex $share end]] {
        set reach [expr {max($reach, hypot([lindex $tip 0] - $origin_x, [lindex $tip 1] - $origin_y))}]
      }
      set wire [expr {$wire + [scan_wire $share]}]
    }
    puts [format "scan: %s in %s, ends up to %.0f um from the pins, %.0f um" $port $shape \
      [ord::dbu_to_microns [expr {round($reach)}]] [ord::dbu_to_microns $wire]]
    if {$best eq "" || $reach < $best} {
      set best $reach
      set chosen $shares
    }
  }

  foreach chain $chains members $chosen {
    set members [scan_untangle $members]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # SI of each stage from the QN before it
    # The kit's scan flip-flop has only QN, so the data inverts at every stage.
    set previous [$scan_in getNet]
    lassign [scan_pin_centre $scan_in] last_x last_y
    set head_wire [expr {abs([lindex $members 0 0] - $last_x) + abs([lindex $members 0 1] - $last_y)}]
    set wire 0
    foreach member $members {
      lassign $member x y inst
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      }
      set previous [$qn getNet]
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }

    # The tail drives scan_out in place of the tie cell from synthesis
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    lassign [scan_pin_centre $scan_out] pin_x pin_y
    set tail_wire [expr {abs($pin_x - $last_x) + abs($pin_y - $last_y)}]
    set wire [expr {$wire + $tail_wire}]

    set length [llength $members]
    incr stitched $length
    set wire_um [ord::dbu_to_microns $wire]
    set head_um [ord::dbu_to_microns $head_wire]
    set tail_um [ord::dbu_to_microns $tail_wire]
    puts $report [format "chain %d %s %d %s %s %.1f %.1f %.1f" $chain $port $length \
      [[lindex $members 0 2] getName] [[lindex $members end 2] getName] $wire_um $head_um $tail_um]
    puts [format "scan: chain %d on %s, %d flip-flops, %.0f um, ends %.0f and %.0f um from the pins" \
      $chain $port $length $wire_um $head_um $tail_um]
  }
}

# Chains through hardened blocks
# Such a chain runs from scan_in to a block's scan_in pin and from the same
# block's scan_out pin to scan_out, through port buffers at most.
proc scan_block_pin {net direction} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[$iterm getIoType] eq $direction && [string match scan* [[$iterm getMTerm] getName]]} {
          return [list [$inst getName] [[$iterm getMTerm] getName]]
        }
      }
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} { set next [[$inst findITerm Y] getNet] }
      if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  return {}
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  if {$chain in [concat {*}[dict values $scan_chains]]} continue
  set entry [scan_block_pin [$bterm getNet] INPUT]
  set exit [scan_block_pin [[$block findBTerm "scan_out\[$chain\]"] getNet] OUTPUT]
  if {$entry eq "" || $exit eq "" || [lindex $entry 0] ne [lindex $exit 0]} {
    error "scan: chain $chain is neither stitched here nor through one block ($entry, $exit)"
  }
  puts $report "chain $chain block [lindex $entry 0] [lindex $entry 1] [lindex $exit 1]"
  puts "scan: chain $chain through [lindex $entry 0] [lindex $entry 1] to [lindex $exit 1]"
}
close $report

set unstitched [llength [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  set inst
}]]
puts "scan: $stitched flip-flops stitched, $unstitched left open"
if {$unstitched > 0} { error "scan: $unstitched scan flip-flops left off every chain" }
