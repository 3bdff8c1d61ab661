# Engine partition, 1 GHz speed grade, revision C: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 3.5 mW at 850 MHz, scaled with the clock
macro_mw.fakeram_256x128 = 4.12

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline of the 850 MHz grade: 52% starting utilization, at most 2:1
[[goal]]
figure = "die_area_um2"
max = 18510
