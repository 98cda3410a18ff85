# Top level of the bank, one configuration for both revisions.
include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank_$revision.outline.toml"]
name = "llc_bank-$revision"
design = "design.json"
patience = 4

[vars]
revision = "base"
# The partition's views; an early run may point this at views of a placed partition.
partition_views = "build/llc_way_group/$revision/views"
# The partition's own whole run, as make signoff writes it; the levels check
# reads its verdict on the same GDS and RTL.
partition_report = "build/signoff_runs/$revision/llc_way_group/report.json"

[files]
synth = "build/llc_bank/synth/1_synth.v"
odb = "build/llc_bank/$revision/6_final.odb"
gds = "build/llc_bank/$revision/6_final.gds"

# Memories, inside the partitions and in the replacement unit
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened partition, from its own run of the same revision
[[macro]]
name = "llc_way_group"
lef = "$partition_views/llc_way_group.lef"
gds = "build/llc_way_group/$revision/6_final.gds"
lib = { slow = "$partition_views/llc_way_group_slow.lib", fast = "$partition_views/llc_way_group_fast.lib", typical = "$partition_views/llc_way_group_typical.lib" }
report = "$partition_report"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank_shift.sdc"]

# Committed hand-off views, as make handoff builds them
[[rebuilt]]
committed = "views/$revision/llc_bank.lef"
built = "build/handoff/$revision/llc_bank/llc_bank.lef"

[[rebuilt]]
committed = "views/$revision/llc_bank_*.lib"
built = "build/handoff/$revision/llc_bank/llc_bank_*.lib"

[[rebuilt]]
committed = "views/$revision/llc_bank_pin_order.txt"
built = "build/handoff/$revision/llc_bank/llc_bank_pin_order.txt"

# Scan in the top's own chains is stitched in the layout flow. Chains 0 to 7
# run through the partitions and already stand in the RTL.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 8 to 19 are stitched after synthesis, so their ports are rewired and the shift enable selects the scan inputs"

# Port bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["miss_data[1]", "miss_data[6]", "miss_data[7]", "miss_data[8]", "miss_data[9]", "miss_data[10]", "miss_data[11]", "miss_data[69]", "miss_data[70]", "miss_data[71]"]
reason = "miss header: the type's upper bit (a type is 0 or 1), the six offset bits of the line address and the three reserved bits are zero, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["req_header[5]", "req_header[6]", "req_header[7]", "req_header[8]", "req_header[9]", "req_header[10]", "req_header[11]", "req_header[67]", "req_header[68]", "req_header[69]", "req_header[70]", "req_header[71]"]
reason = "request header: the class field's top bit (eight classes use three bits), the six line offset bits of the address and the five reserved bits are ignored, as the interface specifies"

# Clock-domain crossings
# Registers go by their nets in the flat netlist, which carry the names of
# the top level's wires.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_core_reset, a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_reg_reset, a two-stage synchronizer on clk_reg, and for the core half of the register handshake through u_reg_core_reset on clk_core"

# In shift both resets are held asserted (the shift constraints' case
# analysis), so they cross nothing in that mode.

[[crossing]]
scheme = "synchroniser"
from = ["reg_request"]
reason = "four-phase register request from clk_reg, synchronized by u_registers.u_request_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge"]
reason = "four-phase acknowledge from clk_core, synchronized by u_reg_port.u_acknowledge_sync on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["hold_write", "hold_addr", "hold_wdata"]
reason = "held from the edge that raises the request until the next access, and used on clk_core only at the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
reason = "written on clk_core only when an access is performed, one cycle before the acknowledge rises, and not again until the request has fallen and risen; a core reset leaves the handshake alone, so the value is stable from before the acknowledge rises until reg_rdata takes it on clk_reg at the rising edge of the synchronized acknowledge"

# Bumps on a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) and VSS
# offset by 25 um in both directions. Each 16 um bump feeds the M9 straps of
# its rail that run under it, at the bump's centre line. Every point lies
# inside the short revision's die too.
[power]
# The specification's targets hold at SS.
corner = "SS"
sources.VDD = [
  ["M9", 18.75, 25], ["M9", 25, 25], ["M9", 31.25, 25], ["M9", 68.75, 25], ["M9", 75, 25],
  ["M9", 81.25, 25], ["M9", 118.75, 25], ["M9", 125, 25], ["M9", 131.25, 25], ["M9", 168.75, 25],
  ["M9", 175, 25], ["M9", 181.25, 25], ["M9", 218.75, 25], ["M9", 225, 25], ["M9", 231.25, 25],
  ["M9", 268.75, 25], ["M9", 275, 25], ["M9", 281.25, 25], ["M9", 318.75, 25], ["M9", 325, 25],
  ["M9", 331.25, 25], ["M9", 368.75, 25], ["M9", 375, 25], ["M9", 381.25, 25], ["M9", 418.75, 25],
  ["M9", 425, 25], ["M9", 431.25, 25], ["M9", 468.75, 25], ["M9", 475, 25], ["M9", 481.25, 25],
  ["M9", 518.75, 25], ["M9", 525, 25], ["M9", 531.25, 25], ["M9", 568.75, 25], ["M9", 575, 25],
  ["M9", 581.25, 25], ["M9", 618.75, 25], ["M9", 625, 25], ["M9", 631.25, 25], ["M9", 668.75, 25],
  ["M9", 675, 25], ["M9", 681.25, 25], ["M9", 718.75, 25], ["M9", 725, 25], ["M9", 731.25, 25],
  ["M9", 768.75, 25], ["M9", 775, 25], ["M9", 781.25, 25], ["M9", 818.75, 25], ["M9", 825, 25],
  ["M9", 18.75, 75], ["M9", 25, 75], ["M9", 31.25, 75], ["M9", 68.75, 75], ["M9", 75, 75],
  ["M9", 81.25, 75], ["M9", 118.75, 75], ["M9", 125, 75], ["M9", 131.25, 75], ["M9", 168.75, 75],
  ["M9", 175, 75], ["M9", 181.25, 75], ["M9", 218.75, 75], ["M9", 225, 75], ["M9", 231.25, 75],
  ["M9", 268.75, 75], ["M9", 275, 75], ["M9", 281.25, 75], ["M9", 318.75, 75], ["M9", 325, 75],
  ["M9", 331.25, 75], ["M9", 368.75, 75], ["M9", 375, 75], ["M9", 381.25, 75], ["M9", 418.75, 75],
  ["M9", 425, 75], ["M9", 431.25, 75], ["M9", 468.75, 75], ["M9", 475, 75], ["M9", 481.25, 75],
  ["M9", 518.75, 75], ["M9", 525, 75], ["M9", 531.25, 75], ["M9", 568.75, 75], ["M9", 575, 75],
  ["M9", 581.25, 75], ["M9", 618.75, 75], ["M9", 625, 75], ["M9", 631.25, 75], ["M9", 668.75, 75],
  ["M9", 675, 75], ["M9", 681.25, 75], ["M9", 718.75, 75], ["M9", 725, 75], ["M9", 731.25, 75],
  ["M9", 768.75, 75], ["M9", 775, 75], ["M9", 781.25, 75], ["M9", 818.75, 75], ["M9", 825, 75],
  ["M9", 18.75, 125], ["M9", 25, 125], ["M9", 31.25, 125], ["M9", 68.75, 125], ["M9", 75, 125],
  ["M9", 81.25, 125], ["M9", 118.75, 125], ["M9", 125, 125], ["M9", 131.25, 125],
  ["M9", 168.75, 125], ["M9", 175, 125], ["M9", 181.25, 125], ["M9", 218.75, 125],
  ["M9", 225, 125], ["M9", 231.25, 125], ["M9", 268.75, 125], ["M9", 275, 125],
  ["M9", 281.25, 125], ["M9", 318.75, 125], ["M9", 325, 125], ["M9", 331.25, 125],
  ["M9", 368.75, 125], ["M9", 375, 125], ["M9", 381.25, 125], ["M9", 418.75, 125],
  ["M9", 425, 125], ["M9", 431.25, 125], ["M9", 468.75, 125], ["M9", 475, 125],
  ["M9", 481.25, 125], ["M9", 518.75, 125], ["M9", 525, 125], ["M9", 531.25, 125],
  ["M9", 568.75, 125], ["M9", 575, 125], ["M9", 581.25, 125], ["M9", 618.75, 125],
  ["M9", 625, 125], ["M9", 631.25, 125], ["M9", 668.75, 125], ["M9", 675, 125],
  ["M9", 681.25, 125], ["M9", 718.75, 125], ["M9", 725, 125], ["M9", 731.25, 125],
  ["M9", 768.75, 125], ["M9", 775, 125], ["M9", 781.25, 125], ["M9", 818.75, 125],
  ["M9", 825, 125], ["M9", 18.75, 175], ["M9", 25, 175], ["M9", 31.25, 175], ["M9", 68.75, 175],
  ["M9", 75, 175], ["M9", 81.25, 175], ["M9", 118.75, 175], ["M9", 125, 175], ["M9", 131.25, 175],
  ["M9", 168.75, 175], ["M9", 175, 175], ["M9", 181.25, 175], ["M9", 218.75, 175],
  ["M9", 225, 175], ["M9", 231.25, 175], ["M9", 268.75, 175], ["M9", 275, 175],
  ["M9", 281.25, 175], ["M9", 318.75, 175], ["M9", 325, 175], ["M9", 331.25, 175],
  ["M9", 368.75, 175], ["M9", 375, 175], ["M9", 381.25, 175], ["M9", 418.75, 175],
  ["M9", 425, 175], ["M9", 431.25, 175], ["M9", 468.75, 175], ["M9", 475, 175],
  ["M9", 481.25, 175], ["M9", 518.75, 175], ["M9", 525, 175], ["M9", 531.25, 175],
  ["M9", 568.75, 175], ["M9", 575, 175], ["M9", 581.25, 175], ["M9", 618.75, 175],
  ["M9", 625, 175], ["M9", 631.25, 175], ["M9", 668.75, 175], ["M9", 675, 175],
  ["M9", 681.25, 175], ["M9", 718.75, 175], ["M9", 725, 175], ["M9", 731.25, 175],
  ["M9", 768.75, 175], ["M9", 775, 175], ["M9", 781.25, 175], ["M9", 818.75, 175],
  ["M9", 825, 175],
]
sources.VSS = [
  ["M9", 46.875, 50], ["M9", 53.125, 50], ["M9", 96.875, 50], ["M9", 103.125, 50],
  ["M9", 146.875, 50], ["M9", 153.125, 50], ["M9", 196.875, 50], ["M9", 203.125, 50],
  ["M9", 246.875, 50], ["M9", 253.125, 50], ["M9", 296.875, 50], ["M9", 303.125, 50],
  ["M9", 346.875, 50], ["M9", 353.125, 50], ["M9", 396.875, 50], ["M9", 403.125, 50],
  ["M9", 446.875, 50], ["M9", 453.125, 50], ["M9", 496.875, 50], ["M9", 503.125, 50],
  ["M9", 546.875, 50], ["M9", 553.125, 50], ["M9", 596.875, 50], ["M9", 603.125, 50],
  ["M9", 646.875, 50], ["M9", 653.125, 50], ["M9", 696.875, 50], ["M9", 703.125, 50],
  ["M9", 746.875, 50], ["M9", 753.125, 50], ["M9", 796.875, 50], ["M9", 803.125, 50],
  ["M9", 46.875, 100], ["M9", 53.125, 100], ["M9", 96.875, 100], ["M9", 103.125, 100],
  ["M9", 146.875, 100], ["M9", 153.125, 100], ["M9", 196.875, 100], ["M9", 203.125, 100],
  ["M9", 246.875, 100], ["M9", 253.125, 100], ["M9", 296.875, 100], ["M9", 303.125, 100],
  ["M9", 346.875, 100], ["M9", 353.125, 100], ["M9", 396.875, 100], ["M9", 403.125, 100],
  ["M9", 446.875, 100], ["M9", 453.125, 100], ["M9", 496.875, 100], ["M9", 503.125, 100],
  ["M9", 546.875, 100], ["M9", 553.125, 100], ["M9", 596.875, 100], ["M9", 603.125, 100],
  ["M9", 646.875, 100], ["M9", 653.125, 100], ["M9", 696.875, 100], ["M9", 703.125, 100],
  ["M9", 746.875, 100], ["M9", 753.125, 100], ["M9", 796.875, 100], ["M9", 803.125, 100],
  ["M9", 46.875, 150], ["M9", 53.125, 150], ["M9", 96.875, 150], ["M9", 103.125, 150],
  ["M9", 146.875, 150], ["M9", 153.125, 150], ["M9", 196.875, 150], ["M9", 203.125, 150],
  ["M9", 246.875, 150], ["M9", 253.125, 150], ["M9", 296.875, 150], ["M9", 303.125, 150],
  ["M9", 346.875, 150], ["M9", 353.125, 150], ["M9", 396.875, 150], ["M9", 403.125, 150],
  ["M9", 446.875, 150], ["M9", 453.125, 150], ["M9", 496.875, 150], ["M9", 503.125, 150],
  ["M9", 546.875, 150], ["M9", 553.125, 150], ["M9", 596.875, 150], ["M9", 603.125, 150],
  ["M9", 646.875, 150], ["M9", 653.125, 150], ["M9", 696.875, 150], ["M9", 703.125, 150],
  ["M9", 746.875, 150], ["M9", 753.125, 150], ["M9", 796.875, 150], ["M9", 803.125, 150],
  ["M9", 46.875, 200], ["M9", 53.125, 200], ["M9", 96.875, 200], ["M9", 103.125, 200],
  ["M9", 146.875, 200], ["M9", 153.125, 200], ["M9", 196.875, 200], ["M9", 203.125, 200],
  ["M9", 246.875, 200], ["M9", 253.125, 200], ["M9", 296.875, 200], ["M9", 303.125, 200],
  ["M9", 346.875, 200], ["M9", 353.125, 200], ["M9", 396.875, 200], ["M9", 403.125, 200],
  ["M9", 446.875, 200], ["M9", 453.125, 200], ["M9", 496.875, 200], ["M9", 503.125, 200],
  ["M9", 546.875, 200], ["M9", 553.125, 200], ["M9", 596.875, 200], ["M9", 603.125, 200],
  ["M9", 646.875, 200], ["M9", 653.125, 200], ["M9", 696.875, 200], ["M9", 703.125, 200],
  ["M9", 746.875, 200], ["M9", 753.125, 200], ["M9", 796.875, 200], ["M9", 803.125, 200]
]
