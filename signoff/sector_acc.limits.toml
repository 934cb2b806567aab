# Sector accumulator partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x28 = 3.0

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

# Outline at the specified utilization of the final revision after routing (62%)
[[goal]]
figure = "die_area_um2"
max = 18790
