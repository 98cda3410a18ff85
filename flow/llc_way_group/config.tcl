# Settings of the llc_way_group partition, by stage

set sdc_file constraints/llc_way_group_func.sdc
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Synthesis
set clock_period 1176
# The first flavour gives the flip-flops, and ABC picks among all of them.
set vt_flavours {R L}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Scan
set scan_enable_port scan_enable
# The first stage of llc_sync (its register meta) stays a plain flip-flop.
set scan_skip {*.meta$*}
# Chains of each clock port, in the order of their scan_in bits
set scan_chains {clk_core {0 1}}

# Floorplan
set die_width 178.0
set die_height [dict get {base 184.0 short 167.0} $revision]
# Two rows at the south and north edges keep the rails' vias inside the die.
set core_margin 0.54
set macro_halo 1.08
set row_min_width 3.0

# South band from west to east. Each entry gives an instance, its master, an
# orientation and the gap before the macro. The pins are on the left in R0 and
# on the right in MY, so every macro faces the channel that holds its logic.
set south_band_y 2.16
set south_band {
  u_check_a  fakeram_256x64     MY  0
  u_tag_way0 fakeregfile_128x64 MY  8.0
  u_tag_way1 fakeregfile_128x64 R0  8.0
  u_tag_way2 fakeregfile_128x64 MY  16.0
  u_tag_way3 fakeregfile_128x64 R0  8.0
  u_check_b  fakeram_256x64     R0  8.0
}

# Data row: pair j is u_data_aj (mirrored) and u_data_bj facing it across a
# channel, filling quarter j of the width. The row sits high so that the
# corridor under it carries the write chain on M4 and M6 past the south band.
set data_row_y 75.6
set data_pair_margin 0.216

# Pins
# The read chain crosses on M6 over the data row, the write chain on M4 and M6
# over the south band. Control pins sit at the south middle around the clock.
set pin_length 0.24
set read_chain_band [list [expr {$data_row_y + 0.5}] [expr {$data_row_y + 83.5}]]
set write_chain_band [list 0.8 [expr {$data_row_y - 1.0}]]
set south_pin_layer M5
set south_pin_pitch 0.096

# Power grid
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
# The first pair stands clear of the west edge pins: at 0.3 um the M4 landing
# pads of its vias down to the rails came within 8 nm of the M4 pin ends
# (M4.S.2 at the second sign-off run).
set pdn_m5_offset 0.84
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 10.8
set pdn_m6_offset 5.0
# Over the south band's memories the M5 straps repeat every 2.16 um, since
# each 6.2 mW tag memory drew its current through one or two straps of the
# core grid (static drop 1.41% at the second sign-off run).
set south_band_m5_pitch 2.16
# Extra pairs in the channels between tag ways 0 and 1 and between ways 2
# and 3, beside the memories' clock buffers
set tag_channel_m5_offsets {67.0 111.0}
# Halo of the data row's grid below and above the memories, just inside the
# placement halo, so that the bordering rails keep their vias
set data_row_pdn_halo 1.0

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
# The channels hold their slice's decoders, chain registers and port buffers.
# At a lower target the logic spills under the data row, and its wires then
# crowd back into the channel mouths to reach the memory pins.
set place_density 0.70
# Wide selects (the group select drives about 600 multiplexers) get trees of
# modest buffers instead of a few long, slow branches.
set max_fanout 24
# Global route estimates have run 40 to 100 ps slower than placement ones on
# the read path, so setup repair aims 50 ps past zero.
set setup_margin 50
set cell_padding 0
set routing_adjustment 0.25
# Ports whose buffers, registers and enable gates are placed beside their
# pins, in the rows up to this depth (um) above the south edge
set beside_pin_ports {result_* lookup_* cmd_*}
set beside_pin_depth 14.0

# Clock tree
# Clock wires are estimated on M5 rather than at the platform's average.
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_buffer BUFx12_ASAP7_75t_L
# Smaller, tighter clusters: with 20 sinks over 50 um a read chain leaf
# reached 98 ps of clock slew at the typical corner.
set cts_cluster_size 16
set cts_cluster_diameter 30
set clock_gate_pattern ICGx1_*
set clock_gate_cell ICGx4_ASAP7_75t_R
set cts_setup_margin 20
# Block hold reads 4 to 6 ps worse in flat timing with the top.
set hold_margin 10
# Hold buffers go in only where the setup slack stays above this figure.
# Placed on the tree's placement wires with no margin, five of them took the
# inject_tag[1] path 50 ps past its setup once routed, while its hold check
# kept 68 ps to spare at the fast corner (fifth run).
set cts_hold_setup_margin 50

# Global and detailed route
# Sign-off read the inject_tag input paths 12 ps slower than the flow's own
# extraction, and repair_design leaves slews that detailed routing pushes over
# the limit, so both aim further past it. A 134 um chain wire read 338 ps of
# slew on global route wires and 419 ps extracted (sixth run), so the slew
# margin covers a quarter.
set route_setup_margin 25
set route_slew_margin 25
set route_hold_setup_margin 25

# Flavour swaps after routing, on extracted wires
set eco_hold_margin 10

# Finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
# The kit ships no layout for the memories, so their cells stay empty in the GDS.
set gds_allow_empty {fake.*}
