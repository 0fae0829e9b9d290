# ring_stop: the ring stop partition, signed off alone before the top
include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/synth/ring_stop.v"
def = "build/ring_stop/final/ring_stop.def"
gds = "build/ring_stop/final/ring_stop.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

# The top's buffer memory, needed only by the top-level bench that tests this partition
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Partition port budgets, from the specification's timing budgets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cluster_*"
input_ns = [0.0, 0.455]

[[timing.port]]
name = "ring_*_out*"
output_ns = [0.0, 0.758]

[[timing.port]]
name = "cfg_*"
output_ns = [0.0, 0.758]

[[timing.port]]
name = "hold_request"
output_ns = [0.0, 0.758]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.758]

# Fields that the interface fixes but this partition never drives or reads
[[allow]]
what = "constant_output"
names = ["cluster_snp_data[57]", "cluster_snp_data[64]", "cluster_snp_data[65]"]
reason = "snoop kinds are 0 and 1 only, so the kind's upper bit is 0, and bits 65:64 are reserved zero"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata", "cluster_upd_data[47]", "cluster_upd_data[48]", "cluster_upd_data[49]"]
reason = "registers are word-aligned, only STOP_CTRL bit 0 takes write data (a write to a counter clears it whatever the data), and update bits 49:47 are reserved"

# The kit's deck holds M1 to M9 to their least spacing only between edges long enough or in one direction; this
# deck holds every edge to it, line ends included, over the whole GDS
[decks]
own = ["signoff/decks/metal_space.drc"]
