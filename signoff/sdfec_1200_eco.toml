include = ["signoff/sdfec_1200.limits.toml"]
design = "eco/freeze/design.json"

[vars]
flow = "build/freeze"

[files]
synth = "$flow/synth/sdfec.v"
def = "$flow/final/sdfec.def"
gds = "$flow/final/sdfec.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["grade/constraints/sdfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_shift.sdc"]
