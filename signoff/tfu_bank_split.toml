# Bochnia-TFU bank partition, derivative with each data way in two 256x64
# SRAMs, built on the updated kit
include = "signoff/tfu_bank_split.limits.toml"
design = "designs/tfu_bank_split.json"

[files]
synth = "build/split/tfu_bank/1_synth.v"
def = "build/split/tfu_bank/6_final.def"
gds = "build/split/tfu_bank/6_final.gds"

# updated kit: banned cells dont_use, M1 to M5 wire capacitance up by 10%
[[corner]]
name = "SS"
role = "slow"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_SS_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_TT_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_FF_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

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
name = "fakeram_256x64"
model = ["designs/models/fakeram_256x64.v"]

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

# FP16 of v/255 lies in [0, 1], so bits 15:14 of every channel are always 0
[[allow]]
what = "constant_output"
names = ["return_data[14]", "return_data[15]", "return_data[30]", "return_data[31]", "return_data[46]", "return_data[47]", "return_data[62]", "return_data[63]", "return_data[78]", "return_data[79]", "return_data[94]", "return_data[95]", "return_data[110]", "return_data[111]", "return_data[126]", "return_data[127]", "return_data[142]", "return_data[143]", "return_data[158]", "return_data[159]", "return_data[174]", "return_data[175]", "return_data[190]", "return_data[191]", "return_data[206]", "return_data[207]", "return_data[222]", "return_data[223]", "return_data[238]", "return_data[239]", "return_data[254]", "return_data[255]"]
reason = "bits 15:14 of every FP16 channel: a value v/255 never reaches 2.0, so the sign and top exponent bit stay 0"
