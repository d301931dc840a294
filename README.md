# Rathenow-TXE

Rathenow-TXE is the 10GBASE-T transmit encoder of one port of a quad-port BASE-T PHY. It takes
64B/65B blocks from the PCS, builds LDPC frames (CRC-8, 58-bit scrambler, systematic
(2048,1723) encoder over nine generator SRAM banks), maps them to 128-DSQ symbols, precodes each
of the four pairs with a Tomlinson-Harashima precoder and sends one 10-bit level per pair in
every DAC cycle, with an echo copy. It is one flat ASAP7 block: a 900 MHz core clock, an 800 MHz
DAC clock and a 100 MHz register port, 11 SRAMs, and two supplies (VDD_TX, switched off-chip,
and the always-on VDD). The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes in doc/integration.rst, the hand-off views in
doc/handoff.rst and the review of the plan in doc/design_review.rst.

![Final layout by supply](runs/eco1-final.png)

The final database of release 1.2 (run release-1.2, ECO 1 at 006d326), drawn by `make
eco1-picture`: the die outline, the SRAMs (grey), the TX region (yellow outline) and every
placed cell coloured by the rail on its power pin, VDD_TX orange and VDD blue; pins red. The
nine generator banks lie along the north edge with their channels between them; the TX region,
with its two frame buffers at the west end, lies under them; the always-on east block (register
port, CSR, FIFO, output stage) lies east of both, its logic gathered at its west side. Release
1.1's picture (runs/final.png) differs only by ECO 1's 812 cells in that logic.

## Releases

**Release 1.2 is the design of commit ce40a0b** (DAC_TEST: a register-set constant level on
chosen pairs of the DAC and echo ports, interface specification, DAC test level). It is ECO 1
on release 1.1's final database (eco/, the plan's section ECO 1, signoff/txe-eco1.toml), built
by one `make signoff NUM_CORES=14` from an empty build folder (run release-1.2,
runs/release-1.2.rst): release 1.1 rebuilt to GDS in 1 h 50 min and signed (`signoff run
signoff/txe.toml`: **SIGNOFF PASS**, 30 passed), then the ECO in 62.5 min, `signoff run
signoff/txe-eco1.toml --record`: **SIGNOFF PASS** (30 passed, the [frozen] table and the
ECO's goals included; `--release` then gave **SIGNOFF PASS**, 31 passed, nothing open), the
netlist simulations, the own checks, the flat power intent of
both releases and release 1.2's views, 3 h 47 min in all. The ECO added 812 cells (48 flip-flops) and
removed 214, moved none and rerouted 1,522 nets, against goals of 860, 230, 10 and 1,700. The
RTL patch is 129 lines added and 26 removed in three modules. The release 1.2 figures below are
from that run. Commits after ce40a0b add its records, documents and the picture target; they
change no RTL, constraint, script of the flow or the ECO, or check.

**Release 1.1 is the design of commit 80d14e1**, the one that a single `make signoff
NUM_CORES=14` built from a fresh clone of 80d14e1 (run clean15, runs/clean15.rst). The sign-off
command judged its final database **SIGNOFF PASS** (29 checks passed, none open;
runs/signoff.rst), and `--release` gave **SIGNOFF PASS** (30 passed, nothing open). Its files
that build the final database (RTL, constraints, flow scripts, Makefile rules,
signoff/txe.toml) are unchanged since 80d14e1, and `make release-1.1` still builds and judges
it alone. A rebuild is signed but is not the handed-off GDS: every rebuild wrote clean15's
databases through detailed routing and then differed in the ECO stage's routing (2,108
violations after the shift round's first pass in clean15, 2,199 and 2,209 in rebuilds; final
database 130,789,533 bytes against 130,787,412 and 130,789,450), because flow/slew_repeaters.tcl
connects a new repeater's loads in the order of their object handles (doc/handoff.rst,
Rebuilding release 1.1). ECO 1's own rounds connect them in name order, and a second ECO 1 run wrote every database
with the same md5.

## Targets and results

Release 1.1's figures are from clean15 at 80d14e1 (signoff-clean15, sims-clean15 and its own
checks; runs/clean15.rst, runs/signoff.rst, runs/checks.rst), release 1.2's from release-1.2
(signoff txe-eco1, its netlist simulations and own checks; runs/release-1.2.rst). Figures that
rest on the SRAMs' typical-only views are estimates.

| target | specification | release 1.1 (clean15) | release 1.2 (release-1.2) |
|---|---|---|---|
| throughput | one frame every 288 core cycles or fewer | 288 cycles a frame | 288 cycles a frame |
| function | self-checking bench from the specification | bench (15 items), coverage (99.8% of lines, 98.9% of branches), mutants (96.7%) and gatesim pass | bench (17 items, dactest and dacreset included), coverage (99.8%, 98.9%), mutants and gatesim pass |
| clk_core setup | 1.111 ns, 3% uncertainty, SS, 5% derate | met: SS +30.3 ps, TT +217.9, FF +296.3 in func (txoff +33.2 at SS) | met: SS +30.2 ps, TT +219.4, FF +296.8 in func (txoff +32.9 at SS) |
| hold, func and txoff | 8 ps uncertainty, SS, TT, FF | met: SS +28.2 ps, TT +16.6, FF +9.5 | met: SS +25.2 ps, TT +16.8, FF +9.9 |
| shift | 100 MHz, `scan_en` timed, SS, TT, FF | setup +2,263.7 ps at SS; hold SS +8.6, TT +7.6, FF +4.9 ps | setup +2,230.9 ps at SS; hold SS +23.2, TT +17.0, FF +10.0 ps |
| slew, capacitance | Liberty and SDC limits | met at every corner | met at every corner |
| clock pins | 60 ps slew at TT; port skew bars | 20.2 ps; clk_core port skew 13.4 ps of 55.6 | 31.7 ps; passes |
| clock tree (plan) | clk_core insertion <= 300 ps, skew <= 50 ps; clk_dac and clk_reg mean within 30 ps of clk_core's | clk_core 244.1 to 282.0 ps, skew 37.9 ps at SS (40.5 at FF); clk_dac +11.2 ps, clk_reg -0.1 ps | clk_core 244.1 to 285.3 ps, skew 41.2 ps at SS (44.7 at FF); clk_dac +18.1 ps, clk_reg +3.7 ps |
| static IR drop | at most 3% per rail at 1.25 x peak | VDD 1.11%, VDD_TX 2.12%, VSS 2.22% (estimates) | worst rail 2.22% (estimate) |
| power | at the workload | 64.91 mW at TT (estimate) | 64.98 mW at TT (estimate) |
| routing, DRC, LVS | no marker; every pin on its net | 0 router violations; drc (83,495 stock markers, not judged) and lvs pass | 0 router violations; drc (83,547 stock markers, not judged) and lvs pass |
| equivalence, crossings | final netlist equal to synthesis and RTL; every crossing listed | equiv, rtl, crossings, structure pass | equiv, rtl, crossings (DAC_TEST both ways), structure pass |
| ECO (release 1.2) | [frozen] start, ports, pins, pin order, outline, placement, clock tree; own goals | | frozen passes; 812 cells added (at most 860), 214 removed (230), 0 moved (10), 1,522 nets rerouted (1,700) |
| cells | about 50,000 (ceiling 100,000) | 51,285 logic cells, 4,242 flip-flops | 51,633 logic cells, 4,290 flip-flops |
| outline | about 4:1 at 52%; die at most 64,500 um2 | core 499.878 x 123.12 um, die 504.198 x 127.44 um (64,255 um2); 53.6% placed | unchanged; 53.7% placed |
| SLVT share | at most 25% of cells | 641 of 57,809 (1.1%) | 641 of 58,408 (1.1%) |
| layers, bumps | signals to M7; M8, M9 power; 50 um bumps | met; bump check passes | met; bump check passes |
| netlist simulations | power-state, reset and scan flush on the final netlist | all pass; 12 chains flush | all pass (a pair forced through power-down); chains 10 and 11 at 131 and 115 |
| UPF | upf/txe.upf held to the final database; flat power intent by instance | upf/txe.upf passes (63 clamps); fails on each of seven planted bad files | both pass on each release's final database; the flat file fails on each of six planted writer faults |

Hand-off views (GDS, abstract, netlist, SPEF per corner, Liberty per mode and corner, SDC per
mode, flat UPF): release 1.1's from clean15 (runs/views.rst), release 1.2's by `make
eco1-views`, whose abstract is the same file as release 1.1's (doc/handoff.rst).

## Closed and open

Closed:
- Release 1.1: RTL at full size, bench, model, coverage and mutants; constraints by mode with
  proofs behind the multicycle paths; the flow from RTL to GDS in one command; SIGNOFF PASS and
  `--release` SIGNOFF PASS on clean15; the plan's clock-tree targets; every own check.
- Release 1.2: DAC_TEST specified, reviewed before its RTL (ECO-R1 to ECO-R7, closed in
  release-1.2), patched and tested (bench 17 of 17; mutants on the patched RTL with survivors
  listed in runs/mutants.rst); the ECO as a scripted stage on release 1.1's final database
  with release 1.1's build files unchanged; SIGNOFF PASS for txe-eco1 with its [frozen] table
  and goals; netlist simulations and own checks on its final database; the abstract unchanged.
- Flat power intent by instance for both releases' final netlists, written by
  scripts/write_upf.tcl and held by the UPF check.
- The cause of the ECO stage's run-to-run difference (object-handle order in the slew
  repeaters) found; ECO 1's rounds avoid it, and `make eco1-repeat` wrote every ECO 1 database
  with the same md5 in a second run (runs/release-1.2.rst; the GDS files differ only in their
  dates).

Open:
- Release 1.1's ECO stage still does not repeat bit for bit, since its scripts stay as signed.
- The own clock check shows clk_core's latest always-on sink 3.4 ps later after ECO 1 (skew
  41.2 ps at SS, 44.7 ps at FF, bar 50), though no clk_core net was edited; not looked into.
- The clean run of release 1.1 takes 4 h 55 min on the machine that ran clean15; the ECO
  stage's router starts afresh over the whole die in every round (about 15 min each in ECO 1).
- Shift hold at FF was +4.9 ps in release 1.1 (+10.0 ps in release 1.2).
- Only the ECO stage's setup repair holds the clamps dont touch; earlier repairs could resize
  one, which the UPF check would show. None did in clean15 or release-1.2.
- The SRAMs have typical-only views: timing through their pins at SS and FF, their power and
  their part of the static drop are estimates.
- The flat UPF check writes its own netlist with the netlist view's rule rather than reading
  txe.v, and no third-party UPF tool has read the flat file.
- The drc check samples 133 of the die's 663 windows, and the stock markers are not judged.
- Two mutants of the patched RTL survive at seed 3 (runs/mutants.rst); bank 0's BIST comparator
  is a gap of the bist run.
- No parent level has read the hand-off views of either release.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff` for release 1.1; the proofs behind the multicycle paths into the
banks' write data (and each failing on its planted fault); release 1.2's lock, design, bench
and mutants on the patched copy of the RTL and testbench (`make ci-eco1`, with the run
comparison's own fault test); the flow through placement, early sign-off on the placed
database, and the own checks that hold a placed database with the UPF check and its planted
faults. It prints one line a step and `ci: N passed, M failed`. The CI of 1a5fd3d, with
`make ci-eco1` and its mutants, passed in 14 min 48 s on the development machine.

Release 1.2 is built by `make signoff NUM_CORES=14` (the same as `make release-1.2`): release
1.1's final database if it is absent (the flow from RTL to GDS with its ECO stage), `signoff
run signoff/txe.toml` on it, then ECO 1, `signoff run signoff/txe-eco1.toml --record`, the
netlist simulations, the own checks on the ECO result, the flat power intent of both releases
and the views of both. Each part's time goes to build/release_1.2_time.txt and the flow's
stage times to build/stage_times.txt. Release 1.1 alone is built by `make release-1.1
NUM_CORES=14` at 80d14e1 or later: the flow, `signoff run signoff/txe.toml --record`, `make
sims` and `make checks`; `make views` then writes its views. Both releases were built at 14
threads. Up to detailed routing the flow wrote the same databases at 7, 8 and 14 threads
(runs/clean14.rst, runs/clean15.rst); the ECO stages were not compared across thread counts.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner and the scan flip-flop swap |
| `make floorplan`, `make place` | floorplan and grid, placement with port buffers and scan stitching |
| `make cts`, `make grt`, `make route` | the clk_core trunk and clock tree, shift hold repair, repair on global-route parasitics, detailed routing |
| `make eco` | release 1.1's ECO stage on the routed database: its parasitics, a round in shift that first tunes the clock taps on them (`ECO_CLOCK=0` leaves the tree alone), one in func, and a shift check round that routes only if it finds something to repair (each: slew repeaters, repair, only the touched nets routed again, a fresh attempt after DRT-1231), then threshold-voltage swaps for the last hold paths (`ECO_REPAIR=0` reports the routed timing only) |
| `make final` | fill, final report and GDS of the ECO result (release 1.1's final database) |
| `make eco1-src`, `make eco1-synth` | release 1.2: eco/dac_test_rtl.patch and eco/dac_test_tb.patch applied to a copy of rtl/ and tb/ in build/eco1/src, and its synthesis with release 1.1's settings |
| `make eco1-patch` | both netlists dumped (eco/dump_netlist.tcl), the changed registers' cones found by eco/cone_patch.py (random simulation, reuse of equal or complementary nets with the same leaves); writes build/eco1/patch/patch.tcl and summary.json |
| `make eco1` | eco/eco1_edit.tcl on release 1.1's final database (patch, sweep, placement of the new cells on VDD with every other cell locked, clock leaves, scan links, only the touched nets routed again; variables `TXE_ECO1_IN`, `TXE_ECO1_SDC`, `TXE_ECO1_PATCH`, `TXE_ECO1_CHAINS_IN`, `TXE_ECO1_CHAINS_OUT`, `TXE_ECO1_OUT`, `TXE_ECO1_OUT_SPEF`), then release 1.1's repair rounds under the shift, func (eco/flow.sdc) and shift constraints and the hold swap, reading the flow scripts through build/eco1/flow with eco/slew_repeaters.tcl |
| `make eco1-final` | fill, final report and GDS of ECO 1 (flow variant eco1) |
| `make eco1-repeat` | ECO 1 again in the variant eco1_repeat, every database compared by md5 with the first run's (eco/compare_runs.sh) |
| `make eco1-sims`, `make eco1-checks`, `make eco1-views`, `make eco1-picture` | netlist simulations (the patched power-state bench), own checks and views of ECO 1's final database (its abstract compared with release 1.1's); its picture |
| `python3 eco/frozen_except.py` | writes the patch's removed cells into txe-eco1.toml's [frozen] except |
| `make checks`, `make checks-placed` | own checks on the latest database (domains, SLVT share, utilisation, floorplan, bumps, clocks, UPF), or those that hold a placed one |
| `make check-upf-fault` | the UPF check on each planted bad UPF in tests/faults, each of which must fail |
| `make upf-flat`, `make check-upf-flat-both` | the flat power intent by instance of a final database (scripts/write_upf.tcl); written and checked for both releases, with each planted writer fault |
| `make check-shift-write` | the proofs behind the multicycle paths into the banks' write data (`check-shift-write-fault`: each on its planted fault, which must fail) |
| `make sims` | power-state, reset and scan flush simulations on the latest netlist |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty per mode and corner, SDC per mode |
| `make clock-taps` | report of the clk_core tree by tap on the final database (runs/clocks12.rst) |
| `make picture-final`, `make picture-routed` | release 1.1's final picture; the routed metal of the final GDS |
| `make signoff`, `make release-1.2` | release 1.2 from a clean checkout, as above |
| `make release-1.1` | release 1.1 alone, as it was signed |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine, a plain folder in a
fresh clone). The vectors in tests/cases/ are written by `python3 model/write_vectors.py`.
