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
# The top's clock pins are not moved here: a detailed route of the whole top
# inside this stage needs the memory that its routing stage needs, and the
# top's routed clock slews are read first.
set eco_clock_leaf_moves 0
