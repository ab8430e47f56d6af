include = "signoff/pdcch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pdcch.v"
def = "build/place/pdcch_final.def"
gds = "build/route/pdcch.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
