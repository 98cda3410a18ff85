# llc_bank: groups of clock sinks for the tree hook's split buffers
# Sinks are taken west to east, and each joins the first group whose bounding
# box stays within the diameter with it, else starts a group of its own.
# Returns a list of groups, each a list of the given iterms.
proc cluster_sinks {sinks diameter size} {
  set placed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend placed [list $x $y $sink]
  }
  set groups {}
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y sink
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x0 y0 x1 y1 members
      if {[llength $members] >= $size} continue
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $diameter && $ny1 - $ny0 <= $diameter} {
        lset groups $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $sink]]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y $x $y [list $sink]] }
  }
  lmap group $groups { lindex $group 4 }
}

# One balance buffer for each group, at the group's centre, on a new clock
# net fed from the given net. Returns the buffers.
proc split_sinks {feed sinks master prefix} {
  set buffers {}
  set diameter [ord::microns_to_dbu $::cts_cluster_diameter]
  foreach group [cluster_sinks $sinks $diameter $::cts_cluster_size] {
    set index $::split_count
    incr ::split_count
    set net [odb::dbNet_create $::block clknet_${prefix}_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $::block $master clkbuf_${prefix}_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set sx 0
    set sy 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sx $x
      incr sy $y
      $sink disconnect
      $sink connect $net
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $group]
  }
  return $buffers
}
