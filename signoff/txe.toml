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

# Scan flip-flops are swapped in and stitched by the flow, after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains by placement"

# Scan ports: the tester's budget, as a share of the chain clock's period,
# in every mode (scan_out follows its chain's last flip-flop in all modes)
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port in scan shift, against the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
