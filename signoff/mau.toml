include = "signoff/mau.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mau/base/1_synth.v"
odb = "build/flow/results/asap7/mau/base/6_final.odb"
gds = "build/flow/results/asap7/mau/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros; the last two need our own models, since the kit ships none that fits
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; scan_en and scan_mode are 0 in functional use"
