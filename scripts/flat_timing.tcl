# Setup and hold of the bank flattened across the partitions, at one corner.
# Run: LEVEL=llc_bank REVISION=... CORNER=SS|FF TOP_NETLIST=... PARTITION_NETLIST=...
#      TOP_SPEF=... PARTITION_SPEF=... OUT=... sta -no_splash -exit scripts/flat_timing.tcl

source flow/common.tcl

set faults 0
proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL corner $corner, not SS or FF"
  exit 1
}

# The partitions' own netlist stands in for their timing view, so the
# partition Liberty is not read.
suppress_msg 1212
foreach file [concat [liberty_files $corner {R L SL}] [macro_liberty_files]] {
  read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_${corner}_nldm_220122.lib.gz
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design llc_bank

set partitions [get_cells -filter "ref_name == llc_way_group" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions in the top netlist, not 4"
}
foreach partition $partitions {
  if {[llength [get_cells -quiet [get_name $partition]/*]] == 0} {
    fail "[get_name $partition] has no cells, so the partition netlist was not linked"
  }
}

# Parasitics, each partition instance from the partition's own extraction
proc spef_of {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set top_spef [spef_of TOP_SPEF]
set partition_spef [spef_of PARTITION_SPEF]
set annotated 1
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  fail "no parasitics for the top: '$top_spef'"
  set annotated 0
}
foreach partition $partitions {
  if {[file exists $partition_spef]} {
    read_spef -path [get_name $partition] $partition_spef
  } else {
    fail "no parasitics for [get_name $partition]: '$partition_spef'"
    set annotated 0
  }
}

# Port budgets count from the registers' mean clock arrival, which the SDC
# finds only once the tree is declared built; without it every budget counted
# from the ideal edge, 700 ps before the registers at SS.
set ::clock_tree_built $annotated
read_sdc $sdc_file
if {$annotated} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: ideal clocks and no wires, a trial of the script alone"
}

set report [open $::env(OUT) w]
proc show {text} {
  puts $text
  puts $::report $text
}

# Results
show "flat timing of llc_bank at $corner, [llength $partitions] partitions"
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  show [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $check $slack $total]
  if {$slack < 0} {
    fail [format "%s worst slack %.1f ps" $check $slack]
  }
}

# Worst path into and out of each partition
foreach partition $partitions {
  set name [get_name $partition]
  foreach {check side} {setup max hold min} {
    foreach {way pins} [list into [get_pins $name/* -filter "direction == input"] \
        "out of" [get_pins $name/* -filter "direction == output"]] {
      if {[catch {lindex [find_timing_paths -path_delay $side -through $pins] 0} path]} {
        fail "$name $check $way: $path"
        continue
      }
      if {$path eq ""} {
        show "$name $check $way: no constrained path"
        continue
      }
      show [format "%s %s %s: worst slack %.1f ps at %s" $name $check $way \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT).$side
}
report_parasitic_annotation -report_unannotated > $::env(OUT).parasitics
set channel [open $::env(OUT).parasitics]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no annotation summary in $::env(OUT).parasitics"
} elseif {$annotated && $unannotated > 0} {
  # A driver whose net reaches no load (an unread input port, a clock tree's
  # dummy load, an unused memory output) has no wire to extract. Any other
  # counts against the run.
  set loaded {}
  set unloaded 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    # A top port's net carries the port's name.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      # A pin on no net gives a NULL net.
      if {[catch {get_nets -quiet -of_objects $pin} net] || $net eq "NULL"} { set net "" }
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    set loads {}
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      lappend loads {*}[get_ports -quiet -filter "direction == output" [get_full_name $net]]
    }
    if {[llength $loads]} { lappend loaded $name } else { incr unloaded }
  }
  show "drivers without parasitics: $unannotated, of which $unloaded reach no load"
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads but without parasitics, such as [lrange $loaded 0 4]"
  }
}
close $report

puts "flat timing: $faults failed"
exit [expr {$faults > 0}]
