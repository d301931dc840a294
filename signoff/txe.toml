include = "signoff/txe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/txe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txe/eco/6_final.odb"
gds = "build/flow/results/asap7/txe/eco/6_final.gds"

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

# Bumps at a 50 um pitch for each rail, fed on the M9 straps under each
# 16 um pad. The points below are written by scripts/power_sources.tcl
# from the floorplan database.
[power]
mode = "func"

# Macro power for drop: 4.0 mW a bank and 1.5 mW a frame buffer at the
# workload, less what their Liberty views already give. fakeram7_256x256:
# 1.345 pJ a clock edge, two edges a cycle at 900 MHz (2.42 mW), 0.13 mW
# of leakage and 0.013 pJ a transition on about 1.7 address and enable
# transitions a cycle (0.02 mW), so 2.57 mW, and 1.43 mW is added. The
# frame buffer's view gives 4.97 mW (two clock pins on clk_tx at 900 MHz
# and 0.13 mW of leakage), already above 1.5 mW, so nothing is added.
macro_mw.fakeram7_256x256 = 1.43
sources.VDD = [
  ["M9", 32.360, 69.667],
  ["M9", 32.360, 75.000],
  ["M9", 32.360, 80.333],
  ["M9", 19.860, 69.667],
  ["M9", 19.860, 75.000],
  ["M9", 19.860, 80.333],
  ["M9", 32.360, 119.667],
  ["M9", 32.360, 125.000],
  ["M9", 19.860, 119.667],
  ["M9", 19.860, 125.000],
  ["M9", 82.360, 69.667],
  ["M9", 82.360, 75.000],
  ["M9", 82.360, 80.333],
  ["M9", 69.860, 69.667],
  ["M9", 69.860, 75.000],
  ["M9", 69.860, 80.333],
  ["M9", 82.360, 119.667],
  ["M9", 82.360, 125.000],
  ["M9", 69.860, 119.667],
  ["M9", 69.860, 125.000],
  ["M9", 132.360, 69.667],
  ["M9", 132.360, 75.000],
  ["M9", 132.360, 80.333],
  ["M9", 119.860, 69.667],
  ["M9", 119.860, 75.000],
  ["M9", 119.860, 80.333],
  ["M9", 132.360, 119.667],
  ["M9", 132.360, 125.000],
  ["M9", 119.860, 119.667],
  ["M9", 119.860, 125.000],
  ["M9", 182.360, 69.667],
  ["M9", 182.360, 75.000],
  ["M9", 182.360, 80.333],
  ["M9", 169.860, 69.667],
  ["M9", 169.860, 75.000],
  ["M9", 169.860, 80.333],
  ["M9", 182.360, 119.667],
  ["M9", 182.360, 125.000],
  ["M9", 169.860, 119.667],
  ["M9", 169.860, 125.000],
  ["M9", 232.360, 69.667],
  ["M9", 232.360, 75.000],
  ["M9", 232.360, 80.333],
  ["M9", 219.860, 69.667],
  ["M9", 219.860, 75.000],
  ["M9", 219.860, 80.333],
  ["M9", 232.360, 119.667],
  ["M9", 232.360, 125.000],
  ["M9", 219.860, 119.667],
  ["M9", 219.860, 125.000],
  ["M9", 282.360, 69.667],
  ["M9", 282.360, 75.000],
  ["M9", 282.360, 80.333],
  ["M9", 269.860, 69.667],
  ["M9", 269.860, 75.000],
  ["M9", 269.860, 80.333],
  ["M9", 282.360, 119.667],
  ["M9", 282.360, 125.000],
  ["M9", 269.860, 119.667],
  ["M9", 269.860, 125.000],
  ["M9", 332.360, 69.667],
  ["M9", 332.360, 75.000],
  ["M9", 332.360, 80.333],
  ["M9", 319.860, 69.667],
  ["M9", 319.860, 75.000],
  ["M9", 319.860, 80.333],
  ["M9", 332.360, 119.667],
  ["M9", 332.360, 125.000],
  ["M9", 319.860, 119.667],
  ["M9", 319.860, 125.000],
  ["M9", 382.360, 19.667],
  ["M9", 382.360, 25.000],
  ["M9", 382.360, 30.333],
  ["M9", 382.360, 69.667],
  ["M9", 382.360, 75.000],
  ["M9", 382.360, 80.333],
  ["M9", 369.860, 69.667],
  ["M9", 369.860, 75.000],
  ["M9", 369.860, 80.333],
  ["M9", 382.360, 119.667],
  ["M9", 382.360, 125.000],
  ["M9", 369.860, 119.667],
  ["M9", 369.860, 125.000],
  ["M9", 432.360, 19.667],
  ["M9", 432.360, 25.000],
  ["M9", 432.360, 30.333],
  ["M9", 419.860, 19.667],
  ["M9", 419.860, 25.000],
  ["M9", 419.860, 30.333],
  ["M9", 432.360, 69.667],
  ["M9", 432.360, 75.000],
  ["M9", 432.360, 80.333],
  ["M9", 419.860, 69.667],
  ["M9", 419.860, 75.000],
  ["M9", 419.860, 80.333],
  ["M9", 432.360, 119.667],
  ["M9", 432.360, 125.000],
  ["M9", 419.860, 119.667],
  ["M9", 419.860, 125.000],
  ["M9", 482.360, 19.667],
  ["M9", 482.360, 25.000],
  ["M9", 482.360, 30.333],
  ["M9", 469.860, 19.667],
  ["M9", 469.860, 25.000],
  ["M9", 469.860, 30.333],
  ["M9", 482.360, 69.667],
  ["M9", 482.360, 75.000],
  ["M9", 482.360, 80.333],
  ["M9", 469.860, 69.667],
  ["M9", 469.860, 75.000],
  ["M9", 469.860, 80.333],
  ["M9", 482.360, 119.667],
  ["M9", 482.360, 125.000],
  ["M9", 469.860, 119.667],
  ["M9", 469.860, 125.000],
]
sources.VDD_TX = [
  ["M9", 32.360, 19.667],
  ["M9", 32.360, 25.000],
  ["M9", 32.360, 30.333],
  ["M9", 19.860, 19.667],
  ["M9", 19.860, 25.000],
  ["M9", 19.860, 30.333],
  ["M9", 82.360, 19.667],
  ["M9", 82.360, 25.000],
  ["M9", 82.360, 30.333],
  ["M9", 69.860, 19.667],
  ["M9", 69.860, 25.000],
  ["M9", 69.860, 30.333],
  ["M9", 132.360, 19.667],
  ["M9", 132.360, 25.000],
  ["M9", 132.360, 30.333],
  ["M9", 119.860, 19.667],
  ["M9", 119.860, 25.000],
  ["M9", 119.860, 30.333],
  ["M9", 182.360, 19.667],
  ["M9", 182.360, 25.000],
  ["M9", 182.360, 30.333],
  ["M9", 169.860, 19.667],
  ["M9", 169.860, 25.000],
  ["M9", 169.860, 30.333],
  ["M9", 232.360, 19.667],
  ["M9", 232.360, 25.000],
  ["M9", 232.360, 30.333],
  ["M9", 219.860, 19.667],
  ["M9", 219.860, 25.000],
  ["M9", 219.860, 30.333],
  ["M9", 282.360, 19.667],
  ["M9", 282.360, 25.000],
  ["M9", 282.360, 30.333],
  ["M9", 269.860, 19.667],
  ["M9", 269.860, 25.000],
  ["M9", 269.860, 30.333],
  ["M9", 332.360, 19.667],
  ["M9", 332.360, 25.000],
  ["M9", 332.360, 30.333],
  ["M9", 319.860, 19.667],
  ["M9", 319.860, 25.000],
  ["M9", 319.860, 30.333],
]
sources.VSS = [
  ["M9", 54.160, 44.667],
  ["M9", 54.160, 50.000],
  ["M9", 54.160, 55.333],
  ["M9", 54.160, 94.667],
  ["M9", 54.160, 100.000],
  ["M9", 54.160, 105.333],
  ["M9", 104.160, 44.667],
  ["M9", 104.160, 50.000],
  ["M9", 104.160, 55.333],
  ["M9", 104.160, 94.667],
  ["M9", 104.160, 100.000],
  ["M9", 104.160, 105.333],
  ["M9", 154.160, 44.667],
  ["M9", 154.160, 50.000],
  ["M9", 154.160, 55.333],
  ["M9", 154.160, 94.667],
  ["M9", 154.160, 100.000],
  ["M9", 154.160, 105.333],
  ["M9", 204.160, 44.667],
  ["M9", 204.160, 50.000],
  ["M9", 204.160, 55.333],
  ["M9", 204.160, 94.667],
  ["M9", 204.160, 100.000],
  ["M9", 204.160, 105.333],
  ["M9", 254.160, 44.667],
  ["M9", 254.160, 50.000],
  ["M9", 254.160, 55.333],
  ["M9", 254.160, 94.667],
  ["M9", 254.160, 100.000],
  ["M9", 254.160, 105.333],
  ["M9", 304.160, 44.667],
  ["M9", 304.160, 50.000],
  ["M9", 304.160, 55.333],
  ["M9", 304.160, 94.667],
  ["M9", 304.160, 100.000],
  ["M9", 304.160, 105.333],
  ["M9", 354.160, 44.667],
  ["M9", 354.160, 50.000],
  ["M9", 354.160, 55.333],
  ["M9", 354.160, 94.667],
  ["M9", 354.160, 100.000],
  ["M9", 354.160, 105.333],
  ["M9", 404.160, 44.667],
  ["M9", 404.160, 50.000],
  ["M9", 404.160, 55.333],
  ["M9", 404.160, 94.667],
  ["M9", 404.160, 100.000],
  ["M9", 404.160, 105.333],
  ["M9", 454.160, 44.667],
  ["M9", 454.160, 50.000],
  ["M9", 454.160, 55.333],
  ["M9", 454.160, 94.667],
  ["M9", 454.160, 100.000],
  ["M9", 454.160, 105.333],
]

# The staging rule: a bank BIST that inverts the staging register next to a
# bank write must fail the bench through the assertions of the banks and the
# BIST comparators
[[fault]]
patch = "tests/faults/staging_rule.patch"
fails = "bench"
