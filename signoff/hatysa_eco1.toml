# hatysa_eco1: the base top with ECO 1 in its four ring_stop partitions
include = "signoff/hatysa_eco1.limits.toml"
design = "build/hatysa_eco1/hatysa.json"

[vars]
ring_stop_views = "build/ring_stop_eco1/views"

[files]
# The top's own netlist is the base's
synth = "build/hatysa/synth/hatysa.v"
def = "build/hatysa_eco1/final/hatysa.def"
gds = "build/hatysa_eco1/final/hatysa.gds"

# Frozen since netlist freeze: the ports, the clock tree and, since ECO 1 leaves the top's logic alone, every cell
# and connection. The ECO stage changes no cell of this top, so its final DEF equals the base's byte for byte, and the
# check refuses that DEF as a start. The base's final netlist is the start instead, and make same-top-hatysa_eco1
# holds the pins, pin order, outline and placement to the base's by comparing the two DEFs.
[frozen]
start = "build/hatysa/final/hatysa.v"
keep = ["ports", "netlist", "clock_tree"]

# Cells that the ECO adds, resizes or removes, within the specification's share of the placed cells. A netlist start
# gives no count of moved cells, which the DEF comparison shows to be none.
# Ordering rate of the cluster 0 stream under the ECO 1 rule: within 1% of the derived 500 per 1,000 cycles
[[goal]]
figure = "bench_ordered_per_kcycle"
min = 495

[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/hatysa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/hatysa_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco1/src/tb/sram/fakeram7_256x34.sv"]

[[macro]]
name = "ring_stop"
lef = "$ring_stop_views/ring_stop.lef"
gds = "build/ring_stop_eco1/final/ring_stop.gds"
lib = { slow = "$ring_stop_views/ring_stop_slow.lib", typical = "$ring_stop_views/ring_stop_typical.lib", fast = "$ring_stop_views/ring_stop_fast.lib" }
report = "build/signoff/ring_stop_eco1/report.json"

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
