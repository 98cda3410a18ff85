# Top level llc_bank: settings by stage

set sdc_file constraints/llc_bank_func.sdc
# Slang checks the partitions' memory wrappers even with the partitions
# black-boxed, so synthesis needs every memory's Liberty.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Hardened partitions, read as their abstract and timing views
set hard_blocks {llc_way_group}
set hard_block_views build/llc_way_group/$revision/views

# Synthesis
set clock_period 1176
# The first flavour gives the flip-flops; ABC picks among RVT and LVT, and
# timing repair may also swap to SLVT.
set vt_flavours {R L SL}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# Scan
set scan_enable_port scan_enable
# Held at 0 like the scan enable, and freed with it so that its net is buffered.
set test_mode_port test_mode
# The first stage of llc_sync (its register meta) stays a plain flip-flop. The
# reset synchronizers and the port registers that clear at the assertion of
# their reset keep their asynchronous reset, which no scan flip-flop has.
set scan_skip {*.meta$* u_core_reset.stages* u_reg_reset.stages* u_reg_core_reset.stages*
  req_ready$* wdata_ready$* resp_valid$* miss_valid$* reg_ack$* reg_rdata*}
# Chains of each clock port. Chains 0 to 7 pass through the partitions.
set scan_chains {clk_core {8 9 10 11 12 13 14 15 16 17 18} clk_reg {19}}

# Floorplan
# The short revision only loses 17 um at the north edge. Rows and side pins
# stay below that edge in both revisions.
set die_width 832.0
set die_height [dict get {base 230.0 short 213.0} $revision]
set short_die_height 213.0
set core_margin 0.54
set macro_halo 1.08
set row_min_width 3.0

# Regions west to east and south to north
set west_column_width 30.0
set east_column_width 50.0
# The replacement unit needs a compact block for its one-cycle loop. In a
# 16 um strip its 17,700 cells stretched over 440 um.
set strip_height 40.0
set strip_channel 6.0
# Partitions sit on the common M4 and M6 pitch above the strip.
set partition_y [expr {floor(($strip_height + $strip_channel) / 0.192) * 0.192}]
set channel_limit 10.0
# The replacement unit's two memories stand this far apart, inner edge to
# inner edge, with the unit's cells between them.
set memory_span 200.0
# and keep this band in front of their pins free of core M5 straps.
set memory_pin_clearance 3.2
# The register port pins end this far west of the middle, over the register block.
set register_pin_gap 38.6
# At 24 um the pins stood closer than the global router's M7 over a partition
# allows, and the wires jogged east and west where no layer runs that way.
set register_pin_span 48.0

# Power grid
# M9 straps of each rail repeat every 6.25 um, an eighth of the 50 um bump
# pitch, so two or three straps of the right rail run under every 16 um bump.
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
# The first pair stands clear of the west edge pins, whose ends the M4 pads
# of its vias to the rails would otherwise crowd (as in the partition).
set pdn_m5_offset 0.84
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
# The M6 straps continue the partitions' own, 5.0 um above their core edge
# every 10.8 um, so that they cross the channels between the chain pins.
set pdn_m6_pitch 10.8
set pdn_m6_offset [expr {fmod($partition_y + 5.0, $pdn_m6_pitch)}]
# Extra pairs halfway between the regular ones: three wide M6 pairs over the
# strip, and M5 pairs over the columns, given as the offset of the first pair
# and a count for each column. The replacement memories get wider M5.
set strip_m6_width 0.544
set strip_m6_straps 3
set column_m5_straps {3.54 5 786.54 8}
set memory_m5_width 0.216
set pdn_m7_width 0.544
set pdn_m7_spacing 4.456
set pdn_m7_pitch 10.0
set pdn_m7_offset 5.0
# Almost all of the static drop lies in M8 and M9 between the strip and the
# nearest VSS bump row at y = 50 um. At 1.6 um every 10 um the placed top of
# build I read 2.06% on VSS, and with M8 at 2.0 um (the layer's widest) every
# 6 um and M9 at 2.0 um the same placement read 1.02%.
set pdn_m8_width 2.0
set pdn_m8_spacing 1.0
set pdn_m8_pitch 6.0
set pdn_m8_offset 4.46
set pdn_m9_width 2.0
set pdn_m9_spacing 1.125
set pdn_m9_pitch 6.25
set pdn_m9_offset 3.125

# Routing
# Signals stop at M7, which also crosses the partitions; M8 and M9 carry power.
set min_routing_layer M2
set max_routing_layer M7
# The global router would close M7 over the partitions, whose abstracts block
# M2 to M6, and send the wires that cross them round through the channels.
set spare_route_layer M8
set min_clock_layer M4
# At 0.3 the replacement unit's middle, where every line between its two
# register files crosses, overflowed by about 300 at the placement's route.
set routing_adjustment 0.25
# Over a partition the global router leaves only about two of the nine M7
# tracks of a routing cell free even without derating, and M7 carries only
# long straight wires there.
set routing_layer_adjustments {M7 0.0}

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
# The partitions block every layer but M7 over 70% of the die, so the
# placer's congestion estimate reads them as overflow and inflates every cell.
# Placement runs without it at a lower density.
set place_density 0.45
set place_routability 0
# The queues' 576-bit selects get trees of modest buffers.
set max_fanout 24
# Repair buffers on wires across a partition land over it, up to 89 um from
# the nearest row.
set detail_max_displacement {100 100}
set cell_padding 0
# Placement and the clock tree estimate signal wires with M2's resistance and
# capacitance, where most of the strip's short wires run. On build B's placed
# netlist, the 3,000 worst endpoints read on average 42.0 ps better with the
# kit's average wire than with its own global route (spread 49.8 ps), and
# 8.5 ps better with M2's (spread 31.1 ps).
set signal_wire_layer M2
# Global route estimates ran up to 280 ps slower than placement ones inside
# the replacement unit with the kit's average wire.
set setup_margin 20
# Results cross up to 300 um of the strip to the replacement unit.
set max_wire_length 120

# The request counters and edge-0 registers stay beside the request pins.
set anchored_cells {req_ready$* u_request_pipe.credit_count* u_request_pipe.header_count*
  u_request_pipe.line_count* u_request_pipe.stage0_*}
set anchor_box [list 1.0 [expr {$strip_height + 2.0}] [expr {$west_column_width - 1.0}] \
  [expr {$strip_height + 24.0}]]

# Global route
# The congestion map is wanted even when overflow stays.
set congestion_iterations 10

# Clock tree
# The partitions' clock pins hang on a trunk of their own from the clock port,
# and the tree builder sees only the top's own sinks. It runs without
# insertion delays: with them, it delayed the free registers to the clock
# gates' branches and every branch landed between 552 and 864 ps at SS on
# build C. The level's hook then moves late branches up the tree and delays
# early ones.
set partition_clock clk_core
set cts_insertion_delay 0
set balance_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_buffer BUFx12_ASAP7_75t_L
# Smaller, tighter clusters, as in the partition: with 20 sinks over 50 um,
# 170 of build A's 10,385 clock pins exceeded 60 ps of slew at the typical
# corner (150.4 ps at worst).
set cts_cluster_size 16
set cts_cluster_diameter 30
set clock_gate_pattern ICGx1_*
set clock_gate_cell ICGx4_ASAP7_75t_R
set cts_setup_margin 20
set hold_margin 10

# Global and detailed route
set route_setup_margin 10

# Repair after routing, on extracted wires
set eco_hold_margin 5

# Finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set gds_allow_empty {fake.*}
