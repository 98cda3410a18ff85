# Constraints of one mode for the hand-off, written out against the final layout
source flow/common.tcl

set mode $::env(HANDOFF_MODE)

# Libraries and parasitics of the sign-off corners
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
read_db $run_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $run_dir/6_final.spef
}

# The port budgets count from a register clock pin near the mean arrival of
# this layout, so the written file names that pin and no longer needs the
# sign-off helper that the project's SDC sources.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp -digits 3 $::env(OUT)
