# llc_bank: setup repair by resizing only on global route wires
# Each buffer is routed again at once on these wires: slew repair with a 60%
# margin (for the worst path's 237, 181 and 133 ps slews on one-finger gates,
# all under the 320 ps limit) and hold repair over 14,534 endpoints had
# neither finished its first iteration after 20 minutes. Resizes and pin
# swaps only reroute the nets of the cell: on build C's placement (ideal
# clocks) such a repair took the worst endpoint from -178.1 to -30.1 ps in
# 200 moves, about a second each at three threads, where the placement's
# M2 estimate had read -46.6 ps. Hold is repaired in the clock tree stage,
# and slews and capacitance are repaired here at the plain limits.
set timing_repair 1
set hold_repair 0
set repair_crpr 0
set route_setup_repair_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
