# hatysa_1250: the top level of the 1.25 GHz speed grade, with the ordering point and four ring_stop_1250 partitions
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Cluster and memory-side budgets keep their share of the period, since the neighbors close at the same clock
[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.396]
output_ns = [0.0, 0.396]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_ordered_per_kcycle"
min = 990

# Outline of the base, which the grade keeps so that the chip takes either grade in the same place
[[goal]]
figure = "die_area_um2"
max = 89600
