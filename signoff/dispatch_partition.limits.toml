kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 0.5
macro_mw.fakeregfile_128x64 = 1.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: core 133.056 x 95.58 um from the routed partition's cell and
# macro area at 54% utilization, with a 0.54 um margin (134.136 x 96.66 um).
[[goal]]
figure = "die_area_um2"
max = 12966
