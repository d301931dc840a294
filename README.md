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

![Final layout by supply with the spare groups](runs/spare-final.png)

The final database of release 1.3 (run release-1.3, the spare stage at 11ab61c), drawn by
`make spare-picture`: the die outline, the SRAMs (grey), the TX region (yellow outline) and
every placed cell coloured by the rail on its power pin, VDD_TX orange and VDD blue; pins red.
The spare cells are green, and each green diamond is a group's 50 um reach. The nine generator
banks lie along the north edge with their channels between them; the TX region, with its two
frame buffers at the west end, lies under them; the always-on east block (register port, CSR,
FIFO, output stage) lies east of both, its logic gathered at its west side. Release 1.2's
picture is runs/eco1-final.png and release 1.1's runs/final.png.

## Releases

**Release 1.4 is the design of commit 0a57410** (ECO 2, CTRL.CRC_ERR, a one-shot CRC error for
link bring-up; interface, CRC error). It is a metal-only change on release 1.3's final database
that connects 17 of its spares and adds, removes, moves and resizes no cell (the plan's section
ECO 2; eco/eco2_nets.py, eco/eco2_edit.tcl, eco/eco2_route.py, eco/eco2_drc.py,
eco/eco2_timing.tcl, eco/eco2.mk, signoff/txe-eco2.toml). The run release-1.4
(runs/release-1.4.rst) rebuilt release 1.1, ECO 1 and the spare stage with every final
database equal by md5 to release 1.3's run; its third run of the stage, at 0a57410, holds every
other net as obstructions of its exact rectangles and routed the change with 0 markers. `signoff
run signoff/txe-eco2.toml --record` gave **SIGNOFF PASS** (30 passed: [frozen] with the goals,
0 cells added, removed, moved or resized and 37 nets rerouted of at most 40; equivalence with
the patched RTL; routing; drc; slack; clocks; bench; mutants; gatesim; the rest), and
`--release` after the recorded row gave **SIGNOFF PASS** (31 passed, nothing open). The netlist simulations, the own checks, the views, the mask list
(doc/handoff.rst: every base layer and V7 to M9 unchanged) and the lock of all four
configurations pass. The stage took 31.5 min to its timing gate, 40 min to its check (the
chain's databases were kept from the run's earlier session, 2 h 44 min and 22.5 min there).
The release 1.4 figures below are from that run. `make signoff` builds release 1.4. The release
run leaves out the full sign-off runs of the rebuilt releases 1.1 to 1.3 and runs only their
lock, since their databases are equal by md5 to release 1.3's signed run and each would take
about as long as txe-eco2's (28 min); `make release-1.3` was not run again at this commit.

**Release 1.3 is the design of commit 11ab61c** (spare cells for later metal-only fixes: 24
groups of spare gates and flip-flops with their tie cells, 926 cells, so that every placed cell
lies within 50 um of a group on its own supply; the plan's section Spare cells). It is a
base-layer ECO on release 1.2's final database (eco/spare_edit.tcl, eco/spare.mk,
signoff/txe-spare.toml), built by one `make signoff NUM_CORES=14` from an empty build folder
(run release-1.3, runs/release-1.3.rst): release 1.1 and ECO 1 rebuilt in 2 h 36 min, the
spare stage in 23.3 min, then `signoff run signoff/txe-spare.toml --record`: **SIGNOFF PASS**
(30 passed, the [frozen] table and the stage's goals included; `--release` then gave
**SIGNOFF PASS**, 31 passed, nothing open), the netlist simulations, the own checks with the spare check and the flat power
intent, the views with the spare map, and the sign-off runs of the rebuilt releases 1.1 and 1.2
(both SIGNOFF PASS, 30 and 31 passed); 4 h 12 min of work in all (2 h 36 min for the chain, 1 h 36 min for `make release-1.3` at 11ab61c; the 18.8 min pause for the dry run not counted) in all. The stage added 926 cells and removed, moved and resized
none, and the router rerouted 271 nets (the 48 tie nets and 223 neighbours), against goals of
926, 0, 0, 0 and 400. The release 1.3 figures below are from that run. Commits after 11ab61c
add its records and documents and run the chain under `setarch -R`, under which release 1.1's ECO stage repeats; they change no RTL, constraint, script of the flow, the
ECOs or the spare stage, or check.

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
(signoff txe-eco1, its netlist simulations and own checks; runs/release-1.2.rst), release
1.3's from release-1.3 (signoff txe-spare, its netlist simulations and own checks;
runs/release-1.3.rst), release 1.4's from release-1.4 at 0a57410 (signoff txe-eco2, the stage's
report, its netlist simulations and own checks; runs/release-1.4.rst). Figures that
rest on the SRAMs' typical-only views are estimates.

| target | specification | release 1.1 (clean15) | release 1.2 (release-1.2) | release 1.3 (release-1.3) | release 1.4 (release-1.4) |
|---|---|---|---|---| --- |
| throughput | one frame every 288 core cycles or fewer | 288 cycles a frame | 288 cycles a frame | 288 cycles a frame | 288 cycles a frame |
| function | self-checking bench from the specification | bench (15 items), coverage (99.8% of lines, 98.9% of branches), mutants (96.7%) and gatesim pass | bench (17 items, dactest and dacreset included), coverage (99.8%, 98.9%), mutants and gatesim pass | bench (17 items), coverage (99.8%, 98.9%), mutants (96.7%, the bank BIST testbench included) and gatesim pass | bench (17 items, crcerr included), coverage (99.8%, 99.0%), mutants (96.7%, 95.0%) and gatesim pass |
| clk_core setup | 1.111 ns, 3% uncertainty, SS, 5% derate | met: SS +30.3 ps, TT +217.9, FF +296.3 in func (txoff +33.2 at SS) | met: SS +30.2 ps, TT +219.4, FF +296.8 in func (txoff +32.9 at SS) | met: SS +30.2 ps, TT +218.8, FF +295.0 in func (txoff +33.1 at SS) | met: SS +30.2 ps, TT +218.6, FF +295.0 in func (txoff +33.1 at SS); the armed path +39.7 ps in the stage |
| hold, func and txoff | 8 ps uncertainty, SS, TT, FF | met: SS +28.2 ps, TT +16.6, FF +9.5 | met: SS +25.2 ps, TT +16.8, FF +9.9 | met: SS +25.7 ps, TT +16.8, FF +8.9 | met: SS +25.7 ps, TT +16.8, FF +8.9 |
| shift | 100 MHz, `scan_en` timed, SS, TT, FF | setup +2,263.7 ps at SS; hold SS +8.6, TT +7.6, FF +4.9 ps | setup +2,230.9 ps at SS; hold SS +23.2, TT +17.0, FF +10.0 ps | setup +2,242.7 ps at SS; hold SS +21.8, TT +16.0, FF +8.9 ps | setup +2,242.6 ps at SS; hold SS +21.8, TT +16.0, FF +8.9 ps |
| slew, capacitance | Liberty and SDC limits | met at every corner | met at every corner | met at every corner | met at every corner |
| clock pins | 60 ps slew at TT; port skew bars | 20.2 ps; clk_core port skew 13.4 ps of 55.6 | 31.7 ps; passes | 35.9 ps; passes | 35.9 ps; passes; the changed leaf 18.1 ps |
| clock tree (plan) | clk_core insertion <= 300 ps, skew <= 50 ps; clk_dac and clk_reg mean within 30 ps of clk_core's | clk_core 244.1 to 282.0 ps, skew 37.9 ps at SS (40.5 at FF); clk_dac +11.2 ps, clk_reg -0.1 ps | clk_core 244.1 to 285.3 ps, skew 41.2 ps at SS (44.7 at FF); clk_dac +18.1 ps, clk_reg +3.7 ps | clk_core 244.7 to 285.3 ps, skew 40.7 ps at SS (44.2 at FF); clk_dac and clk_reg pass | clk_core 244.7 to 285.3 ps, skew 40.7 ps at SS (44.2 at FF); clk_dac and clk_reg pass |
| static IR drop | at most 3% per rail at 1.25 x peak | VDD 1.11%, VDD_TX 2.12%, VSS 2.22% (estimates) | worst rail 2.22% (estimate) | worst rail 2.22% (estimate) | VDD 1.10%, VDD_TX 2.12%, VSS 2.22% (estimates) |
| power | at the workload | 64.91 mW at TT (estimate) | 64.98 mW at TT (estimate) | 64.99 mW at TT, leakage 1.472 mW (estimates) | 64.99 mW at TT, leakage 1.472 mW (estimates) |
| routing, DRC, LVS | no marker; every pin on its net | 0 router violations; drc (83,495 stock markers, not judged) and lvs pass | 0 router violations; drc (83,547 stock markers, not judged) and lvs pass | 0 router violations; drc (83,884 stock markers, not judged) and lvs pass | 0 router violations; routing, drc (83,909 stock markers, not judged) and lvs pass |
| equivalence, crossings | final netlist equal to synthesis and RTL; every crossing listed | equiv, rtl, crossings, structure pass | equiv, rtl, crossings (DAC_TEST both ways), structure pass | equiv, rtl, crossings, structure pass | equiv (against the patched RTL), rtl, crossings, structure pass |
| ECO (release 1.2) | [frozen] start, ports, pins, pin order, outline, placement, clock tree; own goals | | frozen passes; 812 cells added (at most 860), 214 removed (230), 0 moved (10), 1,522 nets rerouted (1,700) |  |  |
| spare stage (release 1.3) | [frozen] start, ports, pins, pin order, outline, placement, clock tree, netlist; own goals | | | frozen passes; 926 cells added (at most 926), 0 removed, moved and resized (0), 271 nets rerouted (400) |  |
| spare cells (release 1.3) | every placed cell within 50 um of a group on its own supply; inputs tied, outputs unloaded, on the rail of their region, off chains and trees | | | spare check passes: worst cell 45.6 um from a VDD_TX group, 47.5 um from a VDD group; fails on each of four planted faults | spare check passes with the 17 spares in use held as logic |
| ECO 2 (release 1.4) | metal only on release 1.3: [frozen] ports, pins, pin order, outline, base layers, clock tree, V7 to M9; own goals | | | | frozen passes; 0 cells added, removed, moved and resized (at most 0), 37 nets rerouted (40); masks: every base layer and V7 to M9 unchanged |
| cells | about 50,000 (ceiling 100,000) | 51,285 logic cells, 4,242 flip-flops | 51,633 logic cells, 4,290 flip-flops | 51,633 logic cells and 926 spares and ties, 4,290 flip-flops and 124 spare | unchanged: 17 spares now in use, 0 cells added, removed, moved or resized |
| outline | about 4:1 at 52%; die at most 64,500 um2 | core 499.878 x 123.12 um, die 504.198 x 127.44 um (64,255 um2); 53.6% placed | unchanged; 53.7% placed | unchanged; 53.9% placed | unchanged; 53.9% placed |
| SLVT share | at most 25% of cells | 641 of 57,809 (1.1%) | 641 of 58,408 (1.1%) | 641 of 59,328 (1.1%) | 641 of 59,328 (1.1%) |
| layers, bumps | signals to M7; M8, M9 power; 50 um bumps | met; bump check passes | met; bump check passes | met; bump check passes | met; bump check passes |
| netlist simulations | power-state, reset and scan flush on the final netlist | all pass; 12 chains flush | all pass (a pair forced through power-down); chains 10 and 11 at 131 and 115 | all pass; chains unchanged, 124 spare flip-flops left out of the power-state lists | all pass; chain 9 at 420 links; an error armed across power-down |
| UPF | upf/txe.upf held to the final database; flat power intent by instance | upf/txe.upf passes (63 clamps); fails on each of seven planted bad files | both pass on each release's final database; the flat file fails on each of six planted writer faults | flat file passes with 40,345 cells in PD_TX (406 spares and ties more); fails on each of six planted writer faults | flat file names 64 clamps, the new spare_aon1_and2_0 among them |

Hand-off views (GDS, abstract, netlist, SPEF per corner, Liberty per mode and corner, SDC per
mode, flat UPF): release 1.1's from clean15 (runs/views.rst), release 1.2's by `make
eco1-views`, whose abstract is the same file as release 1.1's, release 1.3's by `make
spare-views`, whose abstract is the same file as release 1.2's and which adds the spare map,
and release 1.4's by `make eco2-views`, whose abstract is the same file as release 1.3's and
whose spare map (doc/spare_map.csv, now release 1.4's) marks the spares in use
(doc/handoff.rst).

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
- Release 1.3: the spare cells planned from the layout and read by a reviewer before the
  stage's first routed run (SPARE-R1 to SPARE-R12 in doc/design_review.rst, all but R11
  closed or answered); the stage as a script on release 1.2's final database with every cell
  of the start locked and only the tie nets routed; SIGNOFF PASS for txe-spare with its
  [frozen] table and goals; the netlist simulations, own checks, spare check and flat power
  intent on its final database; its views with the abstract unchanged and the spare map; a
  second run of the stage wrote every database with the same md5 (`make spare-repeat`).
- The move of clk_core's latest sink and of the clock pin slew in ECO 1 explained
  (runs/release-1.2.rst, Clock arrivals after ECO 1): the router rerouted the start of one
  clock net that no edit touched (+3.4 ps on 113 sinks), and ten DAC_TEST flip-flops went on
  one clk_dac leaf (20.2 to 31.7 ps).
- Mutant 5 of seed 3 (bank 0's BIST comparator) is caught by the bank BIST testbench, which
  plants a fault in each bank in turn (runs/mutants.rst).
- Release 1.4: CTRL.CRC_ERR specified and reviewed before its patch (ECO2-R1 to ECO2-R12 in
  doc/design_review.rst); the RTL and bench patches in eco/ with the receiver-side CRC check;
  the metal-only stage on release 1.3's final database with 17 spares and 37 nets rerouted,
  every other net held in place; SIGNOFF PASS for txe-eco2 with its [frozen] table and goals;
  the netlist simulations, own checks, spare check and flat power intent; its views with the
  abstract unchanged; the mask list with every base layer and V7 to M9 unchanged; a second run
  of the stage wrote every database with the same md5 (`make eco2-repeat`).

Open:
- Release 1.1's ECO stage repeats only with address-space randomisation off (`setarch -R`, runs/release-1.3.rst); the handed-off releases 1.1 and 1.2 were built with it on.
- The ECO router sessions of releases 1.1 to 1.3 rerouted pieces of clock nets that no edit
  touched; the effect was read afterwards in the clocks checks. After the spare stage the worst
  clock pin slew at TT is 35.9 ps (bar 60) and clk_core's skew 40.7 ps at SS and 44.2 ps at FF
  (bar 50). ECO 2 holds every net outside the change in place, and these figures stand in
  release 1.4.
- The clean run of release 1.1 takes 4 h 55 min on the machine that ran clean15; the ECO
  stage's router starts afresh over the whole die in every round (about 15 min each in ECO 1).
- Shift hold at FF was +4.9 ps in release 1.1 (+10.0 ps in release 1.2, +8.9 ps in release
  1.3).
- Only the ECO stage's setup repair holds the clamps dont touch; earlier repairs could resize
  one, which the UPF check would show. None did in clean15 or release-1.2.
- The SRAMs have typical-only views: timing through their pins at SS and FF, their power and
  their part of the static drop are estimates.
- The flat UPF check writes its own netlist with the netlist view's rule rather than reading
  txe.v, and no third-party UPF tool has read the flat file.
- The drc check samples 133 of the die's 663 windows, and the stock markers are not judged.
- Two mutants of the patched RTL survive at seed 3 (1 and 103, runs/mutants.rst). The
  sign-off command counts the bank BIST testbench for mutants but not for its bench check,
  and at a release only the design's own bench, where mutant 5 still survives.
- ECO 2's route holds the neighbours as obstructions, which the router checks one rectangle
  at a time, so a rectangle's corner inside its net's merged shape also counts as a corner. That
  errs on the safe side for the new wires; it cost the armed path 36 ps against the run that
  held special nets (+39.7 ps left).
- eco/eco2_drc.py judges only markers between a changed net and another net. On release 1.4 it
  lists 6 markers of one changed net alone and 63 between held nets alone, which sign-off's
  routing check, reading the same database, does not report; they were not examined one by
  one.
- Held special wiring as `signoff help closing` describes it hides corner spacing and end of
  line from the router (runs/release-1.4.rst); the stage does not use it.
- Release 1.3 was built on a rebuild of release 1.2, which differs from the handed-off release
  1.2 database because every rebuild of release 1.1 differs in its ECO stage (Rebuilding in
  doc/handoff.rst).
- No parent level has read the hand-off views of any release.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff` for release 1.1; the proofs behind the multicycle paths into the
banks' write data (and each failing on its planted fault); release 1.2's lock, design, bench
and mutants on the patched copy of the RTL and testbench (`make ci-eco1`, with the run
comparison's own fault test); release 1.3's lock, design, bench and mutants with the bank BIST
testbench, once at the default draw and once at seed 3 (`make ci-spare`); the flow through
placement, early sign-off on the placed database, the own checks that hold a placed database
with the UPF check and its planted faults, and the spare stage without routing on the placed
database with the spare check and its planted faults (`make spare-ci`), release 1.4's lock,
design, bench and mutants (`make ci-eco2`) and the mask comparison on the placed database's
GDS with its planted fault (`make eco2-masks-ci`). It prints one line a
step and `ci: N passed, M failed`. The CI of c9ae4bd passed its 11 steps in 28 min 0 s on the
development machine, from a fresh clone with an empty HOME, at low priority beside the
release run's repeat and --release sign-off; later commits change only records and documents.

Release 1.3 is built by `make signoff NUM_CORES=14` (the same as `make release-1.3`): release
1.1's final database and ECO 1's if they are absent, then the spare stage, `signoff run
signoff/txe-spare.toml --record`, the netlist simulations, the own checks with the spare check
and the flat power intent, the views with the spare map, the picture, and last the sign-off
runs of release 1.1's and release 1.2's rebuilt databases. Each part's time goes to
build/release_1.3_time.txt and the flow's stage times to build/stage_times.txt. `make
release-1.2` builds release 1.2 as before, and release 1.1 alone is built by `make release-1.1
NUM_CORES=14` at 80d14e1 or later: the flow, `signoff run signoff/txe.toml --record`, `make
sims` and `make checks`; `make views` then writes its views. Every release was built at 14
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
| `make spare-plan` | release 1.3: the spare groups planned and placed without routing on release 1.2's final database, and runs/spare-plan.png |
| `make spare`, `make spare-final` | eco/spare_edit.tcl on release 1.2's final database (groups planned by eco/spare_groups.py, spares and ties placed with every other cell locked, supplies, dont_touch, only the tie nets routed, fill, a timing gate; variables `TXE_SPARE_IN`, `TXE_SPARE_SDC`, `TXE_SPARE_HOME`, `TXE_SPARE_OUT`, `TXE_SPARE_OUT_SPEF`), then fill, final report and GDS (flow variant spare) |
| `make spare-repeat` | the spare stage again in the variant spare_repeat, every database compared by md5 |
| `make spare-sims`, `make spare-checks`, `make spare-views`, `make spare-picture` | netlist simulations, own checks (the spare check and the flat UPF check among them), views with the spare map (abstract compared with release 1.2's) and picture of release 1.3 |
| `make check-spares`, `make check-spares-fault`, `make spare-map` | the spare check on a database; each planted fault in tests/faults/spare_*.tcl, which must fail; the spare map |
| `make spare-ci` | CI: the spare stage without routing on the placed database, the spare check and its planted faults |
| `make eco2-src`, `make eco2-synth` | release 1.4: ECO 1's patches and eco/crc_error_rtl.patch, eco/crc_error_tb.patch and eco/crc_error_power_tb.patch applied to a copy of rtl/ and tb/ in build/eco2/src, and its synthesis (files.synth of txe-eco2) |
| `make eco2-nets`, `make eco2`, `make eco2-final` | ECO 2 on release 1.3's final database: the nets that the spares join found by function (eco/eco2_nets.py), the spare edit (eco/eco2_edit.tcl), the changed nets routed among the held nets' obstructions and copied back (eco/eco2_route.py, with the neighbours of eco/eco2_release.txt), the timing gate in func and shift (eco/eco2_timing.tcl); then the final report and GDS (flow variant eco2) |
| `make eco2-drc` | the router's checker on ECO 2's routed database around the changed nets (eco/eco2_drc.py); a marker between a changed net and another net fails it, and `make eco2-final` runs it before the final stage |
| `make eco2-repeat` | the stage again in the variant eco2_repeat, every database compared by md5 |
| `make eco2-sims`, `make eco2-checks`, `make eco2-views`, `make eco2-picture` | netlist simulations, own checks (with the spare check given the spares in use, the domain check given the new clamp and failing without it, the flat UPF), views with the marked spare map, and the picture of release 1.4 |
| `make eco2-masks`, `make eco2-masks-fault`, `make eco2-masks-ci` | the mask list of release 1.3 against 1.4 (scripts/views/compare_masks.py), its failure on a GDS with one cell moved, and CI's run of both on the placed database's GDS |
| `make signoff`, `make release-1.4` | release 1.4 from a clean checkout (release 1.1, ECO 1, the spare stage, ECO 2, its sign-off runs and checks) |
| `make release-1.3` | release 1.3 from a clean checkout (release 1.1, ECO 1, the spare stage), as above |
| `make release-1.2` | release 1.2 as it was built: release 1.1 and its sign-off run, ECO 1, its sign-off run, simulations, checks, flat power intent and views |
| `make release-1.1` | release 1.1 alone, as it was signed |
| `make ci-spare` | release 1.3's lock, design, bench and mutants (the bank BIST testbench included), and its mutants at seed 3 |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine, a plain folder in a
fresh clone). The vectors in tests/cases/ are written by `python3 model/write_vectors.py`.
