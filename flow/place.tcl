# Placement, repair and a global route for congestion
source flow/common.tcl
load_checkpoint $run_dir/3_pdn.odb

# Port buffers
# The functional constraints hold scan enable at 0, and the resizer leaves a
# constant net alone. It is freed while ports are buffered and wires are
# repaired, so that its port gets a buffer and its loads a tree.
set scan_enable [get_ports [concat $scan_enable_port [expr {[info exists test_mode_port] ? $test_mode_port : {}}]]]
unset_case_analysis $scan_enable
buffer_ports -inputs -outputs
set_case_analysis 0 $scan_enable

# Port buffers in front of memories
# Where a west or east pin faces a memory that reaches to the die edge, the
# port's buffer goes just past that memory, in the row at the pin's height, and
# global placement keeps it there. Left to global placement, these buffers
# gather below the memory and their wires climb over it on M5, which that
# layer can't carry. Repair may still resize them, so they are released for
# legalizing afterwards.
set block [ord::get_db_block]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $macro_halo]
set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]] getWidth]
set memories [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set used [dict create]
set port_buffers {}
set fixed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [lindex [$bterm getBPins] 0]
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set west [expr {[[$pin getBBox] xMin] == [$die xMin]}]
  set east [expr {[[$pin getBBox] xMax] == [$die xMax]}]
  if {!$west && !$east} continue
  set wall {}
  foreach box $memories {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    if {($west && [$box xMin] - [$die xMin] < $halo) || ($east && [$die xMax] - [$box xMax] < $halo)} {
      set wall $box
    }
  }
  if {$wall eq ""} continue
  set width [[$buffer getMaster] getWidth]
  set row_index [expr {($y - $core_bottom) / $row_height}]
  foreach step {0 1 -1 2 -2 3 -3} {
    set row_y [expr {$core_bottom + ($row_index + $step) * $row_height}]
    if {![dict exists $rows $row_y]} continue
    set placed 0
    foreach segment [dict get $rows $row_y] {
      lassign $segment left right orient
      if {$west && $left >= [$wall xMax] && $left < [$wall xMax] + 2 * $halo} {
        set x [expr {[dict exists $used $row_y,w] ? [dict get $used $row_y,w] : $left + $tap_width}]
        if {$x + $width > $right - $tap_width} continue
        dict set used $row_y,w [expr {$x + $width}]
      } elseif {$east && $right <= [$wall xMin] && $right > [$wall xMin] - 2 * $halo} {
        set x [expr {([dict exists $used $row_y,e] ? [dict get $used $row_y,e] : $right - $tap_width) - $width}]
        if {$x < $left + $tap_width} continue
        dict set used $row_y,e $x
      } else {
        continue
      }
      $buffer setOrient $orient
      $buffer setLocation $x $row_y
      $buffer setPlacementStatus FIRM
      lappend port_buffers $buffer
      incr fixed
      set placed 1
      break
    }
    if {$placed} break
  }
}
puts "port buffers fixed beside memories: $fixed"

# Port buffers below a hardened block
# A north pin above a partition or a channel has no row within about 180 um.
# Its buffer goes to the first row below the block, at the pin's x, and the
# wire between them runs straight down on the pin's layer. Repair leaves that
# wire alone, since a repeater on it would stand over the block, far from any
# row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set far_pin_distance [ord::microns_to_dbu 20.0]
set row_slots [dict create]
proc place_below_block {buffer bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] != [[$::block getDieArea] yMax]} { return 0 }
  set width [[$buffer getMaster] getWidth]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set candidates {}
  dict for {row_y segments} $::rows {
    if {$row_y + $::row_height > [$box yMin]} continue
    foreach segment $segments {
      lassign $segment left right orient
      if {$pin_x < $left + $::tap_width || $pin_x + $width > $right - $::tap_width} continue
      lappend candidates [list $row_y $left $right $orient]
    }
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  if {![llength $candidates] || [$box yMin] - [lindex $candidates 0 0] < $::far_pin_distance} { return 0 }
  foreach candidate [lrange $candidates 0 7] {
    lassign $candidate row_y left right orient
    set x [expr {$left + (($pin_x - $left) / $::site_width) * $::site_width}]
    set taken [expr {[dict exists $::row_slots $row_y] ? [dict get $::row_slots $row_y] : {}}]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval start end
      if {$x < $end && $x + $width > $start} { set x $end }
    }
    if {$x + $width > $right - $::tap_width} continue
    dict lappend ::row_slots $row_y [list $x [expr {$x + $width}]]
    $buffer setOrient $orient
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    [$bterm getNet] setDoNotTouch 1
    return 1
  }
  error "no row below [$bterm getName] for its port buffer"
}

set below 0
set below_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  if {[place_below_block $buffer $bterm]} {
    lappend below_buffers $buffer
    incr below
  }
}
puts "port buffers below hardened blocks: $below"

# Anchored registers
# Registers named in anchored_cells take the rows of anchor_box, in every
# second row from its south edge, and global placement keeps them there. The
# request counters meet the west pins in the same cycle and the east column's
# returns one cycle later, and left free they settle halfway between.
set anchored {}
if {[info exists anchored_cells]} {
  lassign [lmap value $anchor_box { ord::microns_to_dbu $value }] box_left box_bottom box_right box_top
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $box_bottom || [$box yMax] > $box_top} continue
    if {[$box xMax] <= $box_left || [$box xMin] >= $box_right} continue
    if {(([$box yMin] - $box_bottom) / $row_height) % 2} continue
    lappend slots [list [$box yMin] [expr {max([$box xMin] + $tap_width, $box_left)}] \
      [expr {min([$box xMax] - $tap_width, $box_right)}] [$row getOrient]]
  }
  set slots [lsort -integer -index 0 $slots]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $anchored_cells {
      if {[string match $pattern $name]} {
        lappend anchored $inst
        break
      }
    }
  }
  set anchored [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchored]
  set queue $anchored
  foreach slot $slots {
    lassign $slot y x right orient
    while {[llength $queue] && $x + [[[lindex $queue 0] getMaster] getWidth] <= $right} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  if {[llength $queue]} { error "anchor box too small: [llength $queue] registers left" }
  puts "registers anchored: [llength $anchored]"
}

# A level may place or fix cells of its own before global placement, adding
# them to anchored to have them legalized afterwards.
if {[file exists flow/$level/place.tcl]} { source flow/$level/place.tcl }

# Global placement
set placement_args {}
if {![info exists place_routability] || $place_routability} { lappend placement_args -routability_driven }
global_placement -timing_driven {*}$placement_args -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
source flow/scan_stitch.tcl

# Scan output buffers
# The chains are stitched after the ports were buffered, so a scan output
# that the stitch drives straight from a flip-flop gets its port buffer here,
# beside the pin; legalizing places it.
set scan_out_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} continue
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_flavours 0]] scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $bterm disconnect
  $bterm connect $port_net
  # The netlist writer names a net by its own name, so the inner net must
  # not keep the port's: scan_out[0] would then have two drivers.
  $net rename scan_out_stage_$index
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  if {[place_below_block $buffer $bterm]} {
    lappend below_buffers $buffer
  } else {
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr scan_out_buffers
}
puts "scan output buffers added: $scan_out_buffers"

# Scan input buffers
# Likewise, a scan input that synthesis left unread gets its port buffer only
# now: the top's first sign-off found 12 scan inputs meeting a flip-flop's SI
# with no buffer between.
set scan_in_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_flavours 0]] scan_in_buffer_$index]
  set port_net [odb::dbNet_create $block scan_in_port_$index]
  $bterm disconnect
  $bterm connect $port_net
  $net rename scan_in_stage_$index
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  if {[place_below_block $buffer $bterm]} {
    lappend below_buffers $buffer
  } else {
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr scan_in_buffers
}
puts "scan input buffers added: $scan_in_buffers"
estimate_parasitics -placement
foreach inst [concat $port_buffers $anchored] { $inst setPlacementStatus PLACED }
# The buffers below a block stay where they are, at their size. Left free,
# one of them (scan_out[5], build G) ended 99 um along the strip from its pin
# after placement, and its port wire then ran back along the strip (-163.8 ps
# after the tree).
foreach inst $below_buffers { $inst setDoNotTouch 1 }
step_done global_placement
report_stage 4_1_global_place

# Electrical repair at the slow corner
# A level whose wires cross hardened blocks sets a longest wire, so that
# long runs get repeaters before timing repair.
set repair_design_args {}
if {[info exists max_wire_length]} { lappend repair_design_args -max_wire_length $max_wire_length }
unset_case_analysis $scan_enable
repair_design {*}$repair_design_args
set_case_analysis 0 $scan_enable
step_done repair_design

# Detailed placement
# A level with hardened blocks lets a cell move further, since repair puts
# buffers on wires that cross a block.
set detail_args {}
if {[info exists detail_max_displacement]} {
  set detail_args [list -max_displacement $detail_max_displacement]
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement {*}$detail_args
improve_placement
optimize_mirroring
estimate_parasitics -placement
step_done detailed_placement

# Timing repair at the slow corner, on legal positions
# Legalizing moves some drivers away from their loads, so the wires are
# checked again before the timing repair, and the few new cells legalized.
unset_case_analysis $scan_enable
repair_design {*}$repair_design_args
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement {*}$detail_args
check_placement -verbose
estimate_parasitics -placement
step_done repair_timing
report_stage 4_2_detailed_place

# Supply check, now that every cell sits on a row
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Global route
# The routes serve the congestion figures and the timing with routed wire
# lengths. The routing stage routes again from the placement.
set_routing_adjustments
set route_args {}
if {[info exists congestion_iterations]} { lappend route_args -congestion_iterations $congestion_iterations }
global_route -allow_congestion -verbose {*}$route_args -congestion_report_file $report_dir/4_congestion.rpt
estimate_parasitics -global_routing
step_done global_route
report_stage 4_3_global_route

# Congestion map
# Each bin of 2 x 2 gcells gets its worst routing layer's usage over capacity.
# Layers that a memory blocks (M1 to M4) don't count where the bin's centre
# lies on the memory or its halo. Overflow is the sum of usage beyond capacity
# over every gcell and layer.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set layers [lmap name {M2 M3 M4 M5 M6} { [ord::get_db_tech] findLayer $name }]
set halo [ord::microns_to_dbu $macro_halo]
set memory_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set overflow 0
set channel [open $report_dir/4_congestion.csv w]
puts $channel "x0,y0,x1,y1,ratio"
for {set i 0} {$i < $columns} {incr i 2} {
  for {set j 0} {$j < $rows} {incr j 2} {
    set cells {}
    foreach column [list $i [expr {$i + 1}]] {
      foreach row [list $j [expr {$j + 1}]] {
        if {$column < $columns && $row < $rows} { lappend cells $column $row }
      }
    }
    set x0 [lindex $grid_x $i]
    set y0 [lindex $grid_y $j]
    set x1 [lindex $grid_x [expr {min($i + 2, $columns)}]]
    set y1 [lindex $grid_y [expr {min($j + 2, $rows)}]]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set under_memory 0
    foreach box $memory_boxes {
      lassign $box left bottom right top
      if {$centre_x > $left && $centre_x < $right && $centre_y > $bottom && $centre_y < $top} {
        set under_memory 1
      }
    }
    set worst 0.0
    foreach layer $layers {
      set usage 0.0
      set capacity 0.0
      foreach {column row} $cells {
        set used [$grid getUsage $layer $column $row]
        set free [$grid getCapacity $layer $column $row]
        set usage [expr {$usage + $used}]
        set capacity [expr {$capacity + $free}]
        if {$used > $free} { set overflow [expr {$overflow + $used - $free}] }
      }
      if {$under_memory && [$layer getRoutingLevel] <= 4} continue
      if {$capacity > 0} { set worst [expr {max($worst, $usage / $capacity)}] }
    }
    puts $channel [format "%.3f,%.3f,%.3f,%.3f,%.3f" [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $worst]
  }
}
close $channel
set channel [open $report_dir/4_3_global_route.rpt a]
puts $channel [format "global route overflow %d" [expr {round($overflow)}]]
close $channel

write_checkpoint 4_place
write_def $run_dir/4_place.def

# Pictures
set lefs [join [lef_files] ,]
exec klayout -zz -r flow/picture.py -rd def_file=$run_dir/4_place.def -rd lefs=$lefs \
  -rd out=$report_dir/4_place.png
exec klayout -zz -r flow/picture.py -rd def_file=$run_dir/4_place.def -rd lefs=$lefs \
  -rd congestion=$report_dir/4_congestion.csv -rd out=$report_dir/4_congestion.png
