signoff-clean15: the whole sign-off run of the clean run clean15 (release 1.1)
==============================================================================

``signoff run signoff/txe.toml -j 14 --record`` (signoff 1.6d), run by ``make signoff
NUM_CORES=14`` in a fresh clone of 80d14e1 with an empty build folder (runs/clean15.rst), on the
final database and GDS that the same make built from the RTL; every group in func, txoff and
shift; 22 min 33 s. It wrote runs/signoff.csv, which is committed as the record of release 1.1.
The verdict:

.. code-block:: text

   SIGNOFF PASS txe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========  =====================================================================================
group      checks
=========  =====================================================================================
function   design (14 items), bench (15), coverage (99.8% of lines, 98.9% of branches),
           mutants (96.7%), gatesim (synthesised and final netlist, 20 items) pass
logic      size, equiv, rtl, structure, crossings (13 items) pass; frozen N/A
timing     corners (14 items), parasitics, sdc (31), constrained (26), exceptions, slack (54),
           clocks (27), electrical (19) pass
layout     placement, macros, grid, routing, power, ir pass; antenna N/A (no rules in the kit)
decks      drc (133 of 663 windows; 83,495 markers in 16 rules that stock blocks break too, not
           judged) and lvs pass
project    lock, goals (2 items), faults pass; rebuilt, levels N/A; record N/A (written)
=========  =====================================================================================

signoff/pending held one row during the run, the project's own row for the clamp fault of
clean13 (not a row of the command's checks); the own UPF check passed on this database, and the
row is removed in the commit that records this run.

Worst setup and hold slack per mode and corner (registers and output ports, ps):

.. code-block:: text

   func     SS  setup     30.3 ps   hold   28.2 ps
   func     TT  setup    217.9 ps   hold   16.6 ps
   func     FF  setup    296.3 ps   hold    9.5 ps
   txoff    SS  setup     33.2 ps   hold   28.2 ps
   txoff    TT  setup    217.9 ps   hold   16.6 ps
   txoff    FF  setup    296.3 ps   hold    9.5 ps
   shift    SS  setup   2263.7 ps   hold    8.6 ps
   shift    TT  setup   3192.1 ps   hold    7.6 ps
   shift    FF  setup   3631.1 ps   hold    4.9 ps

   output hold, worst per mode: func +43.5 (FF), txoff +43.5 (FF), shift +42.5 (FF)

Setup at SS in func is worst on u_tx/u_ldpc_ctrl.gen_rd_en to bank 0's address register
(u_aon/g_bank[0].u_bank.sram_address[2]), the path whose -45.5 ps the ECO stage's functional
round repaired with the clamps held; in txoff on u_aon/u_csr.coef[116] to a precoder lookahead
register. Hold in func at FF is worst on scan_in[9] into a register-port flip-flop's scan input;
hold in shift, at every corner, on u_aon/u_outfifo.drain into its synchroniser's first stage.
Paths that touch the SRAMs are estimates (typical-only views).

Other figures of the run: IR drop VDD 1.11 % (7.77 mV, at a clock trunk buffer), VDD_TX 2.12 %
(14.9 mV, at frame buffer 1), VSS 2.22 % (15.5 mV, at a leaf split buffer), each at most 2.4 %;
clock pin slew 20.2 ps at TT at most (limit 60); port skew of clk_core 13.4 ps of 55.6 at worst
(FF), of clk_dac 3.2 ps of 62.5, of the shift clock 23.0 ps of 500; worst data slew 0.256 ns of
0.32 at SS, no port without a buffer; power 64.91 mW at TT on the workload (macros 46.91 mW as
stated, clock 6.50 mW, leakage 1.47 mW), the macros' part of power and of the drop estimates;
55,043 cells synthesised, 51,285 logic cells, 57,809 placed with taps; 4,242 registers;
standard-cell area 7,071.9 um2, macros 25,698.8 um2; die 504.198 x 127.44 um (64,255 um2),
53.6% utilisation; 598,505 um of wire and 604,346 vias; 0 router violations; 3,660 crossings,
2,720 of them the output FIFO's words.

The release run on the same database, ``signoff run signoff/txe.toml -j 6 --release --out
build/signoff/release``, started in the same clone as soon as the sign-off run had ended (beside
the netlist simulations, the own checks and the views), took 41 min 51 s and gave:

.. code-block:: text

   SIGNOFF PASS txe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check passing on all 20 items against the runs/signoff.csv that the sign-off run
had just written.

signoff-clean13: the whole sign-off run of the clean run clean13
================================================================

``signoff run signoff/txe.toml -j 8 --record`` (signoff 1.6d), run by ``make signoff
NUM_CORES=8`` in a fresh clone of 292b775 with an empty build folder (runs/clean13.rst), on the
final database and GDS that the same make built from the RTL; every group in func, txoff and
shift; 16 min 34 s. It wrote runs/signoff.csv in that clone; the committed runs/signoff.csv is
still the one of signoff-clean12 (release 1.0), since clean13 is not a release. The verdict:

.. code-block:: text

   SIGNOFF PASS txe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========  =====================================================================================
group      checks
=========  =====================================================================================
function   design (14 items), bench (15), coverage (99.8% of lines, 98.9% of branches),
           mutants (96.7%), gatesim (synthesised and final netlist, 20 items) pass
logic      size, equiv, rtl, structure, crossings (13 items) pass; frozen N/A
timing     corners (14 items), parasitics, sdc (31), constrained (26), exceptions, slack (54),
           clocks (27), electrical (19) pass
layout     placement, macros, grid, routing, power, ir pass; antenna N/A (no rules in the kit)
decks      drc (133 of 663 windows; 83,498 markers in 16 rules that stock blocks break too, not
           judged) and lvs pass
project    lock, goals (2 items), faults pass; rebuilt, levels N/A; record N/A (written)
=========  =====================================================================================

signoff/pending held no row of the command's checks during the run; its one row was the
project's own (the plan's clock-tree targets, which the own clock check judges and which this
run met).

Worst setup and hold slack per mode and corner (registers and output ports, ps):

.. code-block:: text

   func     SS  setup     33.3 ps   hold   28.2 ps
   func     TT  setup    218.0 ps   hold   16.6 ps
   func     FF  setup    296.7 ps   hold    9.9 ps
   txoff    SS  setup     33.3 ps   hold   28.2 ps
   txoff    TT  setup    218.0 ps   hold   16.6 ps
   txoff    FF  setup    296.7 ps   hold    9.9 ps
   shift    SS  setup   2267.6 ps   hold    8.7 ps
   shift    TT  setup   3194.6 ps   hold    7.7 ps
   shift    FF  setup   3631.5 ps   hold    5.0 ps

   output hold, worst per mode: func +43.5 (FF), txoff +43.5 (FF), shift +42.6 (FF)

Setup at SS is worst on u_aon/u_csr.coef[116] to a precoder lookahead register; hold in func at
FF on scan_in[9] into a register-port flip-flop's scan input; hold in shift, at every corner,
on u_aon/u_outfifo.drain into its synchroniser's first stage. Paths that touch the SRAMs are
estimates (typical-only views).

Other figures of the run: IR drop VDD 1.11 % (7.75 mV, at a clock trunk buffer), VDD_TX 2.12 %
(14.9 mV, at frame buffer 1), VSS 2.22 % (15.5 mV), each at most 2.4 %; clock pin slew
20.2 ps at TT at most (limit 60); port skew of clk_core 13.4 ps of 55.6 at worst (FF), of the
shift clock 23.3 ps of 500; worst data slew 0.256 ns of 0.32 at SS, no port without a buffer;
power 64.91 mW at TT on the workload (macros 46.91 mW as stated, clock 6.50 mW, leakage
1.47 mW), the macros' part of power and of the drop estimates; 55,043 cells synthesised, 51,285
logic cells, 57,809 placed with taps; 4,242 registers; standard-cell area 7,071.9 um2, macros
25,698.8 um2; die 504.198 x 127.44 um (64,255 um2), 53.6% utilisation; 598,501 um of wire and
604,327 vias; 0 router violations.

The own UPF check, run after it by the same make, fails on this database (runs/clean13.rst):
the sign-off configuration names no UPF, so its verdict does not show that.

signoff-clean12: the whole sign-off run of the clean run
========================================================

``signoff run signoff/txe.toml -j 8 --record`` (signoff 1.6d), run by ``make signoff
NUM_CORES=8`` in a fresh clone of 199c611 with an empty build folder (runs/clean12.rst), on the
final database and GDS that the same make built from the RTL; every group in func, txoff and
shift; 17 min 23 s. It wrote runs/signoff.csv. The verdict:

.. code-block:: text

   SIGNOFF PASS txe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========  =====================================================================================
group      checks
=========  =====================================================================================
function   design (14 items), bench (15), coverage (99.8% of lines, 98.9% of branches),
           mutants (96.7%; survivors 15 and 90, runs/mutants.rst), gatesim (synthesised and final
           netlist, 20 items) pass
logic      size, equiv, rtl, structure, crossings (13 items) pass; frozen N/A
timing     corners (14 items), parasitics, sdc (31), constrained (26), exceptions, slack (54),
           clocks (27), electrical (19) pass
layout     placement, macros, grid, routing, power, ir pass; antenna N/A (no rules in the kit)
decks      drc (133 of 663 windows; 83,352 markers in 16 rules that stock blocks break too, not
           judged) and lvs pass
project    lock, goals (2 items), faults pass; rebuilt, levels N/A; record N/A (written)
=========  =====================================================================================

signoff/pending holds no row of the command's checks. Its one row is the project's own (the
clk_core insertion target of the plan, which the own clock check judges).

Worst setup and hold slack per mode and corner (registers and output ports, ps):

.. code-block:: text

   func     SS  setup      9.8 ps   hold   26.8 ps
   func     TT  setup    181.4 ps   hold   16.9 ps
   func     FF  setup    261.3 ps   hold   10.0 ps
   txoff    SS  setup      9.8 ps   hold   26.8 ps
   txoff    TT  setup    197.6 ps   hold   16.9 ps
   txoff    FF  setup    281.3 ps   hold   10.0 ps
   shift    SS  setup   2196.3 ps   hold   28.0 ps
   shift    TT  setup   3116.4 ps   hold   16.9 ps
   shift    FF  setup   3569.6 ps   hold    9.9 ps

   output hold, worst per mode: func +43.2 (FF), txoff +43.2 (FF), shift +32.4 (FF)

Setup at SS is worst on u_aon/u_csr.coef[109] to a precoder lookahead register (the flow's own
report reads the same 9.8 ps); paths that touch the SRAMs are estimates, since their timing
views are typical only. Shift setup is now smaller than on eco8 (2.2 ns against 4.9 ns at SS)
because ``scan_en`` is timed in the shift mode: its paths to the scan-enable pins are the worst.

Other figures of the run: IR drop VDD 1.03 % (7.23 mV), VDD_TX 2.09 % (14.6 mV, at frame
buffer 1), VSS 2.11 % (14.8 mV), each at most 2.4 %; clock pin slew 21.4 ps at TT at most
(limit 60); port skew of clk_core 23.7 ps of 55.6 at SS, of the shift clock 48.7 ps of 500;
worst data slew 0.267 ns of 0.32 at SS, no port without a buffer; power 63.65 mW at TT on the
workload (macros 46.91 mW as Liberty and power.macro_mw state, clock 5.24 mW, leakage 1.45 mW);
the macros' part of power and of the drop are estimates (typical-only views). 55,043 cells
synthesised, 51,285 logic cells, 57,752 placed with taps; 4,242 registers; standard-cell area
7,067.2 um2 (no fill, decap or tap), macros 25,698.8 um2; core 499.878 x 123.12 um
(61,545 um2), die 504.198 x 127.44 um (64,255 um2), 53.6% utilisation; 597,096 um of wire and
601,931 vias; 0 router violations.

release-clean12: the release run
--------------------------------

``signoff run signoff/txe.toml -j 6 --release --out build/signoff/release`` (signoff 1.6d) in
the same clone of 199c611, on the same final database and GDS, started as soon as
signoff-clean12 had ended and run beside the netlist simulations, the own checks and the views;
25 min 29 s. The verdict:

.. code-block:: text

   SIGNOFF PASS txe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check gave the figures of signoff-clean12, and the record check, which compares the
main figures with the runs/signoff.csv that signoff-clean12 had written, passed its 20 items.
Items that no check of the release run shows: the plan's clock-tree targets (the own clock
check, which fails; signoff/pending, clock_tree_targets), the SRAM-based figures beyond their
typical views (estimates), the drc deck outside its 133 sampled windows and in the 16 rules
that stock blocks break too, and antenna rules (none in the kit).

Earlier: signoff-eco8, the whole sign-off run on eco8
-----------------------------------------------------

``signoff run signoff/txe.toml -j 8 --record`` (signoff 1.6d) on the final database and GDS of
eco8 (runs/eco8.rst: route6's routed database after the ECO stage's three rounds and the hold
swap; RTL of 1f209fd), with the flow and constraints of 07e252a and the pending list committed
next to this record; every group in func, txoff and shift; 21 min 37 s. It wrote
runs/signoff.csv. The verdict:

.. code-block:: text

   SIGNOFF OPEN txe (not signed off): 28 passed; open: electrical;
     not applicable: frozen, antenna, rebuilt, levels, record

=========  =====================================================================================
group      checks
=========  =====================================================================================
function   design, bench (15 items), coverage (99.8% of lines, 98.9% of branches), mutants
           (96.7%; survivors 15 and 90, runs/mutants.rst), gatesim (synthesised and final
           netlist, 20 items) pass
logic      size, equiv, rtl, structure, crossings (11 items) pass; frozen N/A
timing     corners, parasitics, sdc, constrained, exceptions, slack (54 items), clocks (27
           items) pass; electrical open (one pin, pending)
layout     placement, macros, grid, routing, power, ir pass; antenna N/A (no rules in the kit)
decks      drc (133 of 663 windows; 83,965 markers in 17 rules that stock blocks break too, not
           judged) and lvs pass
project    lock, goals, faults pass; rebuilt, levels, record N/A
=========  =====================================================================================

The one open item, in signoff/pending with its reason:

.. code-block:: text

   electrical:
     slew/{func,txoff,shift}/SS  1 pin over 0.32 ns: 0.386 ns at slew_repeater_7/A, the ECO
                                 stage's repeater on the net of the input port scan_in[4]
                                 (TT and FF pass; capacitance and port buffers pass)

Worst setup and hold slack per mode and corner (registers and output ports, ps):

.. code-block:: text

   func     SS  setup      21.9 ps   hold   31.1 ps
   func     TT  setup     192.6 ps   hold   13.5 ps
   func     FF  setup     272.4 ps   hold    0.5 ps
   txoff    SS  setup      21.9 ps   hold   31.1 ps
   txoff    TT  setup     192.6 ps   hold   13.5 ps
   txoff    FF  setup     272.4 ps   hold    0.5 ps
   shift    SS  setup    4894.2 ps   hold   31.1 ps
   shift    TT  setup    5128.2 ps   hold   13.5 ps
   shift    FF  setup    5246.5 ps   hold    0.5 ps

   output hold, worst per mode: func +94.0 (FF), txoff +96.6 (FF), shift +1.6 (FF)

Other figures of the run: IR drop VDD 1.25 % (8.74 mV), VDD_TX 2.06 % (14.4 mV, at frame
buffer 1), VSS 1.90 % (13.3 mV, at frame buffer 0); clock pin slew 46.2 ps at TT at most; port
skew of clk_core 21.5 ps of 55.6 at SS; power 63.46 mW at TT on the workload (macros 46.97 mW as
Liberty and power.macro_mw state, clock 4.80 mW, leakage 1.45 mW); 51,324 logic cells, 61,215
placed with taps; standard-cell area 7,306.5 um2 (no fill, decap or tap); core 61,545 um2,
die 64,255 um2; wire length 645,690 um.

signoff-eco7 (runs/eco7.rst), the run on the database before the last round, gave SIGNOFF FAIL
with every timing item met and 81 slew pins and 5 clock pins open. A whole run on eco8 before the
hold swap (signoff-eco8-preswap, at 682672a with route6's pending list still in place)
found hold 7.2 ps short at FF on three scan links, the same one slew pin, and every other
item met; the swap closed the hold.

Earlier: signoff-route6, the whole sign-off run on route6 before the ECO stage
-----------------------------------------------------------------------------

``signoff run signoff/txe.toml -j 8 --record`` (signoff 1.6d) at b75774c, on the final
database and GDS of route6 (runs/route6.rst: the RTL of 1f209fd, routed without ECO repair),
every group in func, txoff and shift; 23 min 23 s. It wrote runs/signoff.csv. The verdict:

.. code-block:: text

   SIGNOFF FAIL txe (not signed off): 25 passed; failed: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, record

=========  =====================================================================================
group      checks
=========  =====================================================================================
function   design, bench (15 items), coverage, mutants, gatesim (synthesised and final netlist,
           20 items) pass
logic      size, equiv, rtl, structure, crossings (11 items) pass; frozen N/A
timing     corners, parasitics, sdc, constrained, exceptions pass; slack, clocks, electrical fail
layout     placement, macros, grid, routing, power pass; ir fails; antenna N/A (no rules in the kit)
decks      drc (133 of 663 windows; 73,882 markers in 17 rules that stock blocks break too) and
           lvs pass
project    lock, goals, faults pass; rebuilt, levels, record N/A
=========  =====================================================================================

Failing items, each in signoff/pending with its reason:

.. code-block:: text

   slack:
     setup/func/SS     -21.9 ps  bank 2 rd_out[31] -> u_gen_bist.g_compare[2].mismatch_seen (7 endpoints)
     setup/txoff/SS    -21.9 ps  the same
     hold/func/FF      -21.2 ps  pmc_tx_rst_n -> u_rstsync_tx.first_stage (3 endpoints)
     hold/txoff/FF     -21.2 ps  the same (2 endpoints)
     hold/shift/TT     -25.4 ps  u_csr.staging[129] -> bank 2 wd_in[129] (4 endpoints)
     hold/shift/FF     -54.0 ps  the same path (152 endpoints, 1.789 ns in all)
     output_hold/shift/SS, TT, FF  -29.4, -37.3, -44.3 ps  echo_sym and dac_sym (21, 101, 115 of 127)
   electrical:
     slew/{func,txoff,shift}/SS, TT, FF  248, 108, 86 pins over 0.32 ns, worst 0.89 ns at u_aon/_15519_/A
     port_buffers      scan_out[0] to scan_out[5] driven by their clamps with no buffer
   clocks:
     slew/{func,txoff,shift}/TT  79.3 ps (at most 60) at 12 of 4,242 clock pins, u_tx/g_slice[0]
   ir:
     drop/VSS          6.34 % (at most 2.4), 44.3 mV at frame buffer 0 (30.37, 18.72)

Slack per mode and corner (worst setup and hold to registers, ps):

.. code-block:: text

   setup/func/SS            fail    -21.9 ps  
   hold/func/SS             pass     18.3 ps  
   setup/func/TT            pass    176.5 ps  
   hold/func/TT             pass      9.3 ps  
   setup/func/FF            pass    266.0 ps  
   hold/func/FF             fail    -21.2 ps  
   setup/txoff/SS           fail    -21.9 ps  
   hold/txoff/SS            pass     18.3 ps  
   setup/txoff/TT           pass    176.5 ps  
   hold/txoff/TT            pass      9.3 ps  
   setup/txoff/FF           pass    266.0 ps  
   hold/txoff/FF            fail    -21.2 ps  
   setup/shift/SS           pass   4902.7 ps  
   hold/shift/SS            pass     18.3 ps  
   setup/shift/TT           pass   5135.3 ps  
   hold/shift/TT            fail    -25.4 ps  
   setup/shift/FF           pass   5254.5 ps  
   hold/shift/FF            fail    -54.0 ps  

Other figures of the run: IR drop VDD 1.23 % (8.64 mV), VDD_TX 2.06 % (14.4 mV), VSS 6.34 %;
power 63.36 mW at TT on the workload (macros 46.97 mW as Liberty and power.macro_mw state,
clock 4.75 mW, leakage 1.45 mW); 55,138 cells synthesised; standard-cell area 7,230.1 um2
routed (no fill, decap or tap); core 61,545 um2, die 64,255 um2; wire length 657,554 um;
clock port skew within its bar at every corner (clk_core 22.7 ps of 55.6 at SS).

The first whole run on route6 (at 8182591) read a database written by the ECO stage after
extraction, which drops the router's patches: routing then failed with over 6,000 spacing faults,
drc with 323 M2 corner-spacing markers and lvs with one missing M2 shape. The ECO stage now
writes before it extracts (b75774c), and this run found all three clean.

Earlier: signoff-route6-open, the same run with route6's pending list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/txe.toml -j 8 --out build/signoff/open`` at 49e9af1, on the same
database and GDS, with every failing item of the first run listed in signoff/pending:

.. code-block:: text

   SIGNOFF OPEN txe (not signed off): 26 passed; open: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels

The record check, which compares the run's main figures with runs/signoff.csv, passes; every
other check gave the same result as in the first run.
