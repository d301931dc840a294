include = "signoff/txe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/txe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txe/base/6_final.odb"
gds = "build/flow/results/asap7/txe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "txoff"
sdc = ["constraints/txoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
