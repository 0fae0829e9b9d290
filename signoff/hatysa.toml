# hatysa: the top level with the ordering point and the four ring stop partitions
include = "signoff/hatysa.limits.toml"
design = "designs/hatysa.json"

[vars]
ring_stop_views = "build/ring_stop/views"

[files]
synth = "build/hatysa/synth/hatysa.v"
def = "build/hatysa/final/hatysa.def"
gds = "build/hatysa/final/hatysa.gds"

[[mode]]
name = "func"
sdc = ["constraints/hatysa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hatysa_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

[[macro]]
name = "ring_stop"
lef = "$ring_stop_views/ring_stop.lef"
gds = "build/ring_stop/final/ring_stop.gds"
lib = { slow = "$ring_stop_views/ring_stop_slow.lib", typical = "$ring_stop_views/ring_stop_typical.lib", fast = "$ring_stop_views/ring_stop_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Shift mode: every port gets half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Static IR drop of the whole top, partitions included, from the mesh's own M9 straps
[power]
mode = "func"

# APB handshake between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.access_req", "u_apb_bridge.access_ack"]
reason = "the request and acknowledge of each APB transfer are held until the other side answers, and each crosses through its own two-flop synchronizer (u_apb_bridge.u_req_sync into core_clk, u_apb_slave.u_ack_sync into apb_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.access_write", "u_apb_slave.access_addr", "u_apb_slave.access_wdata"]
reason = "transfer fields held in apb_clk from before the request rises until the acknowledge returns; the core side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_rdata"]
reason = "read data held in core_clk while the acknowledge is high; the APB side loads it into prdata_q only after the synchronized acknowledge"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset synchronizer: the pin clears both flops at once, and the release passes two core_clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "APB reset synchronizer: the pin clears both flops at once, and the release passes two apb_clk flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "each reset synchronizer asserts its output as soon as its pin falls, so the pin reaches every register of its domain, and each partition's rst_n, through the synchronizer's clear; those registers take the reset at their next edge and stay in it until the synchronized release, which is timed"

# Core reset state into apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_slave.u_core_reset_sync.stage1"]
reason = "the synchronized core reset is a level that passes a two-flop apb_clk synchronizer, so the APB side sees the core domain in reset two apb_clk edges after it asserts and ready two edges after its release; every APB output comes from apb_clk registers"

# Scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_stop*.scan_in"]
reason = "the chains shift only in shift mode; in functional mode scan_en is held low, so the partitions' scan multiplexers never pass scan_in"

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the byte offset is ignored, and the slave starts each transfer on apb_psel and ends it with apb_pready, so apb_penable carries nothing it needs"

# The kit's deck holds M1 to M9 to their least spacing only between edges long enough or in one direction; this
# deck holds every edge to it, line ends included, over the whole GDS
[decks]
own = ["signoff/decks/metal_space.drc"]
