# llc_bank: no timing repair on global route wires
# Each buffer is routed again at once on these wires: slew repair with a 60%
# margin and hold repair over 14,534 endpoints had neither finished its
# first iteration after 20 minutes (build B). A resize-only setup repair
# (-skip_buffering -skip_gate_cloning -skip_buffer_removal, no pessimism
# removal) ran fast in scratch sessions on build C: on its placement with
# ideal clocks from -178.1 to -21.4 ps in 149 s, and on its tree from -324.5
# to -131.5 ps in 2,496 moves. In this stage the same repair sat on its
# first move for minutes in four tries: after pin access, each resize made
# the router work out the cell's pin access again; without pin access, run
# first after global route, and on 2 threads, every stack sample sat in
# GlobalRouter::updateDirtyRoutes (FastRoute's overflow counts) or in full
# timing searches. The cause was not found, so the stage's options for it
# (route_setup_repair_first, route_pin_access_first, route_setup_repair_args,
# route_setup_repair_threads) stay unset here. Hold is repaired in the clock
# tree stage, and slews and capacitance here at the plain limits.
set timing_repair 0
set hold_repair 0
