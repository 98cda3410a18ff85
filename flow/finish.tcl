# Filler, final database, extraction, GDS and the final timing report
source flow/common.tcl

# Libraries of both corners, with the SRAM flavour's buffers and inverters
# that the post-route repair may have used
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
read_db $run_dir/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_sdc $sdc_file
flow_timing_setup
set_propagated_clock [all_clocks]

# Routed database without filler, for the picture
write_def $run_dir/5_route.def

# Filler
# Every flavour has its own implant layer, so the gaps next to each flavour
# take fillers of that flavour.
set fillers {}
foreach cell $filler_cells {
  foreach vt $vt_flavours {
    lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose
# global_connect passes over a cell marked do-not-touch, and build J's 101
# port buffers below the partitions (placement stage) kept both supply pins
# on no net (sign-off grid check). No stage edits a cell after this one, so
# the marks go first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
step_done filler

# Port nets carry their ports' names
# The netlist writer joins an input port only to a net of the port's own name.
# A late scan port buffer moves its port to a new net (placement stage), which
# the netlist would otherwise leave unconnected.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    error "port [$bterm getName] is on net [$net getName], and another net has the port's name"
  }
  $net rename [$bterm getName]
}

# Final database, DEF and netlist
# These are written before extraction, which drops the router's patches.
write_checkpoint 6_final
write_def $run_dir/6_final.def
write_verilog $run_dir/6_final.v

# Extraction
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $run_dir/6_final.spef
}
step_done extraction

# Final report
report_stage 6_final
set file $report_dir/6_final.rpt
tee -quiet -append -file $file { report_worst_slack -min -digits 1 }
tee -quiet -append -file $file { report_tns -min -digits 1 }
foreach corner {slow fast} {
  tee -quiet -append -file $file "report_checks -path_delay min_max -scenes $corner -format end -digits 1"
}
tee -quiet -append -file $file { report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 }
tee -quiet -append -file $file { report_clock_skew -setup -digits 1 }
tee -quiet -append -file $file { report_clock_skew -hold -digits 1 }
set channel [open $file a]
set clock_name [get_name [lindex [all_clocks] 0]]
foreach corner {slow fast} {
  puts $channel [format "mean register clock arrival %s %.1f ps" $corner \
    [mean_clock_arrival $clock_name $corner]]
}
close $channel

# GDS
# A run-time copy of the kit's KLayout technology names every LEF by its full
# path. With the kit's relative path the LEFs are looked up beside the DEF,
# and the signal vias would be lost with only a warning.
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set cell_lefs [concat [lef_files] $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef]
set lef_lines [lmap lef $cell_lefs { format "<lef-files>%s</lef-files>" [file normalize $lef] }]
regsub {<lef-files>[^<]*</lef-files>} $technology [join $lef_lines "\n   "] technology
set channel [open $run_dir/6_final.lyt w]
puts -nonewline $channel $technology
close $channel

set gds_files [lmap vt [concat $vt_flavours SRAM] { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
# A hardened block's layout comes from its own run, beside its views.
if {[info exists hard_blocks]} {
  foreach name $hard_blocks {
    set block_gds [file join [file dirname $hard_block_views] 6_final.gds]
    if {![file exists $block_gds]} { error "no layout of $name: $block_gds" }
    lappend gds_files $block_gds
  }
}
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$run_dir/6_final.def -rd in_files=[join $gds_files] \
  -rd tech_file=$run_dir/6_final.lyt -rd layer_map= -rd seal_file= \
  -rd out_file=$run_dir/6_final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
step_done gds

# Picture
set lefs [join $cell_lefs ,]
exec klayout -zz -r flow/picture.py -rd def_file=$run_dir/5_route.def -rd lefs=$lefs \
  -rd out=$report_dir/5_route.png
