# Bochnia-TFU bank partition, derivative with each data way in two
# 256x64 SRAMs, built on the updated kit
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

# SRAM power for the drop, added to each instance's own Liberty power.
# The two halves of a 256x128 way are read together and share its 6 mW.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeram7_64x21 = 1.0

# The partition's outline goal at 54% utilization, as for tfu_bank
[[goal]]
figure = "die_area_um2"
max = 13350
