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
rename detailed_route eco_detailed_route
proc detailed_route {args} {
  set log $::run_dir/logs/eco_detailed_route.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log "eco_detailed_route $args"} message]} return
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
