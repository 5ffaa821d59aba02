# Bochnia-TFU top level: implementation paths and project settings
include = "signoff/tfu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tfu/synth/tfu.v"
def = "build/tfu/final/tfu.def"
gds = "build/tfu/final/tfu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfu.shift.sdc"]

# SRAMs inside the partitions, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# hardened partition
[[macro]]
name = "tfu_bank"
lef = "build/tfu_bank/abstract/tfu_bank.lef"
gds = "build/tfu_bank/final/tfu_bank.gds"
lib = { slow = "build/tfu_bank/abstract/tfu_bank_SS.lib", typical = "build/tfu_bank/abstract/tfu_bank_TT.lib", fast = "build/tfu_bank/abstract/tfu_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"
