include = "signoff/wdf_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wdf_engine/synth/wdf_engine.v"
def = "build/wdf_engine/final/wdf_engine.def"
gds = "build/wdf_engine/final/wdf_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
