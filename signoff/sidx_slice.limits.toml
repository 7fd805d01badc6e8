kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.1, fakeram7_64x256 = 1.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# outline at 66% standard-cell utilization in each partition, from the final cell area at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 48000
