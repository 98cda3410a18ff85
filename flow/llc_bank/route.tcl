# llc_bank: no timing repair on global route wires
# Each buffer or resize is routed again at once on these wires. Slew repair
# with a 60% margin and hold repair over 14,534 endpoints had neither
# finished its first iteration after 20 minutes (build B). A resize-only
# setup repair took build C's placement (ideal clocks, no pin access data)
# from -178.1 to -30.1 ps in 200 moves of about a second each, but in this
# stage, after pin access, build C's first move had not ended after 8
# minutes: each resize makes the router work out its cells' pin access
# again (FlexPA::updateDirtyInsts under GlobalRouter::updateDirtyRoutes).
# Hold is repaired in the clock tree stage, and slews and capacitance are
# repaired here at the plain limits.
set timing_repair 0
set hold_repair 0
