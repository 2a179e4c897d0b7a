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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
