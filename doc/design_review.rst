==========================
Rathenow-TXE design review
==========================

The faults below are those found in the plan by reading it before design work (Rathenow-TXE:
design review of the architecture plan), each worked through a concrete case. DR-1 to DR-10 are
the faults of the first reading, and DR2-1 to DR2-5 those of a second reading of the plan. Each row gives the failing case, the fix now in the
plan, the test or run that shows it, and its state: "Shown" where that run exists and passes,
"Open" where part of the showing run does not exist yet or has not been run. Run names are
those of runs/ and of the bench.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - func at SS. ``pmc_tx_rst_n`` to its synchroniser needs about 4.6 ns and ``pmc_iso``
       through a clamp to ``pcs_ready`` about 5.3 ns, but the crossing bound of 1.111 ns also
       counts the 4.5 ns input delay. No layout closes them.
     - serious
     - Paths from ``pmc_iso`` and ``pmc_tx_rst_n`` are bounded by one clk_reg period (10 ns
       from the port, 5.5 ns inside) with the written reason. Budget and hold checks kept.
     - Sign-off timing in func and txoff, exceptions check.
     - Shown: in the whole sign-off run of the clean run at 80d14e1 (signoff-clean15, SIGNOFF PASS) constrained and exceptions pass in func and txoff, and no setup or hold path misses at any corner in any mode, those from ``pmc_iso`` and ``pmc_tx_rst_n`` included (both bounded by ``set_max_delay`` alone, as sign-off notes). (On route6, before the ECO stage, hold from ``pmc_tx_rst_n`` to its synchroniser missed by 21.2 ps at FF.)
   * - DR-2
     - The FIFO storage on clk_core, read into the clk_dac output registers, was not a listed
       crossing. Timed as synchronous it misses by about 0.4 ns on all 80 output registers and
       the crossing check reports it.
     - serious
     - Qualified crossing by the synchronised write pointer, with ``set_max_delay`` and
       ``set_false_path -hold``. The same for every control bit read in clk_dac.
     - Sign-off crossings and timing at SS and FF.
     - Shown: the crossings check passes with the FIFO words listed as qualified by the synchronised write pointer (2,720 crossings), and no setup or hold path into the clk_dac output registers misses in func or txoff at any corner (signoff-clean15).
   * - DR-3
     - With VDD_TX off the last flip-flop of each VDD_TX chain drove its ``scan_out`` pin,
       which floats in silicon and is unknown in the power-state simulation.
     - serious
     - Scan ports in the RTL, one clamp per VDD_TX chain tail, and stitching ends each VDD_TX
       chain at its clamp's input.
     - Power-state simulation watching ``scan_out``, scan flush.
     - Shown: the power-state simulation, which watches every output including ``scan_out``, and the scan flush of all 12 chains pass on the clean run's final netlist (sims-clean15). A port buffer follows each of these clamps, placed by the placement stage, and sign-off's port-buffer item passes (signoff-clean15).
   * - DR-4
     - shift at FF with the clocks in phase. About 50 crossing endpoints into clk_core miss hold
       by 100 to 250 ps. Functional repair never sees them, since they are false for hold in
       func and the scan flip-flop's D arc is unconditional.
     - serious
     - Hold is also repaired under the shift constraints, with ``scan_en`` free in that pass.
     - Sign-off hold in shift at SS and FF.
     - Shown: hold and output hold in shift pass at SS, TT and FF in the clean run's whole sign-off run (signoff-clean15: hold +8.6, +7.6 and +4.9 ps, output hold +42.5 ps at worst). The flow repairs shift hold after the clock tree (23 buffers in clean15) and the ECO stage's shift round on the routed wires (140), and the shift constraints carry the functional mode's multicycle path into the banks' write data, proved by ``make check-shift-write``, so no hold buffer lies on the staging register's output (on route6 sign-off found 152 endpoints there 54.0 ps short at FF).
   * - DR-5
     - TX_ENABLE cleared after 20 blocks with the PCS stopped. The encoder stops near read 185,
       the buffers never swap and ``pmc_tx_idle`` never rises.
     - serious
     - With TX_ENABLE low the framer takes no block and completes the open frame with idle
       blocks. ``pmc_tx_idle`` rises within 900 clk_core plus 4 clk_reg cycles.
     - drain run.
     - Shown: drain run passes (bench of signoff-clean15).
   * - DR-6
     - A reset falls just after a clk_core edge with ``pcs_valid`` and ``pcs_ready`` high.
       ``pcs_ready`` stays high to the next edge while the framer resets, and the PCS loses
       the block.
     - serious
     - Each domain reset asserts and releases on its own clock's edge. ``pcs_ready`` and
       ``reg_ack`` are 0 while it is asserted.
     - resets run.
     - Shown: resets run passes (bench of signoff-clean15).
   * - DR-7
     - The staging rule was to be checked by the bench, which cannot see inside the design.
       Setup 2 with hold 1 leaves hold at the launch edge, 30 to 45 ps against 58 ps at FF on
       2,304 ``wd_in`` pins.
     - serious
     - Setup 2 and hold 2 from the staging register to ``wd_in``. The rule is asserted inside
       ``txe_gen_bank``.
     - Every bench run carries the assertion. genwrite run, and a planted fault that fails it.
     - Shown: the assertion runs in every bench run, genwrite passes, and a planted fault (tests/faults/staging_rule.patch) makes the bench fail (the bench and faults checks of signoff-clean15). No hold path into ``wd_in`` misses in any mode at any corner (signoff-clean15). Since 0076249 the setup half of the rule is also proved for every state by SAT (``make check-shift-write``, staging_before), and in the shift mode, where ``scan_en`` is free, the banks' write enable is held low by ``scan_mode`` (proved, shift_write); both proofs pass and fail on their planted faults in a CI rehearsal on a clean clone of 6754382, whose RTL, constraints and proofs are those of 80d14e1.
   * - DR-8
     - A repair buffer on an always-on net placed inside the TX region cannot be seen by a
       netlist simulation.
     - lesser
     - Own domain check on the placed and final databases.
     - Domain check, seen to fail on a buffer moved into the region.
     - Shown: the domain check passes on the clean run's final database (clean15, runs/checks.rst) and on every stage of route6, and failed on cts1's dummy loads (131 faults), fixed in cts2.
   * - DR-9
     - At one bit per cycle the parity chain takes 325 cycles, but the mapper needs parity at
       cycle 214 after the swap.
     - lesser
     - Four lanes, 82 cycles.
     - workload run.
     - Shown: workload run passes (parity chain of four lanes; bench of signoff-clean15).
   * - DR-10
     - Once started, the FIFO read side counts an underflow in every clk_dac cycle of TX-off
       and restarts without waiting to be half full.
     - lesser
     - Underflows counted only while TX_ENABLE is 1. The read side returns to WAIT after an
       underflow, TX-off or reset.
     - txoff run, reading UNDERFLOWS and the first symbols after restore.
     - Shown: txoff run passes (bench of signoff-clean15).
   * - DR2-1
     - After the line carried idle symbols, the precoders continue from their old history, so
       the first levels after the gap are wrong at the receiver.
     - serious
     - Epoch restart. The read side toggles its epoch on leaving STREAM, the write side clears
       the precoders and tags later words, and older words are discarded.
     - txoff and stalls runs.
     - Shown: the line check decodes every run after an idle gap in drain, txoff, stalls and resets (bench of signoff-clean15).
   * - DR2-2
     - A BANK_CMD waiting for a cycle without encoder reads was acknowledged at once, so the
       next row's STAGE writes could change the staging data before the bank write.
     - serious
     - BANK_CMD is acknowledged after the write, and staging writes are held while a bank
       write is pending.
     - genwrite run with back-to-back row writes during encoding.
     - Shown: genwrite run passes (bench of signoff-clean15).
   * - DR2-3
     - A TX-domain reset with words in the FIFO leaves them there. The FIFO never empties,
       ``pmc_tx_idle`` stays low, and old words would be sent after the restart.
     - serious
     - Flush handshake on the TX-domain reset. ``pcs_ready`` is held low until it completes.
     - resets run.
     - Shown: resets run passes with 0 to 7 words held (bench of signoff-clean15).
   * - DR2-4
     - The buffer assignment put a buffer before a clamp on VDD, because a clamp is always-on.
       That buffer then reads a VDD_TX net without a clamp, which floats when VDD_TX is off.
     - serious
     - In the flow, buffers before a clamp stay in the TX region, and the domain check lets a
       VDD_TX net reach no always-on pin other than a clamp's data pin.
     - Own domain check.
     - Shown: the domain check passes on the clean run's final database (clean15, runs/checks.rst), and the UPF check counts 700 buffers and inverters in PD_TX that serve it alone.
   * - DR2-5
     - Scan capture relied on clk_core, clk_dac and clk_reg, three separate ports with their
       own trees, being aligned to 8 ps at every capture edge.
     - serious
     - Integration rule. One clock is pulsed per capture cycle, and shifting uses the common
       source.
     - Integration notes, Scan.
     - Rule stated in the integration notes; shift and capture are timed at the shift clock with the three clocks in phase, and hold in shift passes at every corner (signoff-clean15).

Release 1.2: DAC test level
===========================

The change for release 1.2 (DAC_TEST, interface specification, DAC test level) was read in the
same way before its RTL was written, by a reader who had no part in it and got only the
requirements, the plan and the change's specification. The reading looked for faults at mode
changes, resets and the new crossing. ECO-R1 to ECO-R7 are its findings. Each covering check
named below passed in the release run release-1.2 (runs/release-1.2.rst): the bench with its
dactest and dacreset runs, crossings, timing in every mode and corner, the netlist simulations
and the own checks on the ECO's final database.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - ECO-R1
     - The first scheme sent the setting with a toggle and nothing came back. With clk_dac
       stopped, two writes flip the toggle twice and the second setting never arrives, and a
       restart just before an acknowledge can copy half-changed bits (pair B showing 28 between
       LEVEL 100 and -100).
     - serious
     - Closed handshake. A transfer copy beside the register changes only while no transfer is
       pending, the taken toggle returns to clk_reg through ``txe_sync``, and no access waits.
       A bound after a clk_dac restart is stated (50 ns).
     - dactest run (clk_dac stopped across two writes), crossings check on the return.
     - Closed in release-1.2
   * - ECO-R2
     - The window "edge 4 or 5" ignored the clock-tree difference between clk_reg and clk_dac,
       which ``-ignore_clock_latency`` leaves out. At 0.06 ns of difference and the 1.25 ns
       bound, the new setting reaches the outputs at edge 6.
     - lesser
     - Window stated as edges 3 to 6 (old setting up to edge 2, new from edge 6, 7.5 ns),
       with the derivation. The synchroniser is fixed at two stages.
     - dactest run checks the window at every write.
     - Closed in release-1.2
   * - ECO-R3
     - No reset was given for the toggle or the taken toggle, so a four-state simulation
       would carry X from the toggle into every field of both ports.
     - lesser
     - The toggle, the transfer copy and the taken toggle have synchronous resets.
     - Reset and power-state simulations on the ECO netlist, the latter with a pair forced.
     - Closed in release-1.2
   * - ECO-R4
     - Placement and scan of the new cells were not specified. A force multiplexer legalised
       into a VDD_TX row would be unknown in txoff, and a chain could end on the new
       synchroniser's first stage.
     - lesser
     - The plan's ECO section places every new cell on VDD outside the TX region, makes the new
       flip-flops SDFH and puts them between two links of chain 10 (clk_dac) or 11 (clk_reg),
       never after the last. The scan table gives the new counts.
     - Domain check and UPF check on the ECO database, scan flush on its netlist.
     - Closed in release-1.2
   * - ECO-R5
     - The crossing's constraints were given for func only. In txoff the new paths would be
       timed as synchronous, and in shift their hold is never seen by the functional repair.
     - lesser
     - func and txoff read the ECO's crossing file, and the ECO's repair ends with rounds under
       the shift constraints.
     - Sign-off timing in func, txoff and shift at SS and FF, crossings check.
     - Closed in release-1.2
   * - ECO-R6
     - Unchanged text contradicted the force rule (idle symbol in txoff and after a TX-domain
       reset on every pair, output registers loaded from the FIFO word only).
     - lesser
     - Each such rule now excepts forced pairs, and the force rule counts from the copy into
       clk_dac.
     - Reading of both documents against the dactest assertions.
     - Fixed in the documents
   * - ECO-R7
     - No bench run wrote DAC_TEST, and an exact model comparison fails or passes a mix in the
       cycles where either setting may show.
     - lesser
     - Bench runs for DAC_TEST, in which each cycle of the window must show a whole setting on
       every pair at once, switching once.
     - dactest and dacreset runs.
     - Closed in release-1.2

Release 1.3: spare cells
========================

The plan of the spare cells (the plan, Spare cells) and the stage's scripts were read before
the stage's first routed run by a reader who had no part in them and got the requirements,
the plan and the section. The reading looked for faults of supplies, power state, scan,
equivalence and later use, on a placement of the spares without routing (``make
spare-plan``). SPARE-R1 to SPARE-R12 are its findings. Supplies, the isolation of VDD_TX when
it is off, the scan chains, the structure and frozen checks and the determinism of the group
planner were found sound. Each covering check named below passed in the release run
release-1.3 (runs/release-1.3.rst), and the spare check's planted faults also failed it on the
final database of that run.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SPARE-R1
     - The power-state testbench classed flip-flops by the ``u_tx/`` prefix, so all 96 spare
       flip-flops counted as always-on and, never clocked, stayed unknown: "96 always-on
       flip-flops are unknown when VDD_TX is switched off".
     - serious
     - scripts/sim/netlist_probes.py leaves out a flip-flop whose clock is on a spare tie net
       and counts a used ``spare_tx`` flip-flop with VDD_TX.
     - ``make spare-sims``; the probe script on a copy of the netlist with one spare moved to a
       clock net, which lands in the VDD_TX or VDD list by its group.
     - Closed in release-1.3
   * - SPARE-R2
     - The own clock check requires every register clock pin on a clock's tree, and failed
       with "spare_tx7_dff_3/CLK is on no clock's tree" and 91 more.
     - serious
     - It leaves out the clock pin of a ``spare_<group>_dff_<n>`` on its own group's TIELO
       net and prints the count. Any other pin off a tree still fails.
     - ``make spare-checks``
     - Closed in release-1.3
   * - SPARE-R3
     - The later-use rules cleared dont_touch on the spares used but not on their tie nets,
       and the first edit of a metal fix stops with ODB-0372 on ``spare_tx3_tielo``.
     - serious
     - The plan and the hand-off notes clear dont_touch on the used spares and their groups'
       tie nets, edit, and set it again.
     - Rule in the plan (Later use) and the hand-off notes. No metal fix was tried.
     - Fixed in the documents
   * - SPARE-R4
     - The stage had no timing gate after the router moves neighbours, where release 1.2 has
       +9.9 ps of hold at FF and +30.2 ps of setup at SS. The nets_rerouted goal was not set.
     - serious
     - A negative setup or hold slack on the stage's extracted result stops the stage. The
       goal comes from a routed dry run on release 1.2's final database.
     - The stage's timing report; sign-off timing in every mode and corner.
     - Closed in release-1.3
   * - SPARE-R5
     - The groups follow the rule's area, fill included, not the logic: VDD_TX has two thirds
       of the logic under a third of the spares, some east-block groups serve almost no
       logic, the clamp rule was judged at the planned centre (four groups carried clamps at
       50.2 um), and the worst cell lay 49.0 um from its group.
     - serious
     - The TX groups carry the set twice. Clamps go to groups within 25 um of the TX region.
       The planner also samples the end sites of every row. The rule stays the
       requirements', every placed cell.
     - ``make spare-plan``: worst cell 45.6 um (VDD_TX) and 47.4 um (VDD); the spare check on
       the final database.
     - Closed in release-1.3
   * - SPARE-R6
     - An unloaded TIEHI is written as ``TIEHIx1_ASAP7_75t_R spare_tx1_tiehi_0 ();`` and the
       frozen check counts 670 of 694 cells added, so a missing tie would pass the goal.
     - lesser
     - Each TIEHI drives a net of its own without load, and the goal counts every spare and
       tie.
     - frozen check and the cells_added goal.
     - Closed in release-1.3
   * - SPARE-R7
     - A group had two BUFx2 and no other delay, and a metal-only change cannot add a hold
       buffer for a new flip-flop (ECO 1's 48 flip-flops needed 24).
     - lesser
     - Four BUFx2 a set, and the rule that a new flip-flop takes the chain link with the most
       shift hold slack at FF.
     - Plan, Later use. No metal fix was tried.
     - Fixed in the plan
   * - SPARE-R8
     - The plan offered the XOR gates for the precoder arithmetic, whose paths have about
       30 ps of setup slack at SS, too little for an RVT gate and a detour.
     - lesser
     - The plan says so.
     - Plan, A group.
     - Fixed in the documents
   * - SPARE-R9
     - The next change's [frozen] except was to name nets, but the sign-off names cells whose
       inputs changed, and nothing held M8 and M9.
     - lesser
     - The except names the spares used and the cells whose inputs change, and the layers V7,
       M8, V8 and M9 are kept.
     - Plan, Later use; hand-off notes.
     - Fixed in the documents
   * - SPARE-R10
     - The floorplan check's first spare rule left out any scan flip-flop with a tied clock,
       whatever its name, where the design has 128 functional TIEHIs.
     - lesser
     - It leaves out only a ``spare_<group>_dff_<n>`` on its own group's TIELO net.
     - The planted fault spare_clocked_flop.
     - Closed in release-1.3
   * - SPARE-R11
     - The spare check fails on any spare that a later fix uses.
     - lesser
     - The next change gives the check its list of used spares (plan, Later use).
     - The next change.
     - Open
   * - SPARE-R12
     - The bank BIST testbench sits in tb/ rather than in a patch in eco/, and the group
       planner's description did not match its code.
     - lesser
     - The testbench tests the design and is not part of the spare change, so it stays in tb/
       (no file that builds release 1.1 or 1.2 changes, and both patches still apply). The
       description is corrected.
     - ``make ci-spare``.
     - Answered

Release 1.4: ECO 2, the one-shot CRC error
==========================================

The specification change (the interface, CRC error) and the plan's section ECO 2 were read
before the stage's first run by a reader who had no part in them and got the requirements, the
plan and the interface. The reading worked the boundary, power-down, scan, clamps and timing
over the block's length through concrete cases. ECO2-R1 to ECO2-R12 are its findings. The logic
polarity of every spare gate, setup on the report path, hold on the CSR paths, the clamp while
VDD_TX is off, the TX-domain reset, TX_CLK_EN and the BIST cases, and the count of rerouted nets
were found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - ECO2-R1
     - A CTRL read that samples bit 3 before the insertion would return 0 if status_read held its
       value only on a load and the new term bypassed that load.
     - none
     - No change. status_read loads in every cycle, and the read data are held in the register
       interface's core_read_data from the read's completion while ``reg_ack`` is 1, so bit 3 is
       sampled once. The plan's read pipeline says so.
     - crcerr read-back cases; equivalence.
     - Answered
   * - ECO2-R2
     - The domain check, the spare check, the flat power intent, [frozen] and equivalence did
       not know the new clamp, the spares in use or the renamed register.
     - serious
     - The domain check takes the clamp by name and must fail without it; the spare check takes
       the spares in use from the stage's report; the flat power intent finds clamps by
       structure; [frozen] names the 17 spares (base_layers and clock_tree do not compare other
       cells' connections); equivalence pairs registers by function.
     - ``make eco2-checks`` (with eco2-domains-fault and spare_used_tied); sign-off frozen and
       equiv.
     - Shown in release-1.4
   * - ECO2-R3
     - The armed bit's path to the scrambler (about 910 ps at SS by estimate) and the lengthened
       crc[7], AUX, status_read[3] and tail-select paths were not shown, and the x1 flip-flop
       drove the first 90 um itself.
     - lesser
     - A spare buffer of aon9 drives the first segment; the plan lists every lengthened path;
       the stage times its result in func and shift at both corners and stops on a negative
       slack.
     - Stage timing (eco2.txt); sign-off slack.
     - Shown in release-1.4
   * - ECO2-R4
     - The plan's first-estimate bank coordinates put the CSR and aon9 inside bank 8, and no band
       ran under the banks, so the nets were longer than stated.
     - lesser
     - Positions are taken from the database and the spare map: channel 4 is x = 324 to 338 um,
       the foot groups lie at y = 45 um, and the nets run about 400 um.
     - The stage's routed lengths.
     - Fixed in the documents
   * - ECO2-R5
     - "Four or five clk_core edges" from the request does not hold for a request raised just
       after the previous acknowledge or with the trees' skew.
     - lesser
     - The interface counts from the edge at which the block starts the access, three or more
       edges, and gives the acknowledge bound as 19 ns. The port rules are unchanged.
     - crcerr boundary sweep.
     - Fixed in the documents
   * - ECO2-R6
     - A read-modify-write of CTRL while armed writes bit 3 back as 1 and can hit a second frame.
     - lesser
     - The interface states that software writes bit 3 as 0 when it changes other fields, as
       the requirement keeps bit 3 readable.
     - crcerr (a write with bit 3 at 0 while armed changes nothing).
     - Fixed in the documents
   * - ECO2-R7
     - For a frame completed with idle blocks E is internal, and the read-back rule was stated
       in internal cycles only.
     - lesser
     - The interface gives the idle case (before the clearing write: that frame or an earlier
       one; overlapping the idle blocks: free) and the read-back at the ports.
     - crcerr (TX_ENABLE 0 cases and reads at both bounds).
     - Fixed in the documents
   * - ECO2-R8
     - ``pmc_iso`` set outside the power sequence within the insertion cycle reaches the armed
       bit asynchronously.
     - lesser
     - The interface makes the outcome free there. The clamp of ``crc_inserted`` is a core
       clamp, which takes ``pmc_iso`` through its clk_core synchroniser, so the armed bit sees an
       insertion whole or not at all.
     - Crossings check (``pmc_iso`` through ``u_iso_sync`` alone).
     - Fixed in the documents
   * - ECO2-R9
     - The route rebuilds whole existing nets, the clk_core leaf among them, which can move its
       sinks' arrivals.
     - lesser
     - Every other net, clock nets included, is held in place as obstructions of its exact
       rectangles (held special wiring hid corner spacing and end of line from the router); the
       leaf keeps the clock layers M4 to M7; the stage reads the leaf's slew and every path
       through the changed nets, and eco/eco2_drc.py checks the result around them.
     - Stage timing (leaf slew 18.1 ps); check_clocks (clk_core skew 40.7 and 44.2 ps, as in
       release 1.3); sign-off frozen clock_tree, clocks, slack and routing, all passed in
       release-1.4's third run.
     - Shown
   * - ECO2-R10
     - No test run was named for the change.
     - lesser
     - The crcerr run, the power-state simulation with an armed error across power-down, and the
       scan flush on the stage's chains.
     - Bench, eco2-sims.
     - Shown in release-1.4
   * - ECO2-R11
     - The leaf's new load ignored the branch wire, and the bar was the kit's slew limit.
     - minor
     - The plan counts the branch wire and reads the leaf against 60 ps.
     - Stage timing (leaf slew).
     - Shown in release-1.4
   * - ECO2-R12
     - "Exactly one frame per arming", the spare count and the register map and frame format
       sections did not match the change.
     - minor
     - Wording fixed; 17 spares; the register map and frame format name CRC_ERR.
     - Reading of both documents.
     - Fixed in the documents

Release 2.0: power
==================

The plan's Power section was read before its RTL by a reviewer who had no part in it, against
the requirements, the rest of the plan, the interface specification, the RTL and the clock
scripts, with the kit's ICG and buffer cells timed in OpenSTA at SS, TT and FF. PWR-R1 to
PWR-R10 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 26 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - PWR-R1
     - The clock scripts take every ICG on clk_core for a branch gate and move it to channel 2,
       take every SRAM clock pin off its net (an SRAM gate's output net is then empty and
       cts_prepare.tcl stops), hang SRAM pins on a register leaf below the gate's net (none
       there, cts_finish.tcl stops), build no tree below a gate, and balance taps without the
       sinks behind gates.
     - serious
     - Only u_aon/u_tx_clock_gate is a branch gate; a leaf gate's clock pin is a sink; an SRAM pin
       driven by a gate stays on it; gated nets join -clk_nets; balancing and the clock tune
       measure through gates (the plan, Gates and the clock tree).
     - A flow run through the clock tree on the release 2.0 netlist, check_clocks at SS and FF,
       sign-off clocks.
     - Shown on placement estimates (cts-gates: check_clocks passes at SS and FF); sign-off clocks open
   * - PWR-R2
     - The wrapper's ICGx1_R on an SRAM clock pin takes 212 ps at SS (BUFx12: 35 ps) and slews
       263 ps at TT: clk_core insertion 432 to 454 ps (bar 300), skew about 110 ps at SS and 69
       ps at FF (bar 50), port skew of the framer's ``block`` register about 93 ps (bar 55.6),
       and the coefficient-to-look-ahead path (+30.2 ps) about -40 ps.
     - serious
     - The clock stage sizes every leaf gate to its load in SLVT (ICGx4 to ICGx8DC, no slower than
       the BUFx12 it replaces); a coefficient gate must launch no later than today's leaf.
     - check_clocks at SS and FF with the SRAM pins; sign-off clocks (slew, port skew) and setup
       in func and txoff at SS on the coefficient paths.
     - Shown on placement estimates (cts-gates: insertion 251.8 to 299.4 ps, skew 47.6 and 47.0 ps, coefficient paths +11.7 ps); sign-off open
   * - PWR-R3
     - One gate for 256 to 399 flip-flops needs one more buffer level below it (about 28 ps at
       SS), against 14.7 ps of insertion margin and 9.3 (SS) and 5.8 ps (FF) of skew margin.
     - serious
     - A gate drives at most about 65 flip-flops: one gate per register, word or entry (89
       gates); the cost model uses the SLVT gate's own power (about 9 uW on, 1.6 uW off) and
       its leakage (about 0.1 uW).
     - As PWR-R2, and the sign-off power run (power_mw, leakage_power_mw).
     - Shown on placement estimates (cts-gates, 117 leaf gates driving their registers directly); sign-off power open
   * - PWR-R4
     - Three gated groups load in every cycle: LDPC control's collected word after the last
       parity write, the CSR read registers when a counter moves, and a slice chain that a
       TX-domain reset stops mid-drain. Their ungated next value differs with the gate off, so
       the gate assertions fail in the workload run.
     - serious
     - The collected word and the chains shift only while ``parity_busy`` is 1, the read
       registers load only on a read step, and the enables use the same strobes (the plan,
       Register changes that the gates need).
     - Workload, registers and resets runs with the gate checks bound.
     - Shown: every testbench run passes with the gate checks bound (make gate-checks), and each planted enable fault fails them
   * - PWR-R5
     - The banks' enables (through the clamped busy terms of TX_IDLE) and the FIFO entries'
       (through the clamped push) change with ``pmc_iso`` at any phase of clk_core; inside the
       gate's setup window a latch can pass a runt pulse to a bank whose ``ce_in`` is 1.
     - serious
     - No enable takes a clamped signal: the FIFO entry gates follow the write pointer, the bank
       gates the bank controller's registered chip enable and a clk_core register of its own.
     - Sign-off crossings and slack (no unsynchronised path into an ICG enable); the drain and
       txoff runs.
     - Fixed in the RTL (FIFO gates on the write pointer, bank gates on registered terms); sign-off crossings open
   * - PWR-R6
     - The plan gave the enable check as hold at the falling edge. The kit's ICG checks setup and
       hold at the rising edge of its clock pin; the hold case is an enable launched from an
       earlier leaf, short by about 15 ps at FF with release 1.4's skew.
     - lesser
     - The plan gives the edge and the figures, and hold repair and sign-off cover every ENA pin.
     - Sign-off hold at FF in func and shift.
     - Fixed in the plan; run open
   * - PWR-R7
     - The frame buffers' enables had no reset term, so after VDD_TX power-on ``rclk`` and
       ``wclk`` follow unknown flip-flops for about two cycles, against the plan's own rule.
     - lesser
     - Every VDD_TX gate's enable, the frame buffers' included, is on during the TX-domain
       reset.
     - Power-state netlist simulation.
     - Shown on the placed netlist (cts-gates: power-state simulation passes); final netlist open
   * - PWR-R8
     - The command replaces an enable mutant only by a proof, so "listed as equivalent" is not
       what it does; a bind to a module that a netlist lacks is dropped without a message, so the
       gate checks run on RTL only.
     - lesser
     - The plan says so; a check fails unless every bound checker reports itself in a bench run;
       survivors that force an enable to 1 are listed in the mutant record.
     - Mutants at the default draw and seed 3; a planted enable stuck at 0.
     - Shown: the bind count passes and fails on a dropped bind; the three surviving SRAM gate-enable mutants are listed in runs/mutants.rst
   * - PWR-R9
     - The standard-cell bound used 46.91 mW of macro power where the folded run measured 46.932
       mW (16.27 against 16.25 mW), and the frame buffer's add depended on the run that it sets.
     - lesser
     - 16.25 mW; the add is derived from the view (0.73 mW gated, 0.77 mW added), and an own
       script holds each frame buffer's row at 1.5 mW and each bank's at 4.0 mW.
     - Sign-off power run with that script.
     - Fixed in the plan; run open
   * - PWR-R10
     - "Every enable comes from registers" was false for the framer (``pcs_valid``) and the banks.
     - lesser
     - The plan gives the framer's budget (about 536 ps inside the block); the banks' enables are
       registered (PWR-R5).
     - Sign-off gating checks at SS.
     - Fixed in the plan; run open

Checked and found consistent: the frame buffers' and banks' arithmetic (4.97 mW a buffer
ungated, about 0.73 mW gated, 2.42 mW a bank clock, 21.8 mW for nine idle banks), the savings
model and totals (about 52.5 mW against 57.0), the comparators' isolation (about 200 um2 and
3.7 uW of leakage at LVT), the models with a stopped clock, chain lengths in shift, the clamps
in txoff, the TX branch gate in series with leaf gates, the FIFO word crossing, the staging
register's multicycle path, and the static drop at the stated loads.
