# Siwa-PVF top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7797
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "trk*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "asc*"
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "vtx*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[goal]]
figure = "bench_cycles_per_event"
max = 576

[[goal]]
figure = "bench_latency_cycles"
max = 832

# Outline from the partitions' outlines at their utilization, with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 132940
