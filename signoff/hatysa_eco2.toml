# hatysa_eco2: the top of revision B with ECO 2 in the ordering point
include = "signoff/hatysa_eco2.limits.toml"
design = "build/hatysa_eco2/hatysa.json"

[vars]
ring_stop_views = "build/ring_stop_eco1/views"

[files]
synth = "build/hatysa_eco2/synth/hatysa.v"
def = "build/hatysa_eco2/final/hatysa.def"
gds = "build/hatysa_eco2/final/hatysa.gds"

# Frozen since netlist freeze: the ports, pins and outline of the floorplan, the clock tree and every placed cell
[frozen]
start = "build/hatysa_eco1/final/hatysa.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The ECO's new registers are new sinks of the leaves of the clock tree. The cells that it removed are those whose
# signals the netlist update builds anew from the new netlist, and the cells that it moved are those that legalization
# shifted around the repair's new and resized cells. The names below are written by scripts/frozen_except.py from the
# ECO stage's change report (build/hatysa_eco2/reports/14_eco.changes), after the four patterns of the new registers.
except = [
    "u_ordering_point.waiting_valid_q*",
    "u_ordering_point.waiting_owner_q*",
    "u_ordering_point.waiting_line_q*",
    "u_registers.ownership_only_q*",
    "_10558_", "_10559_", "_10567_", "_10587_", "_10590_", "_11907_", "_12109_", "_12113_", "_12122_", "_12421_",
    "_12761_", "_12772_", "_12799_", "_12801_", "_12803_", "_12808_", "_12809_", "_12810_", "_13168_", "_13194_",
    "_13216_", "_13267_", "_13268_", "_13312_", "_13328_", "_13393_", "_13407_", "_13409_", "_13410_", "_13454_",
    "_13491_", "_13552_", "_13610_", "_13634_", "_13637_", "_13638_", "_13639_", "_13640_", "_13702_", "_13731_",
    "_13735_", "_13750_", "_13751_", "_13789_", "_13814_", "_13850_", "_13855_", "_13858_", "_13919_", "_13980_",
    "_13981_", "_13982_", "_14006_", "_14067_", "_14068_", "_14172_", "_14220_", "_14249_", "_14250_", "_14251_",
    "_14252_", "_14253_", "_14254_", "_14353_", "_14438_", "_14439_", "_14440_", "_14484_", "_14582_", "_14602_",
    "_14627_", "_14671_", "_14677_", "_14679_", "_14688_", "_14689_", "_14732_", "_14750_", "_14786_", "_14811_",
    "_14854_", "_14872_", "_14873_", "_14901_", "_14937_", "_14938_", "_14987_", "_15011_", "_15061_", "_15062_",
    "_15063_", "_15125_", "_15169_", "_15181_", "_15231_", "_15247_", "_15248_", "_15249_", "_15502_", "hold4011",
    "remap2928", "remap3053", "remap3173", "rebuffer371", "rebuffer1102", "rebuffer1114", "rebuffer1152", "rebuffer1154", "rebuffer1155", "rebuffer1160",
    "rebuffer1178", "rebuffer1183", "rebuffer1192", "rebuffer1297", "rebuffer1320", "rebuffer1779", "rebuffer1786", "rebuffer1795", "rebuffer1810", "rebuffer1836",
    "rebuffer1839", "rebuffer2140", "rebuffer2147", "rebuffer2544", "rebuffer3026", "rebuffer3031", "rebuffer3032", "rebuffer3763", "rebuffer3764", "rebuffer3767",
    "rebuffer4363", "rebuffer4364", "rebuffer4394", "u_ordering_point.in_slot_q[8]$_SDFF_PP0_"
]
reason = "ECO 2 adds the collision rule's enable and its 44-flop waiting register, each hung on the clock leaf of a register of its own unit and stitched into that unit's chain; its netlist update removes 80 cells whose signals the new netlist builds anew, and legalization moves 54 cells of the start, 39 of them resized; no other cell of the start moves or goes"

# Cells that the ECO moves, which the specification's late changes bound to 3% of the placed cells; adding and
# resizing cells is free
[[goal]]
figure = "eco_moved_share"
value = "cells_moved / placed_cells"
max = 0.03

# Ordering rate of the cluster 0 stream under the ECO 1 rule: within 1% of the derived 500 per 1,000 cycles
[[goal]]
figure = "bench_ordered_per_kcycle"
min = 495

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/hatysa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/hatysa_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/src/tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco2/src/tb/sram/fakeram7_256x34.sv"]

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
