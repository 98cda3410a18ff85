# llc_bank: no timing repair on global route wires
# Each buffer or resize is routed again at once on these wires: slew repair
# with a 60% margin (for the worst path's 237, 181 and 133 ps slews on
# one-finger gates, all under the 320 ps limit) and hold repair over 14,534
# endpoints had neither finished its first iteration after 20 minutes. Hold
# is repaired in the clock tree stage instead, and setup repair is off at
# this level (see its clock tree hook). The stage repairs slews and
# capacitance at the plain limits.
set timing_repair 0
set hold_repair 0
