# Bochnia-TFU bank partition: implementation paths and project settings
include = "signoff/tfu_bank.limits.toml"
design = "designs/tfu_bank.json"

[files]
synth = "build/tfu_bank/1_synth.v"
def = "build/tfu_bank/6_final.def"
gds = "build/tfu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfu_bank.shift.sdc"]

# Port budgets. Every boundary signal is registered on both sides, and the top's
# column stop sits beside the pins: its flop's clock-to-output, driver and a few
# um of wire take about 120 ps, and 30 ps more covers the skew between the two
# levels' clock arrivals. The functional constraints derive the same figure.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"
