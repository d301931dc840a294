Release 1.4: ECO 2, the one-shot CRC error (release-1.4)
========================================================

Release 1.4 adds CTRL.CRC_ERR (the interface, CRC error) to release 1.3 as a metal-only change
on release 1.3's spares (the plan, ECO 2). The release run release-1.4 rebuilt release 1.1, ECO
1 and the spare stage from an empty build folder on the development machine at 14 threads,
release 1.1's part under ``setarch -R``, and then ran ECO 2 and ``make release-1.4``. Its third
run of the stage, at 0a57410, is the signed release 1.4 (SIGNOFF PASS, The third run below);
the first two are kept as the record of what failed and why.

Before the run
--------------

The specification change and the plan's section were read by a reviewer who had no part in
them (doc/design_review.rst, ECO2-R1 to ECO2-R12). The fixes that went in before the first run:
a spare buffer beside the armed flip-flop for the first long segment, the checks' knowledge of
the new clamp and the spares in use, port bounds of 19 ns and the read-modify-write rule in the
interface, and the lengthened paths in the plan's timing table.

The stage was tried on a placed database of release 1.1 with spares placed and tied (edit only:
17 spares, 36 nets changed) and its routing and wire copy on release 1.1's routed database (305
nets copied shape for shape). The dry run on the rebuilt release 1.3 database (variant eco2_dry)
changed the same 36 nets. Its router went from 292 markers to 5 in five passes and to one by the
end of its first attempt, a short on M2 at (332.2, 85.2) um between the new connection of
spare_aon9_tiehi_0 and the held net u_aon/net8727, which crosses the TIEHI's pin. Its second
attempt within the same session found no guides for its pins and failed, so the stage was
changed to route once with that neighbour released from the start (eco/eco2_release.txt), and
the goal for nets_rerouted is at most 40 (36 and the neighbour, with room for 3).

The run
-------

``make eco1-final NUM_CORES=14`` under ``setarch -R`` started at 05:10 at d7eb7a0 from an empty
build folder and took 2 h 43.7 min (release 1.1 through detailed routing in 62 min, its ECO
stage and final stage in 48 min, ECO 1 in 58 min), and ``make spare-final`` then took 22.5 min.
Every database that the chain wrote and that release 1.3's run recorded has the same md5 as
there, on another machine of the same kind:

.. code-block:: text

   base/5_route.odb     d55d046a  (release-1.3: d55d046a)
   eco/6_final.odb      dc7411ad  (release-1.3: dc7411ad)
   eco1/6_final.odb     2ad81787  (release-1.3: 2ad81787)
   spare/6_final.odb    0d555329  (release-1.3: 0d555329)

So the chain repeats across sessions with the same path, thread count and tools, and the
release 1.3 database that ECO 2 starts from is release 1.3's signed one, byte for byte.

The first ``make release-1.4 NUM_CORES=14`` ran at c358319 from 09:16, beside the dry run's end.
Its stage took 26.2 min and the stage's timing gate passed, but ``signoff run
signoff/txe-eco2.toml --record`` failed frozen, routing and drc. The [frozen] except named all 17
spares, and sign-off fails a name that matches no change (only the new clock sink does). The
routing and drc markers were min-area, corner-spacing and V1 enclosure faults on the new wires:
the stage had copied the routed wires by their paths and shapes, and that iterator leaves the
router's patches out, which a trial that compared shapes the same way could not see. The copy
now goes opcode by opcode and compares the whole wire stream (600 nets of release 1.1's routed
database with 933 patches copied exactly), and the except names the clock sink alone
(c0b7d2e).

The second ``make release-1.4 NUM_CORES=14`` started at 10:11 at c0b7d2e. The chain and
synthesis parts found their results up to date, and the stage took 25.9 min:

.. code-block:: text

   edit      8.6 s    17 spares used, 32 spare inputs cut from their ties, 36 nets changed (17 new)
   route  1205 s      60,970 nets held as special wiring (1,094,212 shapes), 1 neighbour released
                      (u_aon/net8727), 0 router markers after eight passes, 37 nets rerouted
   timing   func: setup wns +30.2 ps, hold +8.9 ps; shift: setup +2,253.0 ps, hold +8.6 ps
            worst through the new nets: armed bit to scrambled_bits[47] setup +75.8 ps (func);
            clamped report to the armed bit +194.8 ps; status_read[3] hold +64.4 ps;
            scan link out of the armed flip-flop hold +21.2 ps (shift)
   leaf     clknet_4_14_0_clknet_clk_core_trunk_3_2_0_tap, 11 sinks: worst slew 18.1 ps,
            the armed flip-flop's pin 17.9 ps

The edit wrote 5_1_eco2_edit.odb with the dry run's md5 (db5bc3d6). The clock leaf is the one
of u_aon/u_csr.stage_read[11], and the flip-flop went on chain 9 after
u_aon/u_regif.access_address[3] (chain 9 now has 420 links).

Results of the second run on its final database (6_final.odb, md5 f5cbd5a1), kept as history:

- ``signoff run signoff/txe-eco2.toml --record``: frozen (11 of 11) and goals (7 of 7: 0 cells
  added, removed, moved and resized, 37 nets rerouted of at most 40), equiv, rtl, slack (54 of
  54), clocks, crossings, electrical, power, ir, lvs, bench, coverage and gatesim passed. Routing
  failed on 24 markers: corner spacing on M2 (11), M3 (8) and M4 (1), and end of line on M3 (4),
  each between a new or changed wire and a held neighbour, for example crc_inserted_clamped and
  gen_rd_data[42] at (39.95, 45.15) um, the changed clock leaf and its trunk
  clknet_0_clknet_clk_core_trunk_3_2_0_tap at (333.89, 88.16) um, and u_aon/_13600_ and the
  decode net u_aon/net8701 at (330.13, 72.82) um. The stage's router saw none of them: it holds
  the neighbours as special nets, against which it does not apply these rules. Mutants passed.
  The drc deck found the same fault class, corner-to-corner spacing on M2 (8) and M3 (6) at the
  same places. Verdict: SIGNOFF FAIL, 28 passed, routing and drc failed. The ``--release`` run
  gave the same checks and also failed record, since no passing row was recorded.
- Netlist simulations (``make eco2-sims``, 2.7 min): xreset, the scan flush on the stage's
  chains (12 chains, chain 9 at 420) and the power-state testbench pass. The power-state run
  arms the error before the power-down, reads CRC_ERR at 1 while VDD_TX is off and after the
  restore, and the two frames after the restore equal the model's stream with the error in
  frame 0 (tests/cases/sym_crcerr_t6.hex). The testbench's clamp probes list txe_clamp's 63
  clamps and not the new one.
- Own checks (``make eco2-checks``, 5.6 min): utilisation, domains (with the new clamp named;
  it fails without it, as it must), SLVT, floorplan, bumps and clocks pass (clk_core 244.7 to
  285.3 ps, skew 40.7 ps at SS, 44.2 ps at FF, as in release 1.3); the spare check passes with
  the 17 spares in use held as logic (worst cell 45.64 um from a VDD_TX group and 47.52 um from
  a VDD group, whose centres now leave out the used spares), and each of its five planted faults
  and the database without spares fail it; the flat power intent names 64 clamps, the new one
  among them, and each of its six planted writer faults fails.

The third run
-------------

The second run's sign-off markers had two causes in the stage's scratch database. The held
neighbours' patches were missing (the path iterator leaves them out there too), and, with the
patches added (f9f7ac2), the stage's route still left 19 of the same markers for sign-off: the
router's checker does not apply corner spacing or the end-of-line keep-out against a net that
has no routed shape of its own, which is what a held special net is. A trial on the second
run's final database showed it. ``drt::check_drc`` around two of sign-off's sites found the
corner-spacing markers with every net as it is, none with the neighbours made special nets, and
both with the same rectangles as obstructions. So the stage now holds every other net as
obstructions of its exact rectangles (wire segments, every via's boxes, patches) and marks the
net special with no wiring, and eco/eco2_drc.py runs the router's checker on the routed
database around the changed nets (the plan, ECO 2, Routing; 0a57410). The chain's databases
were the ones of the second run, kept in the build folder (md5 as above), and only ECO 2 ran
again, at 14 threads under ``setarch -R``, from 15:57 on 2026-12-23:

.. code-block:: text

   edit      12.9 s   17 spares used, 32 spare inputs cut from their ties, 36 nets changed (17 new);
                      5_1_eco2_edit.odb md5 db5bc3d6, as the dry run and both earlier runs
   route   1714 s     60,969 nets held as 2,425,751 obstructions (479,222 wire segments,
                      614,630 vias, 102,639 patches), 1 neighbour released (u_aon/net8727);
                      detailed route 1688 s, markers 462, 34, 25, then 0; 37 nets rerouted
   timing   func: setup wns +30.2 ps, hold +8.9 ps; shift: setup +2,251.4 ps, hold +8.9 ps
            worst through the new nets: armed bit to scrambled_bits[47] setup +39.7 ps (func);
            clamped report to the armed bit +82.7 ps; status_read[3] hold +61.7 ps;
            scan link out of the armed flip-flop hold +20.5 ps (shift)
   leaf     clknet_4_14_0_clknet_clk_core_trunk_3_2_0_tap, 11 sinks: worst slew 18.1 ps,
            the armed flip-flop's pin 18.0 ps
   check    eco/eco2_drc.py, 28 boxes (4,950 um2) in 278.5 s: 0 markers between a changed net
            and another net; 6 markers of one changed net alone (minimum width, end of line and
            spacing of spare_aon7_tielo and spare_aon5_tielo on M3) and 63 of held nets alone,
            listed and not judged
   stage    31.5 min to the timing gate, then the final report and GDS in 4 min and the
            check in 4.6 min

The armed path lost 36 ps against the second run (+75.8 to +39.7 ps), as the new wires now keep
clear of the held neighbours' corners. The check was seen to fail: on the second run's routed
database (neighbours held as special nets with their patches) it found 20 markers between a
changed net and a held one, against the 19 of sign-off's routing check there, and stopped.
``signoff run signoff/txe-eco2.toml --only routing,drc`` on the new final database passed both
checks (routing 5 of 5, drc 3 of 3) before the release run.

``make release-1.4 NUM_CORES=14`` then ran at 0a57410. The chain and the stage were up to date,
the check and the final stage took 281 s, and the lanes ran beside each other (seconds):

.. code-block:: text

   sims_eco2 220   checks_eco2 428   views_eco2 981   masks_eco2 221   picture_eco2 11
   signoff_eco2 (--record) 1715   release_eco2 (--release) 1696   locks 3

Results on the final database (6_final.odb, md5 8b6d25a7, the same file as 5_2_eco2_route.odb):

- ``signoff run signoff/txe-eco2.toml --record``: **SIGNOFF PASS** txe-eco2, 30 passed (antenna,
  rebuilt, levels and record not applicable): frozen 11 of 11; goals 7 of 7 (0 cells added,
  removed, moved and resized, 37 nets rerouted of at most 40); equiv 6 of 6 against the patched
  RTL's synthesis; routing 5 of 5; drc 3 of 3; slack 54 of 54; clocks 27 of 27; crossings,
  electrical, power, ir, lvs, bench 17 of 17, coverage, mutants and gatesim 24 of 24. The row
  went into runs/signoff.csv (c9ae4bd).
- The ``--release`` run in the same release run started before that row existed and failed
  record alone (30 passed), as in the first two runs. It ran again after the commit of the row:
  **SIGNOFF PASS** txe-eco2, 31 passed (antenna, rebuilt and levels not applicable), nothing open.
- Netlist simulations (``make eco2-sims``): xreset, the scan flush on the stage's chains (chain 9
  at 420 links) and the power-state testbench with an error armed across the power-down pass.
- Own checks (``make eco2-checks``): utilisation, domains (with the new clamp named, and failing
  without it), SLVT, floorplan, bumps, clocks (clk_core 244.7 to 285.3 ps, skew 40.7 ps at SS
  and 44.2 ps at FF), the spare check with the 17 spares in use held as logic (worst cell
  45.64 um from a VDD_TX group, 47.52 um from a VDD group) and its planted faults, and the flat
  power intent naming the new clamp pass.
- Views (``make eco2-views``): the abstract of release 1.4 is the same file as release 1.3's;
  the spare map marks the 17 used spares.
- Masks (``make eco2-masks``): MASKS PASS. Every base layer, V7, M8, V8 and M9 have no
  differing shape; M1 to M7 and V1 to V6 differ (the mask list in doc/handoff.rst). The fault
  run with u_aon/place9350 moved by one site gives MASKS FAIL, 15 layers outside the allowed
  set differing.
- ``signoff run --only lock`` passed for txe, txe-eco1, txe-spare and txe-eco2.
- ``make eco2-repeat`` ran the stage again in the variant eco2_repeat beside the sign-off runs
  (detailed route 1,901 s under that load): 5_1_eco2_edit, 5_2_eco2_route, 5_route and
  6_final have the same md5 as the first run's (db5bc3d6, 8b6d25a7, 8b6d25a7, 8b6d25a7), and its
  check gave the same counts (0, 6 and 63 markers).

Figures of release 1.3 (its record) and release 1.4 (this run's sign-off), worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +30.2 / +30.2
     - +218.8 / +218.6
     - +295.0 / +295.0
   * - func hold
     - +25.7 / +25.7
     - +16.8 / +16.8
     - +8.9 / +8.9
   * - txoff setup
     - +33.1 / +33.1
     - +218.8 / +218.6
     - +295.0 / +295.0
   * - txoff hold
     - +25.7 / +25.7
     - +16.8 / +16.8
     - +8.9 / +8.9
   * - shift setup
     - +2,242.7 / +2,242.6
     - +3,162.2 / +3,162.9
     - +3,600.2 / +3,600.0
   * - shift hold
     - +21.8 / +21.8
     - +16.0 / +16.0
     - +8.9 / +8.9

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - power at TT (mW, estimate)
     - 64.986
     - 64.989
   * - leakage (mW)
     - 1.4716
     - 1.4716
   * - static drop by rail
     - worst rail 2.22% (its record gives the worst rail only)
     - VDD 1.10%, VDD_TX 2.12%, VSS 2.22%
   * - placed cells
     - 59,328
     - 59,328
   * - cell area (um2)
     - 7,253.4
     - 7,253.4
   * - utilisation
     - 53.86%
     - 53.86%
   * - worst clock pin slew at TT
     - 35.9 ps
     - 35.9 ps
   * - clk_core skew at SS, FF (own check)
     - 40.7, 44.2 ps
     - 40.7, 44.2 ps
   * - slew at the changed clock leaf's sinks (stage)
     - not read
     - 18.1 ps (the armed flip-flop 18.0 ps; bar 60 ps)
   * - wire length (um)
     - 605,899
     - 606,959

No figure moved beyond the record's tolerance (2% of the period for a slack, 22 ps at clk_core):
the largest change of a worst slack is 0.7 ps (shift setup at TT), power rose by 0.003 mW, and
the wire length by 1,060 um, the change's nets. The armed path's own slack (+39.7 ps) is not a
worst slack of any mode.

Function checks
---------------

``signoff run signoff/txe-eco2.toml --only lock,design,bench,coverage,mutants`` on the patched
sources gave lock, design (14 of 14), bench (17 of 17, 1.24 s of simulation in all), coverage
(99.8% of lines and 99.0% of branches by txe_tb alone) and mutants (96.7% of 30 and 95.0% of 20
by txe_tb alone; survivors 16 and 90) PASS. At seed 3 the mutants pass at 96.7% and 95.0% with
survivors 1 and 103; mutant 5 (bank 0's BIST comparator never reports) is caught by txe_tb's
bank BIST run with a fault in every bank. That run plants all nine faults at once, so a mutant
that swaps two banks' fail bits would not be seen there. CI at 3b11a29 passed its 11 steps in
21 min 44 s from a fresh clone with an empty HOME.

Picture
-------

runs/eco2-final.png (``make eco2-picture`` in this run, at 0a57410): release 1.4's final
database with the 17 used spares (black) and the wiring of the changed nets (red) over the
cells by supply, the armed bit's buffer chain along the foot of the bank row from aon9 to the
framer at the west end.

Open
----

- The neighbours are held as obstructions, checked by the router one rectangle at a time, so
  a rectangle's corner inside its net's merged shape also counts as a corner; it errs on the
  safe side and cost the armed path 36 ps against the second run.
- eco/eco2_drc.py lists 6 markers of one changed net alone and 63 between held nets alone on
  release 1.4, which sign-off's routing check does not report there; they were not examined
  one by one, and they stay open for release 1.4. The metal-only route and its gate left head
  with release 2.0 (they stay in 0a57410); a later metal-only change that brings them back
  must also judge the markers of a changed net alone.
- The chain was not rebuilt in this session: its databases were kept from the earlier session
  of the run, with the md5 above.
- The release run ran only the lock of txe, txe-eco1 and txe-spare, not their full sign-off;
  ``make release-1.3`` was not run again at this commit.
