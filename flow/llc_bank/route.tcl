# llc_bank: repairs on global route wires
# Setup repair stays off: on the clock tree database each of its moves waited
# for a full update of required times (8 s at two threads), and it made no
# move in 15 minutes over 552 endpoints.
set timing_repair 0
# Hold is repaired without clock reconvergence pessimism removal. With the
# removal, one incremental timing update after a resize took 1.7 to 6.7 s on
# the clock tree database and the repair had not finished one pass over 9,103
# endpoints in 15 minutes; without it, 0.08 to 0.26 s, and a pass placed
# 10,945 buffers within minutes. The clock paths' derates then count in full,
# so the repair is pessimistic; sign-off and the reports keep the removal.
set hold_repair 1
set repair_crpr 0
# That pass stopped at the default cap of 20% of the instances.
set hold_buffer_percent 30
# The worst setup path at global route (-300.4 ps, from a partition's result
# into the replacement unit's position registers) had slews of 237, 181 and
# 133 ps on one-finger gates, all under the 320 ps limit. Slew repair with a
# 60% margin on global route wires had not finished its first iteration after
# 20 minutes, since each repaired net is routed again at once, so the stage
# keeps the plain limit.
