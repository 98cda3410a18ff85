# Global route, repair with routed wires, detailed route
source flow/common.tcl
source flow/repair.tcl

# Libraries of both corners
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} tag {SS FF} {
  foreach file [concat [liberty_files $tag] [macro_liberty_files]] {
    read_liberty -corner $corner $file
  }
  if {[info exists hard_blocks]} {
    foreach name $hard_blocks {
      read_liberty -corner $corner $hard_block_views/${name}_$corner.lib
    }
  }
}
read_db $run_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
flow_timing_setup
set_propagated_clock [all_clocks]
set scan_enable [get_ports $scan_enable_port]
if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }
if {![info exists timing_repair]} { set timing_repair 1 }
if {![info exists hold_repair]} { set hold_repair $timing_repair }
# Slew margin in percent for the repairs on global route parasitics
if {![info exists route_slew_margin]} { set route_slew_margin 0 }

# Global route
set_routing_adjustments
# A level may leave pin access to the detailed router (route_pin_access_first).
if {![info exists route_pin_access_first] || $route_pin_access_first} { pin_access }
# A level may stop after some passes and leave the overflow that remains to
# the detailed router (route_congestion_iterations, route_allow_congestion).
set route_args {}
if {[info exists route_congestion_iterations]} {
  lappend route_args -congestion_iterations $route_congestion_iterations
}
if {[info exists route_allow_congestion] && $route_allow_congestion} { lappend route_args -allow_congestion }
global_route -verbose {*}$route_args -congestion_report_file $report_dir/5_congestion.rpt
estimate_parasitics -global_routing
step_done global_route
report_stage 5_1_global_route

# Repair with global route parasitics
# Moved and new cells are legalized and their nets routed again after the
# first slew repair and after the last step.
# Every global_route call sets the router's congestion passes and whether it
# may stop with overflow, 50 passes and no when not given, and these also
# hold for the routes that the repairs make after it. Without them, build
# F2's routing stage spent over 20 minutes in its first incremental route (50
# passes over the 17 overflow left at 20%, then the clock root's spacing rule
# dropped).
proc legalize_and_route {name} {
  global_route -start_incremental {*}$::route_args
  detailed_placement
  global_route -end_incremental {*}$::route_args \
    -congestion_report_file $::report_dir/5_congestion_$name.rpt
  estimate_parasitics -global_routing
}

proc slew_step {name} {
  repair_step $name {
    unset_case_analysis $::scan_enable
    repair_design -slew_margin $::route_slew_margin
    set_case_analysis 0 $::scan_enable
  }
}

# A level may limit setup repair to some moves (route_setup_repair_args) and
# run it without clock reconvergence pessimism removal (setup_repair_crpr).
if {![info exists route_setup_repair_args]} { set route_setup_repair_args {} }
proc setup_step {name} {
  if {[info exists ::setup_repair_crpr] && !$::setup_repair_crpr} { set ::sta_crpr_enabled 0 }
  repair_step $name {
    repair_timing -setup -setup_margin $::route_setup_margin -repair_tns 100 {*}$::route_setup_repair_args
  }
  set ::sta_crpr_enabled 1
}

slew_step "slew and capacitance"
legalize_and_route repair_design
if {$timing_repair} { setup_step setup }
set hold_args {}
if {[info exists hold_buffer_percent]} { lappend hold_args -max_buffer_percent $hold_buffer_percent }
if {[info exists route_hold_setup_margin]} { lappend hold_args -setup_margin $route_hold_setup_margin }
proc hold_step {name} {
  repair_step $name {
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_args
  }
}
if {$hold_repair} { hold_step hold }

# Hold buffers lengthen some wires and load some drivers, so slews and setup
# are repaired once more. The buffers are legalized and routed first: near
# the south pins the rows are full, and legalizing moved hold buffers of the
# command inputs tens of microns away after the last setup step had passed
# them (+25.2 ps before, -101.3 ps after, sixth partition run).
legalize_and_route repair_timing_hold
slew_step "slew and capacitance, again"
if {$timing_repair} { setup_step "setup, again" }

# Slews and hold once more after the last setup step
# Setup repair resizes and removes buffers without looking at slews. In the
# sixth partition run its last step left the port buffer of wchain_data_out[18]
# at 338 ps of slew here, at the end of a 134 um wire (405 ps once routed),
# and hold stood at -21.8 ps after the second slew and setup steps.
slew_step "slew and capacitance, last"
if {$hold_repair} { hold_step "hold, again" }
legalize_and_route repair_timing

# A level may repair setup once more after that legalization
# (route_final_setup), and then legalize the cells that this step resized.
# Build H's top reached +42.1 ps before the last legalization and -10.2 ps
# after it, on the replacement unit's owner_q paths.
if {$timing_repair && [info exists route_final_setup] && $route_final_setup} {
  setup_step "setup, after legalization"
  legalize_and_route repair_timing_final
  report_worst_slack -max -digits 1
}
check_placement -verbose
step_done legalization

set file $report_dir/5_2_global_route.rpt
report_stage 5_2_global_route
tee -quiet -append -file $file { report_worst_slack -min -digits 1 }
tee -quiet -append -file $file { report_tns -min -digits 1 }
foreach corner {slow fast} {
  tee -quiet -append -file $file "report_checks -path_delay min_max -scenes $corner -format end -digits 1"
}
tee -quiet -append -file $file { report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 }
report_repair_steps $file

# Antennas
# The kit's technology LEF has no antenna rules, so this only confirms that.
check_antennas -report_file $report_dir/5_antenna.rpt

# Detailed route
# The last few violations of the partition stayed put from pass 15 to 21, so
# the router stops after 25 passes. Whatever it leaves goes on to the sign-off
# DRC check, which judges the layout, and stands in the stage's report.
# The detailed router takes its layers from the last set_routing_layers, so
# a spare layer of the global router is taken back first.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $run_dir/logs/5_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 25 -verbose 1
step_done detailed_route

set channel [open $report_dir/5_route_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $report_dir/5_3_route.rpt w]
puts $channel "router violations $markers"
close $channel
puts "router violations: $markers"

write_checkpoint 5_route
