# Top level, 1 GHz speed grade, revision C: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Event ingress, 65% of the core period
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Match output, 45% of the core period (530 ps at 850 MHz)
[[timing.port]]
name = "match_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register ring, 40% of the ring period
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: events accepted per 1000 cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# One hot key at one event per two clocks
[[goal]]
figure = "bench_hot_events_per_kcycle"
min = 500

# Event accepted to match record out, without contention
[[goal]]
figure = "bench_max_latency"
max = 16

# Outline of the 850 MHz grade: the partitions' outlines, gaps of at most 12 um and the top's strip
[[goal]]
figure = "die_area_um2"
max = 108240
