# ring_stop_1250: the ring stop partition of the 1.25 GHz speed grade, placed four times in hatysa_1250
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_256x34 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline of the base partition, which the grade keeps
[[goal]]
figure = "die_area_um2"
max = 12150
