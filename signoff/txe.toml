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

# Release 2.0's power goals (the plan, Power, Goals): release 1.4 drew
# 64.99 mW at TT with 1.472 mW of leakage
[[goal]]
figure = "power_mw"
max = 57.0

[[goal]]
figure = "leakage_power_mw"
max = 1.501

# Bumps on the plan's 50 um map, each rail over its own region, fed on the M9 straps under each
# 16 um pad. The points below are written by scripts/power_sources.tcl
# from the floorplan database.
[power]
mode = "func"

# Macro power for power and drop: 4.0 mW a bank and 1.5 mW a frame buffer
# at the workload, less what their Liberty views already give.
# Each bank's clock is gated, so the view gives its leakage and clock power
# only in the cycles in which the bank runs: 1.773 to 1.815 mW a bank in run
# iso2's power report (3.203 to 3.245 mW with 1.43 mW added), and 2.23 mW
# is added. Each frame-buffer clock pin is gated by its port's enable: 0.519
# mW a buffer in iso2 (1.289 mW with 0.77 mW added), and 0.99 mW is added.
# An own check holds each instance at its stated load
# (scripts/check_power_goals.py).
macro_mw.fakeram7_256x256 = 2.23
macro_mw.fakeregfile_128x64 = 0.99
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

# DAC_TEST handshake: the transfer toggle into clk_dac and the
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

# pmc_iso is the power controller's isolation level, asynchronous to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["pmc_iso"]
to = ["u_aon.u_iso_sync.first_stage"]
reason = "pmc_iso reaches clk_core only through the two-stage txe_sync u_aon.u_iso_sync, whose output sets the core clamps and stops the transmitter; its other paths end at the port clamps of pcs_ready and scan_out[5:0]"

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
fails = "bench"

# Bank BIST with one faulty cell in each bank in turn, and with none, so
# that a comparator that misses its bank's fault fails
[[extra_bench]]
top = "txe_gen_bist_tb"
files = ["tb/txe_gen_bist_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=gen_bist",
  "+test=gen_bist +gen_fault=0:0:0:1",
  "+test=gen_bist +gen_fault=1:37:101:0",
  "+test=gen_bist +gen_fault=2:255:255:1",
  "+test=gen_bist +gen_fault=3:128:64:0",
  "+test=gen_bist +gen_fault=4:1:200:1",
  "+test=gen_bist +gen_fault=5:254:17:0",
  "+test=gen_bist +gen_fault=6:201:133:1",
  "+test=gen_bist +gen_fault=7:90:7:0",
  "+test=gen_bist +gen_fault=8:63:250:1",
]

# Bank BIST run again after a failure: a start clears the fail bits at once,
# a refused start or one while running keeps them, and the rerun sets the
# same bank's bit again
[[extra_bench]]
top = "txe_gen_bist_restart_tb"
files = ["tb/txe_gen_bist_restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=gen_bist_restart +gen_fault=0:0:0:1",
  "+test=gen_bist_restart +gen_fault=4:200:131:0",
  "+test=gen_bist_restart +gen_fault=8:255:255:1",
]

# pmc_iso set in traffic and in the power sequence. No block is taken while
# pcs_ready is 0, pcs_ready is 0 while pmc_iso is 1, and the first frame after
# the clamps open equals a clean start's from the same 50 blocks
[[extra_bench]]
top = "txe_iso_tb"
files = ["tb/txe_iso_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=iso_recover +gen_preload",
  "+test=iso_restore +gen_preload",
]
