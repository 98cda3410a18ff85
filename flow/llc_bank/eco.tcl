# llc_bank: settings of the repair on extracted wires
# The top's cells come in three flavours. Build G's extraction read -55.0 ps
# at SS on the replacement unit's owner_q paths into the command registers,
# 67.5 ps worse than its global route estimate, and the routing stage had
# already resized those paths; the SL twins keep each cell's outline, so the
# setup passes go on from L to SL after R to L.
set eco_setup_steps {{R L} {L SL}}
# Build G's extraction also found 29 pins over the slew limit (worst 387.5
# ps) whose drivers were mostly L already.
set eco_slew_flavours {L SL}
# Clock pins over 50 ps at TT have their leaf buffer go from L to SL. On
# build J's tree at TT on placement wires 16 of 10,704 clock pins read over
# 50 ps (7 over the limit of 60, worst 68.3 ps), all behind three BUFx8 L
# leaves.
set eco_clock_flavour_swaps 1
set eco_clock_flavours {L SL}
set eco_clock_slew_limit 50.0
# Hold buffers and the router's markers are mended in one incremental route
# (build J: -30.9 ps at FF on miss queue scan inputs, 6 router markers).
set eco_routed_repair 1
# Clock pins over the limit move to a nearer leaf inside that same route, so
# the top needs no second detailed route of its own. Build J's sign-off run
# read one clock pin at 65.9 ps at TT (u_replacement.previous_position_q[11])
# after its leaf went to SL.
set eco_clock_leaf_moves 1

# Routed repair's detailed route, again after DRT-1231
# Build L's routed repair stopped in the router's third pass with DRT-1231
# (no access point) on resp_data[175] SI, a cell that the repair had not
# touched. The nets of such a cell lose their wires and the route starts
# again, in up to three attempts in all.
set eco_route_attempts 3
# Nets under the markers that a route leaves lose their wires and are routed
# again, in up to eco_marker_rounds more routes; a net among them that carries
# one of the tree builder's own spacing rules (CTS_NDR_*) is routed again
# without it. The trunk's rule (trunk_2s) stays.
set eco_marker_rounds 1
rename detailed_route eco_detailed_route
proc eco_route_attempts {log arguments} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log "eco_detailed_route $arguments"} message]} return
    if {$message ne "DRT-1231" || $attempt >= $::eco_route_attempts} { error $message }
    set channel [open $log]
    set found [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $channel] - inst_name]
    close $channel
    if {!$found} { error "eco: DRT-1231 without a pin in $log" }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: DRT-1231 on $inst_name, which is no instance" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: DRT-1231 at $inst_name, its nets to route again (attempt [expr {$attempt + 1}])"
  }
}
proc detailed_route {args} {
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  for {set round 0} {1} {incr round} {
    set log $::run_dir/logs/eco_detailed_route[expr {$round ? "_$round" : ""}].log
    eco_route_attempts $log $args
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^violation type} $text]
    if {$markers == 0 || $round >= $::eco_marker_rounds} return
    set nets [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name ni {VDD VSS}} { dict set nets $name 1 }
    }
    set rules 0
    foreach name [dict keys $nets] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "eco: marker net $name not found" }
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr rules
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    file copy -force $report [file rootname $report]_round$round[file extension $report]
    puts "eco: $markers router violations after route [expr {$round + 1}]; [dict size $nets] nets under them\
          to route again, $rules of them without the tree builder's spacing rule"
  }
}

# Nets under the routed repair's new cells
# Build M's routed repair put 341 delay buffers on free sites beside their
# endpoints and took out only the nets that it had changed, and its detailed
# route ended with 314 violations on M1 and M2, 272 of them on the miss queue
# entries' clock nets, which it had not taken out. Wires of other nets left
# over a new cell's pins would give such markers; that cause is not confirmed.
# Before the repair's global route, every net with a wire on
# eco_overlap_layers within eco_overlap_margin of a new cell loses its wires
# and is routed again with the buffers' own nets.
set eco_overlap_layers {M1 M2}
set eco_overlap_margin 0.05
rename global_route eco_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && [info exists ::new_insts] && [llength $::new_insts]} {
    eco_rip_under_new_cells
  }
  eco_global_route {*}$args
}

# The boxes of a wire's shapes on the named layers, vias on each of theirs
proc eco_wire_boxes {wire layers} {
  set boxes {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
        set on [expr {$via ne "NULL" && ([[$via getBottomLayer] getName] in $layers || \
                                         [[$via getTopLayer] getName] in $layers)}]
      } else {
        set on [expr {[[$shape getTechLayer] getName] in $layers}]
      }
      if {$on} { lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_itr
  return $boxes
}

proc eco_rip_under_new_cells {} {
  set dbu [$::block getDbUnitsPerMicron]
  set margin [expr {round($::eco_overlap_margin * $dbu)}]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach inst $::new_insts {
    set box [$inst getBBox]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $cell x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by $cell
      }
    }
  }
  set count 0
  set rule_nets 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach shape [eco_wire_boxes $wire $::eco_overlap_layers] {
      lassign $shape sx0 sy0 sx1 sy1
      for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin && !$hit} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin && !$hit} {incr by} {
          if {![dict exists $bins $bx,$by]} continue
          foreach cell [dict get $bins $bx,$by] {
            lassign $cell x0 y0 x1 y1
            if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} { set hit 1; break }
          }
        }
      }
      if {$hit} break
    }
    if {!$hit} continue
    if {[$net getNonDefaultRule] ne "NULL"} { incr rule_nets }
    odb::dbWire_destroy $wire
    dict set ::changed_nets [$net getName] 1
    incr ::ripped
    incr count
  }
  puts "eco: $count nets with a wire on $::eco_overlap_layers within $::eco_overlap_margin um of a new cell\
        to route again, $rule_nets of them with a non-default rule"
}

# Hold endpoints of the routed repair at SS too
# The repair picks its endpoints at FF. On build M's extraction the worst
# hold at SS was the input scan_in[11] into a miss queue header entry's SI,
# -25.8 ps on its port budget: an input's budget does not scale with the
# corner, while the capture clock comes about 300 ps later at SS than at
# FF. Once the repair has begun (new_insts exists), its endpoint search at FF
# runs over both corners instead, in one search, since a later search frees
# the path ends of an earlier one; the repair's loop reads each pin's worst
# hold slack over both corners.
rename find_timing_paths eco_find_timing_paths
proc find_timing_paths {args} {
  set scene [lsearch -exact $args -scenes]
  set delay [lsearch -exact $args -path_delay]
  if {[info exists ::new_insts] && $scene >= 0 && [lindex $args $scene+1] eq "fast" && \
        $delay >= 0 && [lindex $args $delay+1] eq "min"} {
    set fast [dict create]
    foreach path_end [eco_find_timing_paths {*}$args] { dict set fast [get_full_name [$path_end pin]] 1 }
    set paths [eco_find_timing_paths {*}[lreplace $args $scene+1 $scene+1 {slow fast}]]
    set slow 0
    foreach path_end $paths { if {![dict exists $fast [get_full_name [$path_end pin]]]} { incr slow } }
    puts "eco: [llength $paths] hold endpoints under the margin at SS or FF, $slow of them at SS only"
    return $paths
  }
  return [eco_find_timing_paths {*}$args]
}
