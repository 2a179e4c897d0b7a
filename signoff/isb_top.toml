include = "signoff/isb_top.limits.toml"
design = "designs/isb_top.json"

[files]
synth = "build/isb_top/synth/isb_top.v"
def = "build/isb_top/final.def"
gds = "build/isb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isb_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "isb_slice"
lef = "build/isb_slice/views/isb_slice.lef"
gds = "build/isb_slice/final.gds"
lib = { slow = "build/isb_slice/views/isb_slice_slow.lib", typical = "build/isb_slice/views/isb_slice_typical.lib", fast = "build/isb_slice/views/isb_slice_fast.lib" }

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB completer starts on psel and always inserts wait states, so its pready never rises before the access phase and penable carries nothing it needs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
