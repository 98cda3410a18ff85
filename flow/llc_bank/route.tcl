# llc_bank: setup repair by resizing only, on global route wires
# Each buffer is routed again at once on these wires: slew repair with a 60%
# margin and hold repair over 14,534 endpoints had neither finished its
# first iteration after 20 minutes (build B). Resizes and pin swaps only
# reroute the nets of their cell, but after the stage's pin access each
# resize also makes the router work out the cell's pin access again
# (FlexPA::updateDirtyInsts under GlobalRouter::updateDirtyRoutes): build C's
# first move had not ended after 8 minutes. Without pin access, the same
# repair on build C's tree and global route took -324.5 ps (without
# pessimism removal) to -221.1 ps in its first 150 moves, within minutes.
# Pin access is therefore left to the detailed router at this level. In
# the stage's own order (reports, slew repair and an incremental route
# first), the repair again sat on its first move for 5 minutes, and in the
# scratch session's order too (over 6 minutes). Every stack sample sat in
# the timing graph's parallel search, its threads yielding to each other:
# the scratch sessions that ran fast used 2 to 4 threads, and the stalled
# stages 6 and 8 on a machine that other runs kept busy. The repair
# therefore runs right after global route on 2 threads. Hold is repaired
# in the clock tree stage, and slews and capacitance here at the plain
# limits.
set route_setup_repair_first 1
set route_setup_repair_threads 2
set route_pin_access_first 0
set timing_repair 1
set hold_repair 0
set repair_crpr 0
set route_setup_repair_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
