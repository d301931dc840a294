include = "signoff/txe.limits.toml"
name = "txe-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/results/asap7/txe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txe/eco1/6_final.odb"
gds = "build/flow/results/asap7/txe/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/dac_test.sdc"]

[[mode]]
name = "txoff"
sdc = ["constraints/txoff.sdc", "eco/dac_test.sdc"]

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

# Bumps on the plan's 50 um map, each rail over its own region, fed on the M9 straps under each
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
  ["M9", 382.360, 14.667],
  ["M9", 382.360, 20.000],
  ["M9", 382.360, 25.333],
  ["M9", 482.360, 14.667],
  ["M9", 482.360, 20.000],
  ["M9", 482.360, 25.333],
  ["M9", 469.860, 14.667],
  ["M9", 469.860, 20.000],
  ["M9", 469.860, 25.333],
  ["M9", 82.360, 64.667],
  ["M9", 82.360, 70.000],
  ["M9", 82.360, 75.333],
  ["M9", 69.860, 64.667],
  ["M9", 69.860, 70.000],
  ["M9", 69.860, 75.333],
  ["M9", 182.360, 64.667],
  ["M9", 182.360, 70.000],
  ["M9", 182.360, 75.333],
  ["M9", 169.860, 64.667],
  ["M9", 169.860, 70.000],
  ["M9", 169.860, 75.333],
  ["M9", 282.360, 64.667],
  ["M9", 282.360, 70.000],
  ["M9", 282.360, 75.333],
  ["M9", 269.860, 64.667],
  ["M9", 269.860, 70.000],
  ["M9", 269.860, 75.333],
  ["M9", 382.360, 64.667],
  ["M9", 382.360, 70.000],
  ["M9", 382.360, 75.333],
  ["M9", 369.860, 64.667],
  ["M9", 369.860, 70.000],
  ["M9", 369.860, 75.333],
  ["M9", 482.360, 64.667],
  ["M9", 482.360, 70.000],
  ["M9", 482.360, 75.333],
  ["M9", 469.860, 64.667],
  ["M9", 469.860, 70.000],
  ["M9", 469.860, 75.333],
  ["M9", 32.360, 114.667],
  ["M9", 32.360, 120.000],
  ["M9", 19.860, 114.667],
  ["M9", 19.860, 120.000],
  ["M9", 132.360, 114.667],
  ["M9", 132.360, 120.000],
  ["M9", 119.860, 114.667],
  ["M9", 119.860, 120.000],
  ["M9", 232.360, 114.667],
  ["M9", 232.360, 120.000],
  ["M9", 219.860, 114.667],
  ["M9", 219.860, 120.000],
  ["M9", 332.360, 114.667],
  ["M9", 332.360, 120.000],
  ["M9", 319.860, 114.667],
  ["M9", 319.860, 120.000],
  ["M9", 432.360, 114.667],
  ["M9", 432.360, 120.000],
  ["M9", 419.860, 114.667],
  ["M9", 419.860, 120.000],
]
sources.VDD_TX = [
  ["M9", 32.360, 14.667],
  ["M9", 32.360, 20.000],
  ["M9", 32.360, 25.333],
  ["M9", 19.860, 14.667],
  ["M9", 19.860, 20.000],
  ["M9", 19.860, 25.333],
  ["M9", 132.360, 14.667],
  ["M9", 132.360, 20.000],
  ["M9", 132.360, 25.333],
  ["M9", 119.860, 14.667],
  ["M9", 119.860, 20.000],
  ["M9", 119.860, 25.333],
  ["M9", 232.360, 14.667],
  ["M9", 232.360, 20.000],
  ["M9", 232.360, 25.333],
  ["M9", 219.860, 14.667],
  ["M9", 219.860, 20.000],
  ["M9", 219.860, 25.333],
  ["M9", 332.360, 14.667],
  ["M9", 332.360, 20.000],
  ["M9", 332.360, 25.333],
  ["M9", 319.860, 14.667],
  ["M9", 319.860, 20.000],
  ["M9", 319.860, 25.333],
]
sources.VSS = [
  ["M9", 75.960, 14.667],
  ["M9", 75.960, 20.000],
  ["M9", 75.960, 25.333],
  ["M9", 73.060, 14.667],
  ["M9", 73.060, 20.000],
  ["M9", 73.060, 25.333],
  ["M9", 79.160, 14.667],
  ["M9", 79.160, 20.000],
  ["M9", 79.160, 25.333],
  ["M9", 175.960, 14.667],
  ["M9", 175.960, 20.000],
  ["M9", 175.960, 25.333],
  ["M9", 173.060, 14.667],
  ["M9", 173.060, 20.000],
  ["M9", 173.060, 25.333],
  ["M9", 179.160, 14.667],
  ["M9", 179.160, 20.000],
  ["M9", 179.160, 25.333],
  ["M9", 275.960, 14.667],
  ["M9", 275.960, 20.000],
  ["M9", 275.960, 25.333],
  ["M9", 273.060, 14.667],
  ["M9", 273.060, 20.000],
  ["M9", 273.060, 25.333],
  ["M9", 279.160, 14.667],
  ["M9", 279.160, 20.000],
  ["M9", 279.160, 25.333],
  ["M9", 429.160, 14.667],
  ["M9", 429.160, 20.000],
  ["M9", 429.160, 25.333],
  ["M9", 25.960, 64.667],
  ["M9", 25.960, 70.000],
  ["M9", 25.960, 75.333],
  ["M9", 23.060, 64.667],
  ["M9", 23.060, 70.000],
  ["M9", 23.060, 75.333],
  ["M9", 29.160, 64.667],
  ["M9", 29.160, 70.000],
  ["M9", 29.160, 75.333],
  ["M9", 125.960, 64.667],
  ["M9", 125.960, 70.000],
  ["M9", 125.960, 75.333],
  ["M9", 123.060, 64.667],
  ["M9", 123.060, 70.000],
  ["M9", 123.060, 75.333],
  ["M9", 129.160, 64.667],
  ["M9", 129.160, 70.000],
  ["M9", 129.160, 75.333],
  ["M9", 225.960, 64.667],
  ["M9", 225.960, 70.000],
  ["M9", 225.960, 75.333],
  ["M9", 223.060, 64.667],
  ["M9", 223.060, 70.000],
  ["M9", 223.060, 75.333],
  ["M9", 229.160, 64.667],
  ["M9", 229.160, 70.000],
  ["M9", 229.160, 75.333],
  ["M9", 325.960, 64.667],
  ["M9", 325.960, 70.000],
  ["M9", 325.960, 75.333],
  ["M9", 323.060, 64.667],
  ["M9", 323.060, 70.000],
  ["M9", 323.060, 75.333],
  ["M9", 329.160, 64.667],
  ["M9", 329.160, 70.000],
  ["M9", 329.160, 75.333],
  ["M9", 429.160, 64.667],
  ["M9", 429.160, 70.000],
  ["M9", 429.160, 75.333],
  ["M9", 79.160, 114.667],
  ["M9", 79.160, 120.000],
  ["M9", 179.160, 114.667],
  ["M9", 179.160, 120.000],
  ["M9", 279.160, 114.667],
  ["M9", 279.160, 120.000],
  ["M9", 379.160, 114.667],
  ["M9", 379.160, 120.000],
  ["M9", 479.160, 114.667],
  ["M9", 479.160, 120.000],
]

# Crossings, as the plan lists them (Clocking, Crossings). Every single-bit
# control between clk_core, clk_dac and clk_reg goes through txe_sync; the
# top bits of the FIFO's binary and Gray pointers are one flip-flop after
# synthesis, so the binary bit is named here as well.
[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_csr.tx_enable_field", "u_aon.u_csr.tx_idle", "u_aon.u_outfifo.drain", "u_aon.u_outfifo.flush_acknowledge", "u_aon.u_outfifo.flush_request", "u_aon.u_outfifo.read_binary[4]", "u_aon.u_outfifo.read_epoch", "u_aon.u_outfifo.read_gray", "u_aon.u_outfifo.streaming", "u_aon.u_outfifo.underflow_toggle", "u_aon.u_outfifo.write_binary[4]", "u_aon.u_outfifo.write_gray", "u_aon.u_regif.core_acknowledge", "u_aon.u_regif.request_level"]
reason = "TX_ENABLE, transmitter idle, drain, the flush handshake, the FIFO pointers (Gray), the expected epoch, the read side state, the underflow toggle and the register request and acknowledge levels, each through a two-stage txe_sync"

# DAC_TEST handshake (release 1.2): the transfer toggle into clk_dac and the
# taken toggle back into clk_reg, each through a two-stage txe_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_regif.test_transfer_toggle", "u_aon.u_outstage.test_taken_toggle"]
reason = "DAC_TEST transfer toggle (clk_reg to clk_dac) and taken toggle (clk_dac to clk_reg), each through a two-stage txe_sync"

# Both resets are asserted asynchronously and released through a reset
# synchroniser in each clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_aon.u_rstsync_core.first_stage", "u_aon.u_rstsync_dac.first_stage", "u_aon.u_rstsync_reg.first_stage", "u_aon.u_rstsync_tx.first_stage"]
reason = "the block reset, released in each domain by txe_rstsync"

[[crossing]]
scheme = "reset"
from = ["pmc_tx_rst_n"]
to = ["u_aon.u_rstsync_tx.first_stage"]
reason = "the TX-domain reset, released on clk_core by txe_rstsync"

# Held data taken after a synchronised level
[[crossing]]
scheme = "qualified"
from = ["u_aon.u_regif.hold_address", "u_aon.u_regif.hold_write", "u_aon.u_regif.hold_write_data"]
to = ["u_aon.u_regif.access_address", "u_aon.u_regif.access_write", "u_aon.u_regif.access_write_data"]
reason = "register address, write flag and write data, held in clk_reg while the request is high and taken in clk_core after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_regif.core_read_data"]
to = ["u_aon.u_regif.reg_rdata"]
reason = "read data, held in clk_core while the acknowledge is high and taken in clk_reg after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_outfifo.storage"]
to = ["u_aon.u_outfifo.read_binary", "u_aon.u_outfifo.read_gray", "u_aon.u_outfifo.streaming", "u_aon.u_outstage.dac_sym", "u_aon.u_outstage.echo_sym"]
reason = "FIFO words, written in clk_core and read in clk_dac only below the synchronised write pointer; the word's epoch tag decides whether the read side drops it"

# The DAC_TEST transfer copy changes only while no transfer is pending
[[crossing]]
scheme = "qualified"
from = ["u_aon.u_regif.test_transfer_force", "u_aon.u_regif.test_transfer_level"]
to = ["u_aon.u_outstage.test_force", "u_aon.u_outstage.test_level"]
reason = "DAC_TEST transfer copy, held in clk_reg while a transfer is pending and taken in clk_dac after the synchronised transfer toggle changes"

# pmc_iso is the power controller's isolation level
[[crossing]]
scheme = "static"
from = ["pmc_iso"]
reason = "pmc_iso changes only while the transmitter is idle or in reset (the power sequence of the plan, Supplies and power sequence), so no register that it reaches is capturing a change of it"

# The register port takes 32-bit words at byte addresses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers and its two low bits are ignored (interface, Register port)"

# The staging rule: a bank BIST that inverts the staging register next to a
# bank write must fail the bench through the assertions of the banks and the
# BIST comparators
[[fault]]
patch = "tests/faults/staging_rule.patch"
build = "make eco1-src"
fails = "bench"

# ECO 1 on release 1.1's signed final database (the plan, ECO 1: DAC test level)
[frozen]
start = "build/flow/results/asap7/txe/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new flip-flops of the DAC_TEST register, its handshake and the clk_dac setting, which join the clock tree as sinks
  "u_aon/u_regif.test_*",
  "u_aon/u_regif.u_test_taken_sync.*",
  "u_aon/u_outstage.test_*",
  "u_aon/u_outstage.u_test_toggle_sync.*",
  # gates of the old next-value cones of dac_sym, echo_sym and reg_rdata, left without loads by the patch and swept
  # removed cells: generated by eco/frozen_except.py from the patch's summary
  "place8282",
  "place8283",
  "place8284",
  "place8285",
  "place8286",
  "place8287",
  "place8288",
  "place8289",
  "place8290",
  "place8291",
  "place8292",
  "place8293",
  "place8294",
  "place8295",
  "place8296",
  "place8297",
  "place8298",
  "place8299",
  "place8300",
  "place8301",
  "place8302",
  "place8303",
  "place8304",
  "place8305",
  "place8306",
  "place8307",
  "place8308",
  "place8309",
  "place8310",
  "place8311",
  "place8312",
  "place8313",
  "place8314",
  "place8315",
  "place8316",
  "place8317",
  "place8318",
  "place8319",
  "place8320",
  "place8321",
  "u_aon/_17178_",
  "u_aon/_17182_",
  "u_aon/_17184_",
  "u_aon/_17186_",
  "u_aon/_17188_",
  "u_aon/_17189_",
  "u_aon/_17191_",
  "u_aon/_17192_",
  "u_aon/_17194_",
  "u_aon/_17195_",
  "u_aon/_17197_",
  "u_aon/_17198_",
  "u_aon/_17200_",
  "u_aon/_17201_",
  "u_aon/_17204_",
  "u_aon/_17205_",
  "u_aon/_17207_",
  "u_aon/_17208_",
  "u_aon/_17211_",
  "u_aon/_17212_",
  "u_aon/_17214_",
  "u_aon/_17215_",
  "u_aon/_17217_",
  "u_aon/_17219_",
  "u_aon/_17221_",
  "u_aon/_17222_",
  "u_aon/_17224_",
  "u_aon/_17225_",
  "u_aon/_17227_",
  "u_aon/_17228_",
  "u_aon/_17230_",
  "u_aon/_17231_",
  "u_aon/_17233_",
  "u_aon/_17234_",
  "u_aon/_17237_",
  "u_aon/_17238_",
  "u_aon/_17240_",
  "u_aon/_17241_",
  "u_aon/_17244_",
  "u_aon/_17245_",
  "u_aon/_17247_",
  "u_aon/_17248_",
  "u_aon/_17250_",
  "u_aon/_17252_",
  "u_aon/_17254_",
  "u_aon/_17255_",
  "u_aon/_17257_",
  "u_aon/_17258_",
  "u_aon/_17260_",
  "u_aon/_17261_",
  "u_aon/_17263_",
  "u_aon/_17264_",
  "u_aon/_17266_",
  "u_aon/_17267_",
  "u_aon/_17269_",
  "u_aon/_17270_",
  "u_aon/_17272_",
  "u_aon/_17273_",
  "u_aon/_17275_",
  "u_aon/_17276_",
  "u_aon/_17278_",
  "u_aon/_17279_",
  "u_aon/_17840_",
  "u_aon/_17845_",
  "u_aon/_17941_",
  "u_aon/_17942_",
  "u_aon/_17945_",
  "u_aon/_17950_",
  "u_aon/_17960_",
  "u_aon/_17968_",
  "u_aon/_17969_",
  "u_aon/_17970_",
  "u_aon/_17988_",
  "u_aon/_17991_",
  "u_aon/_17996_",
  "u_aon/_17998_",
  "u_aon/_18001_",
  "u_aon/_18002_",
  "u_aon/_18003_",
  "u_aon/_18009_",
  "u_aon/_18011_",
  "u_aon/_18014_",
  "u_aon/_18019_",
  "u_aon/_18026_",
  "u_aon/_18028_",
  "u_aon/_18032_",
  "u_aon/_18035_",
  "u_aon/_18036_",
  "u_aon/_18037_",
  "u_aon/_18038_",
  "u_aon/_18094_",
  "u_aon/_18147_",
  "u_aon/_18179_",
  "u_aon/_18194_",
  "u_aon/_18199_",
  "u_aon/_18200_",
  "u_aon/_18203_",
  "u_aon/_18205_",
  "u_aon/_18206_",
  "u_aon/_18207_",
  "u_aon/_18208_",
  "u_aon/_18240_",
  "u_aon/_18273_",
  "u_aon/_18302_",
  "u_aon/_18329_",
  "u_aon/_18336_",
  "u_aon/_18337_",
  "u_aon/_18339_",
  "u_aon/_18344_",
  "u_aon/_18348_",
  "u_aon/_18349_",
  "u_aon/_18354_",
  "u_aon/_18355_",
  "u_aon/_18356_",
  "u_aon/_18357_",
  "u_aon/_18388_",
  "u_aon/_18422_",
  "u_aon/_18455_",
  "u_aon/_18470_",
  "u_aon/_18483_",
  "u_aon/_18484_",
  "u_aon/_18485_",
  "u_aon/_18517_",
  "u_aon/_18545_",
  "u_aon/_18580_",
  "u_aon/_18606_",
  "u_aon/_18635_",
  "u_aon/_18666_",
  "u_aon/_18681_",
  "u_aon/_18685_",
  "u_aon/_18686_",
  "u_aon/_18691_",
  "u_aon/_18692_",
  "u_aon/_18693_",
  "u_aon/_18694_",
  "u_aon/_18729_",
  "u_aon/_18757_",
  "u_aon/_18789_",
  "u_aon/_18822_",
  "u_aon/_18847_",
  "u_aon/_18878_",
  "u_aon/_18909_",
  "u_aon/_18924_",
  "u_aon/_18937_",
  "u_aon/_18938_",
  "u_aon/_18939_",
  "u_aon/_18971_",
  "u_aon/_19002_",
  "u_aon/_19017_",
  "u_aon/_19020_",
  "u_aon/_19021_",
  "u_aon/_19028_",
  "u_aon/_19029_",
  "u_aon/_19030_",
  "u_aon/_19062_",
  "u_aon/_19093_",
  "u_aon/_19124_",
  "u_aon/_19155_",
  "u_aon/_19186_",
  "u_aon/_26414_",
  "u_aon/_26415_",
  "u_aon/_26416_",
  "u_aon/_26419_",
  "u_aon/_26422_",
  "u_aon/_26423_",
  "u_aon/_26426_",
  "u_aon/_26427_",
  "u_aon/_26428_",
  "u_aon/_26429_",
  "u_aon/_26430_",
  "u_aon/_26433_",
  "u_aon/_26434_",
  "u_aon/place8322",
  "u_aon/place9092",
  # end of removed cells
]
reason = "the DAC_TEST patch adds 48 flip-flops on existing clock leaves and removes the gates of the old next-value cones that the sweep leaves without loads"

# The ECO's own goals, derived from the patch (the plan, ECO 1, Goals)
[[goal]]
figure = "cells_added"
max = 860

[[goal]]
figure = "cells_removed"
max = 230

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1700
