# llc_bank: no timing repair on routed wires
# Timing repair waits for a balanced clock tree (see the clock tree hook),
# so the routing stage repairs slews and capacitance only.
set timing_repair 0
