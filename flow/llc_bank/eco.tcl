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
