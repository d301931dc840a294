release-1.2: the release run of release 1.2 (ECO 1 on a rebuild of release 1.1)
================================================================================

``make signoff NUM_CORES=14`` in an empty build folder. The run started at f6357c5, whose
release 1.1 build files equal 80d14e1's. Release 1.1's part ran from that commit. The ECO part
started 2 h 2 min later and ran from 006d326, which had added the ECO's slew repeater wrapper,
the return crossing's constraint, the goals and the [frozen] exceptions. The flat power intent
part began on files that a0b4882 committed, unchanged, two minutes later, and the views part
ran from ce40a0b. No file that builds release 1.1 or the ECO changed between f6357c5's release
1.1 part, 006d326's ECO part and the end of the run.

Release 1.1, rebuilt
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - note
   * - synthesis to placement
     - 9.5
     - 3_place.odb md5 dc4cae5b, as clean15
   * - clock tree, shift hold, repair
     - 14.2
     - 4_1_cts e3ca42cd, 4_2_shift_hold 2dbbf409, 4_3_route_repair d2865e23, as clean15
   * - global and detailed routing
     - 37.9
     - 5_2_route 51edcec9, 5_route d55d046a, as clean15
   * - ECO stage (shift, func and shift check rounds, hold swap)
     - 44.3
     - the shift round added 26 slew repeaters, and its router reported 2,209 violations
       after the first pass (clean15 2,108), 0 at the end
   * - final report and GDS
     - 3.9
     - eco/6_final.odb md5 3df275bf, 130,789,450 bytes
   * - ``signoff run signoff/txe.toml``
     - 12.2
     - **SIGNOFF PASS txe: 30 passed**

The rebuild is signed but is not the handed-off database. Every rebuild so far wrote clean15's
databases through 5_route.odb and then differed in the ECO stage:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - build of release 1.1
     - shift round, first pass
     - eco/6_final.odb bytes
     - md5
   * - clean15 (handed off)
     - 2,108
     - 130,789,533
     - 2c354b29
   * - release check of c0f077b, another machine
     - 2,199
     - 130,787,412
     - be8b9b3d
   * - eco1-first's rebuild
     - 2,209
     - 130,789,450
     - 1e208369
   * - this run
     - 2,209
     - 130,789,450
     - 3df275bf

The cause is in release 1.1's flow/slew_repeaters.tcl, which orders a repeater's loads by object
handle (runs/eco1-first.rst). Release 1.1's figures on this rebuild are within a few
picoseconds of clean15's (table below). Its own checks pass (``make -k checks``): clk_core 244.1
to 281.9 ps with 37.8 ps of skew at SS and 40.4 ps at FF.

ECO 1
-----

The patch copied the same cones on the final database as in the dry run on the clock-tree
database that set the goals (same patch file, same 214 cells to remove). The patched copy's
synthesis ran beforehand with ``make eco1-synth`` (65 s).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - step
     - minutes
     - result
   * - patch (both netlists dumped, cones found)
     - 0.5
     - 759 cells (48 flip-flops, 553 gates, 158 inverters), 305 nets reused, 214 cells to remove
   * - edit
     - 19.8
     - 759 cells added, 214 removed, 0 moved; 17 flip-flops into chain 10, 31 into chain 11;
       1,084 nets touched, first pass 1,473 violations, 0 at the end (detailed routing 16.7
       min); worst func setup 30.3 ps after it
   * - shift round
     - 18.9
     - 21 slew repeaters and 24 other buffers, 90 nets routed again (15.0 min of routing); hold
       in shift from 0.0 to +8.3 ps
   * - func round
     - 18.4
     - 8 cells added, 16 nets routed again (14.7 min of routing); hold from +8.3 to +10.0 ps
   * - shift check round
     - 0.9
     - nothing to repair, input copied
   * - hold swap
     - 0.8
     - nothing to swap
   * - fill, final report, GDS
     - 3.3
     - eco1/6_final.odb md5 14dcb260, 131,843,257 bytes
   * - ``signoff run signoff/txe-eco1.toml --record``
     - 15.3
     - **SIGNOFF PASS txe-eco1: 30 passed**; not applicable: antenna, rebuilt, levels, record
   * - netlist simulations
     - 3.1
     - xreset_tb, scan_flush_tb (chains 10 and 11 at 131 and 115) and the patched power_state_tb
       pass
   * - own checks
     - 1.7
     - utilisation, domains, SLVT, floorplan, bumps, clocks and UPF pass
   * - flat power intent of both releases
     - 7.3
     - ``make check-upf-flat-both``: both files pass (39,938 and 39,939 cells in PD_TX, 63
       clamps each), and each of the six planted writer faults fails on both databases
   * - views
     - 14.8
     - every view's check passes; release 1.1's abstract and release 1.2's are the same file,
       and the comparison fails on release 1.1's abstract with one pin moved

The [frozen] table against its goals (plan, ECO 1, Goals):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - measured
     - goal
   * - cells_added
     - 812
     - at most 860
   * - cells_removed
     - 214
     - at most 230
   * - cells_moved
     - 0
     - at most 10
   * - cells_resized
     - 0
     -
   * - nets_rerouted
     - 1,522
     - at most 1,700

Worst slack before (the rebuilt release 1.1, signoff txe) and after (signoff txe-eco1), in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - check
     - mode
     - SS
     - TT
     - FF
   * - setup
     - func
     - +30.3 / +30.2
     - +218.0 / +219.4
     - +296.6 / +296.8
   * - setup
     - txoff
     - +33.2 / +32.9
     - +218.0 / +219.4
     - +296.6 / +296.8
   * - setup
     - shift
     - +2,264.2 / +2,230.9
     - +3,192.7 / +3,170.4
     - +3,631.6 / +3,615.6
   * - hold
     - func
     - +28.2 / +25.2
     - +16.6 / +16.8
     - +9.8 / +9.9
   * - hold
     - txoff
     - +28.2 / +25.2
     - +16.6 / +16.8
     - +9.8 / +9.9
   * - hold
     - shift
     - +8.6 / +23.2
     - +7.6 / +17.0
     - +4.9 / +10.0

Other figures before and after: 51,285 and 51,633 logic cells, 4,242 and 4,290 registers,
standard cell area 7,071.9 and 7,132.9 um2, power 64.91 and 64.98 mW (estimates), IR drop
2.22% in both, clock pin slew 20.2 and 31.7 ps (bar 60 ps), drc stock markers 83,495 and 83,547
(not judged). The own clock check on the ECO result gives clk_core 244.1 to 285.3 ps with
41.2 ps of skew at SS and 44.7 ps at FF (37.8 and 40.4 before): the always-on branch's latest
sink is 3.4 ps later, although no clk_core net was edited or routed again. Its cause was not
looked into. clk_dac (131 sinks) and clk_reg (115 sinks) stay within their bars.

The whole run took 3 h 47 min (15:47 to 19:34 on the development machine). Release 1.1's views
of the rebuilt database had been built beside the run with ``make views`` (12.5 min, every check
passes), so the views part built release 1.2's and compared the abstracts. The Liberty models
of the two releases have the same pins and the same arcs (652 in func, 621 in txoff, 1,875 in
shift, at both corners), with new figures.

The power-state simulation that failed on the first ECO run read DAC_TEST back twice and got
0x00800000, the equivalence fault of that run's patcher. With the fixed patcher it passes.

Release check of ECO 1
----------------------

``signoff run signoff/txe-eco1.toml --release`` on the same final database at efd2d7f, with
signoff/pending empty and the release run's rows in runs/signoff.csv (11.1 min):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 99 s
   PASS  grid         9 of 9 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        54 of 54 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  corners      14 of 14 items passed, 113 s
   PASS  bench        17 of 17 items passed, 119 s
   PASS  crossings    15 of 15 items passed, 134 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  macros       11 of 11 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  frozen       7 of 7 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 210 s
   PASS  constrained  26 of 26 items passed, 217 s
   PASS  clocks       27 of 27 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 217 s
   PASS  sdc          31 of 31 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  power        5 of 5 items passed, 289 s
   PASS  routing      5 of 5 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 440 s
   PASS  ir           3 of 3 items passed, 484 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  drc          3 of 3 items passed, 543 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 115 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txe-eco1: 31 passed; not applicable: antenna, rebuilt, levels

Repeat of ECO 1
---------------

``make eco1-repeat NUM_CORES=14`` at 70f9b2a ran the whole ECO stage again from the same start
database in the variant eco1_repeat (69.8 min, beside the sign-off run, simulations, checks and
views of the first). Every database that the stage writes has the same md5 in both runs
(build/eco1/repeat.txt):

.. code-block:: text

   5_1_eco1_edit: same md5 7f4c68ed81353ea35c82ddc3618ffc3b (131731343 bytes)
   5_2_eco1_shift: same md5 e21b060808b543f248f14a57e780ca2b (131815903 bytes)
   5_3_eco1_func: same md5 14dcb2603d13163f65695d76be73d3b9 (131843257 bytes)
   5_4_eco1_shift_check: same md5 14dcb2603d13163f65695d76be73d3b9 (131843257 bytes)
   5_5_eco1_hold_swap: same md5 14dcb2603d13163f65695d76be73d3b9 (131843257 bytes)
   6_final: same md5 14dcb2603d13163f65695d76be73d3b9 (131843257 bytes)

The shift round added the same 21 slew repeaters on the same nets, and its router reported 345
violations after the first pass in both runs. The two GDS files differ in 924 bytes, from the
first record on, which are the stream's dates. KLayout's LayoutDiff, run outside make on the
two files, found the layouts the same (155 cells each). The SPEF files differ only in their
``*DATE`` line. So with eco/slew_repeaters.tcl the ECO stage repeats exactly, where release
1.1's ECO stage, which reads flow/slew_repeaters.tcl, does not.

Layout
------

.. image:: eco1-final.png

The ECO's final database by ``make eco1-picture``. The new cells sit in the always-on east
block next to the register file and the output registers, around (383 to 393, 50 to 66) um.
