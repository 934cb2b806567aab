# Vertex ranker partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at the specified utilization of the final revision after routing (60%)
[[goal]]
figure = "die_area_um2"
max = 33760
