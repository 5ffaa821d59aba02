# Bochnia-TFU bank partition: implementation paths and project settings
include = "signoff/tfu_bank.limits.toml"
design = "designs/tfu_bank.json"

[files]
synth = "build/tfu_bank/synth/tfu_bank.v"
def = "build/tfu_bank/final/tfu_bank.def"
gds = "build/tfu_bank/final/tfu_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfu_bank.shift.sdc"]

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
