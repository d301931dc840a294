clean16: one make signoff from a fresh worktree of 9facbfa, SIGNOFF PASS, the make failed on the own clock check
==================================================================================================================

What was run
------------

A worktree of 9facbfa in a new folder (/var/cache/txe-s38/rel) with an empty build folder,
built and judged by one command, ``make signoff NUM_CORES=14``, alone on the development
machine (15 threads, 47 GB). It started at 16:50 and ended at 19:30 (2 h 40 min); the final
report of the final database was written at 18:42 (RTL to GDS 1 h 53 min).

Its last lines were those of the failure that a clean checkout of 9facbfa shows::

   picture 6
   make[1]: Leaving directory '/var/cache/txe-s38/rel'
   make: *** [ci.mk:27: signoff] Error 1

and make exited with 2. The one part that failed was ``checks`` (``signoff: checks failed``
earlier in the output); within it, every own check passed but the clock check, which failed at
both corners on the plan's clk_core targets and on nothing else::

   check_clocks: slow: clk_core: 4075 sinks, 298 buffers and inverters, 0 dummy loads,
     insertion 264.3 to 398.9 ps, mean 293.2 (at most 300), skew 134.6 ps (at most 50); ...
     clk_core: insertion 398.9 ps at u_aon/u_csr.coef_by_pair_held\[43\]$_SDFFE_PN0P_/CLK, above 300 ps
     clk_core: skew 134.6 ps between u_tx/u_mapper.group_second_codes\[1\]$_DFFE_PP_/CLK (264.3 ps)
       and u_aon/u_csr.coef_by_pair_held\[43\]$_SDFFE_PN0P_/CLK (398.9 ps), above 50 ps
   check_clocks: fast: clk_core: ... insertion 183.2 to 312.9 ps, mean 206.6, skew 129.8 ps
     clk_core: insertion 312.9 ps at u_aon/u_csr.coef_by_pair_held\[43\]$_SDFFE_PN0P_/CLK, above 300 ps
     clk_core: skew 129.8 ps between u_tx/u_mapper.group_second_codes\[13\]$_DFFE_PP_/CLK (183.2 ps)
       and u_aon/u_csr.coef_by_pair_held\[43\]$_SDFFE_PN0P_/CLK (312.9 ps), above 50 ps

At SS the gated TX branch spans 264.3 to 327.9 ps (skew 63.6) and the always-on branch 267.8 to
398.9 ps (skew 131.1). clk_dac (287.3 to 295.8 ps at SS, skew 8.5, mean -2.0 ps from
clk_core's; -16.7 at FF) and clk_reg (286.8 to 290.7 ps, skew 4.0, mean -4.6; -20.3 at FF)
passed at both corners, against 30 ps. At 9facbfa the check had no way to take a
known miss as open, so a make signoff of that commit fails wherever it runs: this miss is the
README's first open item.

Against iso5
------------

iso5 ran the same flow scripts from another checkout path (/var/cache/txe-s36/rel); the
hand-off notes (Rebuilding the chain) name the checkout path as one of the conditions for
equal databases. clean16 repeated iso5's counts up to the ECO stage's first functional round:
the shift round moved 23 leaf drivers and cut 7 clock nets, and added 267 cells (its route ran
twice, 579 and then 580 nets); the first functional round added 117 cells and routed 239 nets
and ended at -10.1 ps at SS on its own extraction (iso5: -9.6), on the same kind of path: the
``compare_busy`` copy of comparator 7 to the enable of a part of staging word 0's gate. The second functional round
added 3 cells and routed 12 nets (iso5: 4 cells, 12 nets) and ended at +10.1 ps (iso5: +1.5);
sign-off's worst setup path at SS is now ``u_aon/u_csr.coef[52]`` to
``u_tx/g_pair[0].u_precoder.lookahead[0][76]``.
The databases of the two runs were not compared by checksum, since iso5's folder is gone; its
picture (``make picture-final``) is the same file, byte for byte, as runs/iso5.png.

Sign-off
--------

``signoff run signoff/txe.toml -j 14 --record`` (747 s): **SIGNOFF PASS txe: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record**. runs/signoff.csv's txe row now holds
these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - clean16
     - iso5
   * - setup, func and txoff, SS / TT / FF (ps)
     - +10.1 / +183.2 / +252.6
     - +1.5 / +184.1 / +253.9
   * - hold, func and txoff, SS / TT / FF (ps)
     - +30.3 / +17.0 / +10.0
     - +30.3 / +17.1 / +10.0
   * - shift setup at SS, hold at FF (ps)
     - +2,448.0, +10.0
     - +2,449.2, +10.0
   * - clock pin slew at TT (ps), pins over 60 ps
     - 43.7, 0
     - 43.7, 0
   * - power at TT (mW): total, leakage
     - 52.03, 1.477
     - 52.03, 1.477
   * - static drop VDD / VDD_TX / VSS
     - 1.31% / 1.12% / 1.19%
     - 1.31% / 1.12% / 1.19%
   * - cell area (um2), logic cells, wire length (um)
     - 7,572.8, 54,187, 645,639
     - 7,572.8, 54,187, 645,650
   * - drc stock markers (not judged)
     - 84,275
     - 84,259
   * - mutants, coverage of lines / branches
     - 100% and 85.0%; 99.8% / 99.1%
     - 100% and 85.0%; 99.8% / 99.1%

Release parts
-------------

Each part's time in seconds (build/signoff_time.txt) and its result:

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - result
   * - signoff_run
     - 747
     - SIGNOFF PASS, 29 passed
   * - power_goals
     - 1
     - standard cells 12.777 mW (at most 16.25); each frame buffer 1.509 mW (at least 1.5), each
       bank 4.003 to 4.047 mW (at least 4.0); the fault copy fails as it must
   * - gate_checks
     - 691
     - 112 checkers bound, every testbench run passes; each of the 12 planted enable faults caught
   * - sims
     - 180
     - reset, scan flush and power-state simulations pass on the final netlist (chain 9 at 423
       flip-flops)
   * - checks
     - 111
     - utilisation, domains (40,442 logic cells in the TX region), SLVT (589 of 62,590, 0.9%),
       floorplan, bumps and UPF pass; **the clock check fails** at SS and FF, as above
   * - spares
     - 57
     - spare check passes (worst 45.55 um VDD_TX, 47.33 um VDD) and its planted faults fail
   * - upf_flat
     - 220
     - flat power intent passes (64 clamp inputs, strategies iso_tx_port and iso_tx_core); each
       of its 7 planted faults fails for its stated reason
   * - views
     - 810
     - netlist, LEF, GDS, SPEF, SDC and Liberty (each mode and corner in a session of its own)
       checks pass
   * - picture
     - 6
     - runs/iso5.png's bytes

Stage times of the flow (the flow's own timer, seconds): synthesis 69, floorplan 54,
placement 390, clock tree 341, global route 528, detailed route 1,166 (15.1 GB peak), fill 16;
final stage 210. The project's steps between them (scan swap, shift hold, repair on global
route, spares, the ECO stage of 53 min from 17:49 to 18:39) have no time of their own in that
table.

The release parts again at 5753a1d
----------------------------------

At 5753a1d the clock check reads tb/pending, which lists the four clk_core misses above
(insertion and skew at SS and FF), and ``make signoff`` ends with one verdict line. The same
worktree, moved to 5753a1d with clean16's build folder, ran ``make -o final signoff`` (the
flow's databases taken as they stood; the default thread count, now 14). Its last lines::

   signoff: open items that tb/pending lists, as measured in this run:
     listed miss: fast: clk_core: insertion 312.9 ps at u_aon/u_csr.coef_by_pair_held\[43\]$_SDFFE_PN0P_/CLK, above 300 ps (open item: ...)
     listed miss: fast: clk_core: skew 129.8 ps between ... (183.2 ps) and ... (312.9 ps), above 50 ps (open item: ...)
     listed miss: slow: clk_core: insertion 398.9 ps at u_aon/u_csr.coef_by_pair_held\[43\]$_SDFFE_PN0P_/CLK, above 300 ps (open item: ...)
     listed miss: slow: clk_core: skew 134.6 ps between ... (264.3 ps) and ... (398.9 ps), above 50 ps (open item: ...)
   signoff: OPEN: every part passed but for the 4 listed misses above

and make exited with 0. Part times (seconds): signoff_run 879 (SIGNOFF PASS, 29 passed; the
record it wrote equals the first run's), power_goals 2, gate_checks 638, sims 169, checks 203
(the clock check OPEN at SS and FF with 2 listed misses each, every other own check passing,
and ``make check-clocks-fault``: the row under which nothing fails, the unreadable row and
tb/pending without its clock rows each fail the check for their own reason), spares 61,
upf_flat 216, views 25, picture 6. The views part found the views of the first run of the same
database up to date and wrote only the spare map and the flat power intent again; the picture
is runs/iso5.png's bytes again.

The fault target was first seen to fail on a bad check: on a copy of scripts/check_clocks.tcl
that takes every miss as listed and lets a row under which nothing fails pass, on clean16's
clock-tree database (4_cts.odb, placement estimates), ``make check-clocks-fault`` reported the
met row as passing and ended with status 2.
