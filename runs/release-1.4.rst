Release 1.4: ECO 2, the one-shot CRC error (release-1.4)
========================================================

Release 1.4 adds CTRL.CRC_ERR (the interface, CRC error) to release 1.3 as a metal-only change
on release 1.3's spares (the plan, ECO 2). The release run release-1.4 rebuilt release 1.1, ECO
1 and the spare stage from an empty build folder on the development machine at 14 threads,
release 1.1's part under ``setarch -R``, and then ran ECO 2 and ``make release-1.4``.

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

Results on the final database (6_final.odb, md5 f5cbd5a1):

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

Open
----

- Release 1.4 is not signed off: the routing and drc markers above.
- The stage's second run (``make eco2-repeat``) was started beside the sign-off and had not
  ended, so only the edit's database is shown to repeat.
- The mask list, the views and the picture of release 1.4 were not written from a signed
  database.

