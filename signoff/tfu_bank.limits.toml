# Bochnia-TFU bank partition
kind = "block"
kit = "asap7"
cells = 52000   # twice the partition's estimate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[limits]
ir_drop_pct = 0.6   # of the 3% in all; the top has 2.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for the drop, added to each instance's own Liberty power
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeram7_64x21 = 1.0

# Outline at 54% utilization, set at RTL freeze: 54% of the routed
# partition's cells, taps and macros (6,990 um2) is a 12,950 um2 core, and a
# 2:1 die with a 0.81 um margin is 163.4 x 81.7 um.
[[goal]]
figure = "die_area_um2"
max = 13350
