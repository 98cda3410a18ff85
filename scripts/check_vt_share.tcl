# Share of super-low-threshold cells in a placed or routed database.
# Run: DB=... openroad -exit -no_init scripts/check_vt_share.tcl

set limit 25.0

read_db $::env(DB)
set block [ord::get_db_block]

set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
set faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]

  # Macros, taps, ties, fillers and decaps are left out
  if {[$master isBlock] || [$master isPad]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_ANTENNACELL}} continue
  if {[regexp {^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)} $name]} continue

  if {![regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $name -> flavour]} {
    puts "FAIL no threshold flavour in master $name ([$inst getName])"
    incr faults
    continue
  }
  dict incr counts $flavour
  incr total
}

if {$total == 0} {
  puts "FAIL no standard cells in $::env(DB)"
  exit 1
}

dict for {flavour count} $counts {
  puts [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
  incr faults
}
puts [format "vt share: %d cells, SLVT %.1f%%, %d failed" $total $share $faults]
exit [expr {$faults > 0}]
