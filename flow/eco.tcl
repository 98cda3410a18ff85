# Post-route repair on extracted wires by threshold voltage swaps
# A swap between the R and L flavours keeps a cell's outline and pins, so
# every wire stays as routed and the database needs no new route.
source flow/common.tcl

# Extracted parasitics
# Extraction drops the router's patches from the database it runs on, and a
# repaired database written after it lost two M2 shapes in its GDS (LVS at
# sign-off). The extraction therefore runs in a session of its own.
if {[info exists ::env(ECO_EXTRACTION)]} {
  read_db $run_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $run_dir/5_eco.spef
  exit
}

# Clock pins at the typical corner
# Sign-off limits the slew at every clock pin at the typical corner, which
# this stage does not otherwise load. A session of its own lists each clock
# pin over eco_clock_slew_limit on the extracted wires.
if {[info exists ::env(ECO_CLOCK_SLEWS)]} {
  suppress_message STA 1212
  foreach file [concat [liberty_files TT] [macro_liberty_files]] { read_liberty $file }
  if {[info exists hard_blocks]} {
    foreach name $hard_blocks { read_liberty $hard_block_views/${name}_typical.lib }
  }
  read_db $run_dir/5_route.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  flow_timing_setup
  set_propagated_clock [all_clocks]
  read_spef $run_dir/5_eco.spef
  # The clock pins are those of registers, memories and clock gates; the
  # tree's own buffers and dummy loads are not clock pins.
  set channel [open $run_dir/5_eco_clock_slews.txt w]
  set pins [concat [all_registers -clock_pins] \
              [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~$clock_gate_pattern"] -filter "name==CLK"] \
              [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*"] -filter "name==CLK"]]
  set seen [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    # The property is in the SDC's units (ps).
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEWS)} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      puts $channel [list [$inst getName] [get_property $pin lib_pin_name] [format %.1f $slew]]
    }
  }
  puts "clock pins read at TT: [dict size $seen]"
  close $channel
  exit
}

# Libraries of both corners, with the SRAM flavour's buffers and inverters
# for the last hold swaps
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} tag {SS FF} {
  foreach file [concat [liberty_files $tag] [macro_liberty_files]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_${tag}_nldm_220122.lib.gz
  if {[info exists hard_blocks]} {
    foreach name $hard_blocks {
      read_liberty -corner $corner $hard_block_views/${name}_$corner.lib
    }
  }
}
exec env ECO_EXTRACTION=1 openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) flow/eco.tcl \
  >@ stdout 2>@ stderr
# A level's own hook (flow/LEVEL/eco.tcl) may set the margins, passes,
# flavours and clock steps below; it is read before the clock pin session,
# which needs its limit.
if {[file exists flow/$level/eco.tcl]} { source flow/$level/eco.tcl }
if {![info exists eco_clock_slew_limit]} { set eco_clock_slew_limit 50.0 }
if {![info exists eco_clock_leaf_moves]} { set eco_clock_leaf_moves 1 }
if {![info exists eco_clock_flavour_swaps]} { set eco_clock_flavour_swaps 0 }
if {$eco_clock_leaf_moves || $eco_clock_flavour_swaps} {
  exec env ECO_CLOCK_SLEWS=$eco_clock_slew_limit openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    flow/eco.tcl >@ stdout 2>@ stderr
}
read_db $run_dir/5_route.odb
read_lef -library $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
set ::clock_tree_built 1
read_sdc $sdc_file
flow_timing_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $run_dir/5_eco.spef
}
step_done extraction

proc report_eco {title} {
  set file $::report_dir/5_4_eco.rpt
  set channel [open $file a]
  puts $channel "== $title"
  close $channel
  tee -quiet -append -file $file { report_worst_slack -max -digits 1 }
  tee -quiet -append -file $file { report_worst_slack -min -digits 1 }
  tee -quiet -append -file $file { report_tns -digits 1 }
  tee -quiet -append -file $file { report_tns -min -digits 1 }
  tee -quiet -append -file $file { report_check_types -max_slew -max_capacitance -violators }
  foreach corner {slow fast} {
    tee -quiet -append -file $file "report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end -digits 1"
  }
}
file delete $report_dir/5_4_eco.rpt
report_eco "routed, extracted"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Margins (ps)
# Setup aims 20 ps past zero, since the sign-off timer has read the routed
# partition up to 19 ps slower than this one. A hold swap must leave the cell
# 30 ps of setup slack.
if {![info exists eco_setup_margin]} { set eco_setup_margin 20 }
if {![info exists eco_hold_setup_reserve]} { set eco_hold_setup_reserve 30 }

# Flavours
# Setup swaps run as passes from one flavour to a faster one, and the driver
# of a pin over its slew limit goes to the first stronger flavour listed. A
# level's hook may add passes and flavours.
if {![info exists eco_setup_steps]} { set eco_setup_steps {{R L}} }
if {![info exists eco_slew_flavours]} { set eco_slew_flavours {L} }

# Swaps along the worst paths
# Each pass takes the worst path that misses its margin and swaps the cell on
# it that gains most, provided the other check at that cell keeps its
# reserve. OpenROAD's own repair restricted to flavour swaps stopped with a
# segmentation fault on this database, so the passes are written out here.
proc flavour_twin {master flavour} {
  set name [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_$flavour]
  if {$name eq $master || [get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# Paths from inputs include the clock path to their reference register, and
# a swap there moves the mean arrival that every port budget counts from, so
# cells that drive a clock net are left to the clock steps.
proc drives_clock {inst} {
  set cell [sta::sta_to_db_inst $inst]
  if {$cell eq "NULL"} { return 1 }
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc swap_pass {check margin from to reserve tried} {
  upvar 1 $tried done
  if {$check eq "setup"} {
    set delay max
    set scene slow
    set other slack_min
  } else {
    set delay min
    set scene fast
    set other slack_max
  }
  # Pins are read off every path first: a property query updates the timing
  # and leaves the path objects stale.
  set paths [lmap path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                              -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    [$path_end path] pins
  }]
  foreach pins $paths {
    set best ""
    set previous ""
    foreach pin $pins {
      set stage [expr {$previous eq "" ? 0.0 : [get_property $pin arrival_${delay}_rise] - [get_property $previous arrival_${delay}_rise]}]
      set previous $pin
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $done $name] || [drives_clock $inst]} continue
      set master [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_$from $master]} continue
      set twin [flavour_twin $master $to]
      if {$twin eq "" || [get_property $pin $other] < $reserve} continue
      if {$best eq "" || $stage > [lindex $best 2]} { set best [list $name $twin $stage] }
    }
    if {$best ne ""} {
      lassign $best name twin
      dict set done $name 1
      replace_cell $name $twin
      return 1
    }
  }
  return 0
}

proc swap_passes {check margin from to reserve limit {tried {}}} {
  set swaps 0
  while {$swaps < $limit && [swap_pass $check $margin $from $to $reserve tried]} { incr swaps }
  return $swaps
}

# Port registers
# A register on a port path must see its clock within 5% of the period of
# the mean register arrival at every corner. For one that comes too early,
# the first L buffer on its clock path goes to the R flavour, which delays
# that buffer's whole subtree a little.
proc port_registers {} {
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    lappend pins [[$path_end path] pin]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 4] {
    lappend pins [lindex [[$path_end path] pins] 0]
  }
  set names [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} { dict set names [get_full_name $inst] 1 }
  }
  dict keys $names
}

set clock_name [get_name [lindex [all_clocks] 0]]
set skew_limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
# A register within 6 ps of the limit counts as early, which leaves room for
# the data swaps that follow.
set skew_guard 6.0
set registers [port_registers]
set leaf_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set early {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock_name $corner]
    foreach name $registers {
      set pin [get_pins $name/CLK]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $clock_name $corner]} continue
      set offset [expr {[sta::time_sta_ui [dict get $arrival $clock_name $corner]] - $mean}]
      if {$offset > $skew_guard - $skew_limit} continue
      puts [format "eco: %s %.1f ps from the mean at %s" $name $offset $corner]
      lappend early $pin
    }
  }
  # The first L buffer on the way up from the register is swapped, once a round.
  set swapped_now [dict create]
  foreach pin $early {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    for {set level 0} {$level < 4} {incr level} {
      # A net driven by a port (the clock root) has no driving cell.
      set output [$net getFirstOutput]
      if {$output eq "NULL"} break
      set driver [$output getInst]
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master]} break
      if {[dict exists $swapped_now [$driver getName]]} break
      set twin [flavour_twin $master R]
      if {$twin ne "" && $twin ne $master} {
        puts "eco: clock buffer [$driver getName] to $twin"
        replace_cell [$driver getName] $twin
        dict set swapped_now [$driver getName] 1
        incr leaf_swaps
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[dict size $swapped_now] == 0} break
}
step_done port_registers

# Clock drivers
# A clock pin over eco_clock_slew_limit at the typical corner, as the session
# above listed it, has its driving buffer go to the next stronger flavour in
# eco_clock_flavours (a level's hook turns this on with
# eco_clock_flavour_swaps). The twin keeps the outline and pins, so no wire
# changes. The buffer's subtree sees its clock a little earlier, which the
# setup and hold passes below time. A buffer that the port register step
# has just taken to R is not in the list of flavours and keeps it.
set clock_swaps 0
if {$eco_clock_flavour_swaps} {
  set channel [open $run_dir/5_eco_clock_slews.txt]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  set seen [dict create]
  foreach line $listed {
    if {$line eq ""} continue
    lassign $line inst_name term_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: clock pin $inst_name/$term_name not found" }
    set driver [[[$inst findITerm $term_name] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "eco: clock pin $inst_name/$term_name has no driver" }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {[dict exists $seen [$buffer getName]]} continue
    dict set seen [$buffer getName] 1
    set flavour [regsub {^.*_ASAP7_75t_} $master ""]
    set index [lsearch -exact $eco_clock_flavours $flavour]
    if {![string match BUF* $master] || $index < 0 || $index + 1 >= [llength $eco_clock_flavours]} {
      puts "eco: $inst_name/$term_name $slew ps at TT, driver [$buffer getName] ($master) kept"
      continue
    }
    set twin [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_[lindex $eco_clock_flavours [expr {$index + 1}]]]
    if {[get_lib_cells -quiet */$twin] eq ""} { error "eco: no library cell $twin" }
    replace_cell [$buffer getName] $twin
    incr clock_swaps
    puts "eco: $inst_name/$term_name $slew ps at TT, driver [$buffer getName] to $twin"
  }
}
puts "eco: $clock_swaps clock drivers to a stronger flavour for clock slews"
step_done clock_drivers

# Setup: R to L. Hold: L back to R, the slower flavour.
set setup_swaps 0
foreach pair $eco_setup_steps {
  lassign $pair from to
  incr setup_swaps [swap_passes setup $eco_setup_margin $from $to [expr {$eco_hold_margin + 5}] 1000]
}
puts "eco: $setup_swaps cells to a faster flavour for setup"
step_done setup
set hold_swaps [swap_passes hold $eco_hold_margin L R $eco_hold_setup_reserve 1000]
puts "eco: $hold_swaps cells to the R flavour for hold"

# A hold miss with no L cell left on its data path gets a later launch: the
# first L buffer up the launching register's clock goes to R, if the register's
# outputs keep the setup margin.
proc launch_swaps {reserve limit} {
  set swaps 0
  set done [dict create]
  while {$swaps < $limit} {
    set starts [lmap path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
                                 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      lindex [[$path_end path] pins] 0
    }]
    set changed 0
    foreach start $starts {
      if {[$start is_top_level_port]} continue
      set register [$start instance]
      set kept 1
      foreach output [get_pins -of_objects $register -filter "direction==output"] {
        if {[get_property $output slack_max] < $reserve} { set kept 0 }
      }
      if {!$kept} continue
      set net [[[sta::sta_to_db_inst $register] findITerm [get_property $start lib_pin_name]] getNet]
      for {set level 0} {$level < 4 && !$changed} {incr level} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} break
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} break
        set twin [flavour_twin $master R]
        if {$twin ne "" && $twin ne $master && ![dict exists $done [$driver getName]]} {
          puts "eco: clock buffer [$driver getName] to $twin, later launch from [get_full_name $register]"
          replace_cell [$driver getName] $twin
          dict set done [$driver getName] 1
          set changed 1
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$changed} break
    }
    if {!$changed} break
    incr swaps
  }
  return $swaps
}
set launch_swaps [launch_swaps $eco_setup_margin 12]
puts "eco: $launch_swaps clock buffers to the R flavour for a later launch"

# Port paths keep their cells
# The top was built on this partition's timing views, so cells on port paths
# keep their flavour, and so do the other loads of those paths' nets, whose
# pin capacitance would move the views' arcs.
set port_cells [dict create]
set port_path_cells [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] \
                [get_fanin -to [all_outputs] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  dict set port_cells [$inst getName] 1
  dict set port_path_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] { dict set port_cells [[$load getInst] getName] 1 }
  }
}

# SRAM flavour for the misses left
# A hold miss that is left has only R cells on its data path. Its buffers and
# inverters go to the SRAM flavour, the kit's slowest, which keeps the outline
# and pins. Such a buffer is about 4 ps slower at SS for each picosecond it
# gains at FF, so it needs a larger setup reserve than an R swap.
set eco_sram_setup_reserve 100
set sram_swaps [swap_passes hold $eco_hold_margin R SRAM $eco_sram_setup_reserve 200 $port_cells]
puts "eco: $sram_swaps cells to the SRAM flavour for hold"

# A miss that is still left may have its R cells only among the other loads
# of a port path's nets. Those go to the SRAM flavour too, since no port path
# runs through them: the port path's net sees the twin's input pin, 0.03 fF
# less on a BUFx2, and the views' arcs move by far less than a picosecond.
# The short outline's write chain bit 98 into u_data_a0 and u_data_b0 missed
# by 0.5 ps at FF with its only R buffers among such loads.
set load_swaps [swap_passes hold 0 R SRAM $eco_sram_setup_reserve 20 $port_path_cells]
puts "eco: $load_swaps loads of port nets to the SRAM flavour for hold"
incr sram_swaps $load_swaps

# After these swaps the timer's worst slack kept a stale endpoint (-469.0 ps
# at an SI pin whose own slack was +984.7 ps), while every pin's slack stayed
# right. Arrivals are therefore found afresh before the reports.
sta::arrivals_invalid
step_done hold

# Slews
# The driver of a pin over its slew limit goes to the L flavour, the stronger
# one, where the hold slack at its output keeps the margin and some reserve.
proc slew_violators {} {
  set file $::report_dir/5_4_eco_slews.rpt
  tee -quiet -file $file { report_check_types -max_slew -violators }
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  close $channel
  return $pins
}
set flavour_rank {R 0 L 1 SL 2}
set slew_swaps 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} continue
  if {[drives_clock [$driver instance]]} continue
  set inst [get_full_name [$driver instance]]
  set master [get_property [$driver instance] ref_name]
  set twin ""
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> current] && [dict exists $flavour_rank $current]} {
    foreach flavour $eco_slew_flavours {
      if {[dict get $flavour_rank $flavour] <= [dict get $flavour_rank $current]} continue
      set twin [flavour_twin $master $flavour]
      if {$twin ne ""} break
    }
  }
  if {$twin eq ""} continue
  if {[get_property $driver slack_min] < $eco_hold_margin + 5} continue
  replace_cell $inst $twin
  incr slew_swaps
}
puts "eco: $slew_swaps drivers to a stronger flavour for slews"
step_done slews

# Every changed cell must keep its outline, or its wires would no longer fit.
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "eco: [$inst getName] changed its outline ([$before getName] to [$after getName])"
  }
  incr swapped
}
puts "eco: $swapped cells swapped"

# Clock leaves
# A clock pin over eco_clock_slew_limit at the typical corner moves to the
# nearest other leaf buffer under the same parent net, if that is nearer than
# its own, and the changed nets are routed again. In the short outline the
# leaf buffer of decide_sideband[91] reached four sinks 13 um west of it over
# about 1.8 kohm of routed wire (64.2 ps at TT against the limit of 60), with
# a sibling leaf 2 um from them. The partition's base outline has no clock
# pin over 33 ps there, so nothing moves.
set leaf_moves 0
# With the routed repair below, the moves wait for its incremental route.
if {![info exists eco_routed_repair]} { set eco_routed_repair 0 }
set pending_leaf_moves {}
set pending_leaf_nets {}
if {$eco_clock_leaf_moves} {
  set channel [open $run_dir/5_eco_clock_slews.txt]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  set changed_nets [dict create]
  set moves {}
  # A leaf may have changed flavour in the steps above; its size decides.
  set buffer_bases [lmap name $cts_buffers { regsub {_ASAP7_75t_[A-Z]+$} $name "" }]
  foreach line $listed {
    if {$line eq ""} continue
    lassign $line inst_name term_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: clock pin $inst_name/$term_name not found" }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set leaf_base [regsub {_ASAP7_75t_[A-Z]+$} [[$leaf getMaster] getName] ""]
    if {$leaf_base ni $buffer_bases} {
      puts "eco: $inst_name/$term_name [format %.1f $slew] ps at TT, driven by [$leaf getName], not a leaf buffer"
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    lassign [[$iterm getInst] getLocation] sx sy
    lassign [$leaf getLocation] lx ly
    set best ""
    set best_distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
    foreach load [$parent getITerms] {
      if {![$load isInputSignal]} continue
      set sibling [$load getInst]
      if {$sibling eq $leaf || [regsub {_ASAP7_75t_[A-Z]+$} [[$sibling getMaster] getName] ""] ne $leaf_base} continue
      lassign [$sibling getLocation] bx by
      set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
      if {$distance < $best_distance} {
        set best $sibling
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "eco: $inst_name/$term_name [format %.1f $slew] ps at TT, no nearer leaf"
      continue
    }
    lappend moves [list $iterm [[$best findITerm Y] getNet]]
    dict set changed_nets [$net getName] $net
    dict set changed_nets [[[$best findITerm Y] getNet] getName] [[$best findITerm Y] getNet]
    puts "eco: $inst_name/$term_name [format %.1f $slew] ps at TT, from [$leaf getName] to [$best getName]"
  }
  if {[llength $moves] && $eco_routed_repair} {
    set pending_leaf_moves $moves
    set pending_leaf_nets [dict keys $changed_nets]
  } elseif {[llength $moves]} {
    set_routing_adjustments
    global_route -start_incremental
    foreach move $moves {
      lassign $move iterm target
      $iterm disconnect
      $iterm connect $target
      incr leaf_moves
    }
    dict for {name net} $changed_nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental -congestion_report_file $report_dir/5_4_eco_congestion.rpt
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
      -clock $min_clock_layer-$max_routing_layer
    detailed_route -output_drc $report_dir/5_4_eco_route_drc.rpt -droute_end_iter 25 -verbose 1
    set channel [open $report_dir/5_4_eco_route_drc.rpt r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco: $leaf_moves clock pins moved to a nearer leaf, router violations $markers"
    # The report below still times the changed nets on their old extracted
    # wires; the finishing stage extracts them again.
  }
}
step_done clock_leaves

# Routed repair
# What the swaps leave is mended on the routed database, in one incremental
# route that keeps every other wire: a hold miss at FF gets delay buffers in
# front of its endpoint, and the nets under each marker that the routing
# stage's detailed router left are routed again, with the other nets that
# reach a partition pin or a cell within eco_rip_window of the marker. A
# level's hook turns this on with eco_routed_repair. Build J's top kept
# -30.9 ps at FF on miss queue scan inputs whose launching register's output
# drives the input directly, so no swap could slow them, and 6 router
# markers, 5 of them where two read chain nets left u_way_group3's east pins.
if {![info exists eco_hold_buffer]} { set eco_hold_buffer BUFx2_ASAP7_75t_SRAM }
if {![info exists eco_hold_buffers_per_pin]} { set eco_hold_buffers_per_pin 4 }
if {![info exists eco_rip_window]} { set eco_rip_window 3.0 }
set hold_buffers 0
set ripped 0
set eco_markers -1
if {$eco_routed_repair} {
  if {[get_lib_cells -quiet */$eco_hold_buffer] eq ""} { error "eco: no library cell $eco_hold_buffer" }
  set dbu [$block getDbUnitsPerMicron]
  set_routing_adjustments
  global_route -start_incremental
  set changed_nets [dict create]
  set new_insts {}

  # Clock pins that the step above moves to a nearer leaf
  foreach move $pending_leaf_moves {
    lassign $move iterm target
    $iterm disconnect
    $iterm connect $target
    incr leaf_moves
  }
  foreach name $pending_leaf_nets { dict set changed_nets $name 1 }
  puts "eco: $leaf_moves clock pins moved to a nearer leaf"

  # Hold buffers, one at a time in front of the endpoint, until the pin
  # keeps the margin at FF or has its number of buffers. Each goes beside
  # the endpoint's cell; the legaliser then moves only the new cells.
  set endpoints [lmap path_end [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_margin \
                                  -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    get_full_name [$path_end pin]
  }]
  puts "eco: [llength $endpoints] endpoints under $eco_hold_margin ps of hold slack at FF"
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    for {set count 0} {$count < $eco_hold_buffers_per_pin} {incr count} {
      set slack [get_property $pin slack_min]
      if {$slack >= $eco_hold_margin} break
      if {[get_property $pin slack_max] < $eco_hold_setup_reserve} {
        puts "eco: $name keeps [format %.1f $slack] ps of hold, its setup slack is under the reserve"
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      # Beside the endpoint pin itself, which for a partition lies on its edge
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # insert_buffer appends a number to the names given, and returns the
      # new instance.
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_ -net_name eco_hold_net_]]
      if {$inst eq "NULL"} { error "eco: insert_buffer gave no instance before $name" }
      lappend new_insts $inst
      dict set changed_nets [$net getName] 1
      dict set changed_nets [[[$inst findITerm Y] getNet] getName] 1
      incr hold_buffers
    }
  }
  puts "eco: $hold_buffers hold buffers"
  step_done hold_buffers

  if {[llength $new_insts]} {
    # Only the new cells move: everything else is locked for the legaliser.
    set unlocked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
      }
    }
    foreach inst $new_insts { $inst setPlacementStatus PLACED }
    detailed_placement -max_displacement {20 20}
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    check_placement -verbose
  }

  # Nets under the routing stage's markers, and their neighbours
  set channel [open $report_dir/5_route_drc.rpt]
  set report [read $channel]
  close $channel
  set windows {}
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      # The report names a net as the database does, brackets escaped.
      if {$name ni {VDD VSS}} { dict set changed_nets $name 1 }
    }
    lappend windows [lmap value [list [expr {$x0 - $eco_rip_window}] [expr {$y0 - $eco_rip_window}] \
                                  [expr {$x1 + $eco_rip_window}] [expr {$y1 + $eco_rip_window}]] {
      expr {round($value * $dbu)}
    }]
  }
  puts "eco: [llength $windows] router markers from the routing stage"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
      set block_inst [[$inst getMaster] isBlock]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {$block_inst} {
          # A partition or memory: only the pins inside the window
          set bbox [$iterm getBBox]
          if {[$bbox xMax] < $wx0 || [$bbox xMin] > $wx1 || [$bbox yMax] < $wy0 || [$bbox yMin] > $wy1} continue
        }
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr ripped
  }
  puts "eco: $ripped nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/5_4_eco_congestion.rpt
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $report_dir/5_4_eco_route_drc.rpt -droute_end_iter 25 -verbose 1
  set channel [open $report_dir/5_4_eco_route_drc.rpt r]
  set eco_markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "eco: router violations after the routed repair $eco_markers"
  step_done routed_repair
}

report_eco "after the swaps"
set channel [open $report_dir/5_4_eco.rpt a]
puts $channel "routed repair: $hold_buffers hold buffers, $ripped nets routed again, router violations $eco_markers (-1: not run); the timing above reads the changed nets without their new wires"
puts $channel "cells swapped $swapped: $leaf_swaps clock buffers to R for port registers, $clock_swaps clock drivers to a stronger flavour for clock slews, $setup_swaps to a faster flavour for setup, $hold_swaps to R for hold, $launch_swaps clock buffers to R for a later launch, $sram_swaps to SRAM for hold, $slew_swaps drivers to a stronger flavour for slews; $leaf_moves clock pins moved to a nearer leaf"
close $channel

write_checkpoint 5_eco
