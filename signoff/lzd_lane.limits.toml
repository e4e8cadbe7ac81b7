# Orangutan-LZD lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5

# Functional clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lane throughput inside long runs, and match latency
[[goal]]
figure = "bench_literal_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_copy_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_match_latency_cycles"
max = 9

# Lane outline, fixed at RTL freeze: 32 banks and the cells at 53% starting
# utilization give a core of about 310 x 155 um, and the die around it
# 312.2 x 157.1 um
[[goal]]
figure = "die_area_um2"
max = 49100
