include = "signoff/dmm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dmm/base/1_synth.v"
odb = "build/flow/results/asap7/dmm/base/6_final.odb"
gds = "build/flow/results/asap7/dmm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after global placement"
