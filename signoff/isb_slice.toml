include = "signoff/isb_slice.limits.toml"
design = "designs/isb_slice.json"

[files]
synth = "build/isb_slice/synth/isb_slice.v"
def = "build/isb_slice/final.def"
gds = "build/isb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isb_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Port budgets of the slice, shared out from the top's (see constraints/isb_slice.sdc)
[[timing.port]]
name = ["ras_ready"]
modes = ["func"]
input_ns = [0.0, 0.505]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ras_valid", "ras_entry*", "ras_tile*", "ras_last"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ras*", "scan*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
