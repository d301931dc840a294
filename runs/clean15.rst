clean15: one make signoff from a fresh clone of 80d14e1, SIGNOFF PASS, every own check passes
=============================================================================================

A fresh clone of 80d14e1 with an empty build folder, built and judged by one command, ``make
signoff NUM_CORES=14``, alone on its machine (15 threads, 2.0 GHz, 47 GB; the machine of clean14):
synthesis, scan swap, floorplan and grid, placement with port buffers and scan stitching, the
clk_core trunk and clock tree with SLVT clock cells, shift hold repair, repair on a first global
route, global route, detailed routing, the ECO stage (extraction, a shift round that first tunes
the clock taps on the routed parasitics, a functional round whose setup repair holds the
isolation clamps dont touch since f418fba, a shift check round, the hold swap), the final stage
(fill, report, GDS), then ``signoff run signoff/txe.toml -j 14 --record``, ``make sims`` and
``make -k checks`` on the final database. Fourteen threads throughout.

The verdict of the sign-off run is ``SIGNOFF PASS txe: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` (runs/signoff.rst, signoff-clean15). The netlist simulations
pass on the final netlist, and every own check passes on the final database, the clock check
and the UPF check included; the make ended with status 0. This is release 1.1.

Up to detailed routing the run wrote the databases of clean14 (6754382, the same flow scripts)
checksum for checksum: 3_place.odb dc4cae5b..., 4_1_cts.odb e3ca42cd..., 4_2_shift_hold.odb
2dbbf409..., 4_3_route_repair.odb d2865e23..., 5_2_route.odb 51edcec9..., 5_route.odb
d55d046a.... clean14's thread test had shown the same databases at 7 and 8 threads through
global routing, and at 8 and 14 threads in detailed routing.

The ECO stage repeated the counts of an earlier trial of its shift round at 14 threads on the
same routed database (6754382, runs/clean14.rst): 23 pads out and 1 in, 204 cells added, 421
nets. Its router did not repeat exactly: 2,108 violations after the first pass here, 2,088 in
that trial (both ended with 0). The final database was not compared with another run's.

Time per stage
--------------

Wall time between the ends of the stages' logs, on the machine's clock (the flow's own timer
gives no time for the project's steps). The whole run took 4 h 55 min 27 s
(18:12:23 to 23:07:50); from RTL to GDS 4 h 24 min 8 s (18:12:23 to 22:36:31). The release run
and the hand-off views ran after it (runs/signoff.rst, runs/views.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - stage
     - clean15
     - clean13
     - note
   * - synthesis, scan swap, floorplan and grid
     - 5.3
     - 2.7
     - 55,043 cells
   * - placement
     - 18.8
     - 8.4
     - global placement 12.7 of it (8.5 at eight threads in clean14)
   * - clock tree
     - 9.6
     - 6.0
     -
   * - shift hold repair
     - 3.7
     - 2.4
     -
   * - first global route and its repair
     - 16.0
     - 13.0
     - 0 overflow
   * - global route
     - 14.3
     - 9.1
     - 0 overflow
   * - detailed routing
     - 84.9
     - 64.5
     - 0 violations
   * - fill
     - 0.5
     - 0.4
     -
   * - ECO: extraction
     - 2.5
     - 1.8
     -
   * - ECO: shift round with the clock tune
     - 50.0
     - 41.7
     - 421 nets routed again, 43.2 min of it detailed routing
   * - ECO: functional round
     - 48.6
     - 41.6
     - 18 nets routed again, 41.8 min of it detailed routing
   * - ECO: shift check round
     - 1.9
     - 1.5
     - nothing to repair, nothing routed
   * - ECO: hold swap
     - 1.9
     - 1.8
     - no cell swapped
   * - final stage (fill, report, GDS)
     - 6.4
     - 5.3
     -
   * - sign-off run
     - 22.6
     - 16.6
     - SIGNOFF PASS
   * - netlist simulations
     - 5.4
     - 2.1
     - all pass; the release run beside it
   * - own checks
     - 3.3
     - 1.4
     - all pass

The ECO stage's functional round met the same setup miss as clean13's (-45.5 ps,
u_tx/u_ldpc_ctrl.gen_rd_en to bank 0's address register u_aon/g_bank[0].u_bank.sram_address[2],
through the clamp u_aon/u_clamp.g_bit[1].u_and) with the clamps now dont touch: the repair
could not buffer the clamp's output (RSZ-0075, makeBufferedNet failed for driver
u_aon/u_clamp.g_bit[1].u_and/Y), reported three resizes (one up, two in threshold voltage), of
which the round counts one cell of its input with another master, and left +30.3 ps at SS. No
clamp changed, so the round went on, and the UPF check passes on the final database.

Global placement took longer at fourteen threads (12.7 min) than at eight in clean14 (8.5 min),
while detailed routing took 84.9 min at fourteen against 124.7 at eight; both wrote the same
databases. The ECO rounds' detailed routing is most of the ECO stage: the router starts afresh
over the whole die in each round, whatever the number of nets (the shift round's first pass over
421 nets took 18.2 min, the full routing's first pass 22.0 min).

ECO stage
---------

.. code-block:: text

                          shift round (tune)      functional round        shift check
   setup wns before       +2205.0 (shift)         -45.5 (func, SS)        +2267.6 (shift)
   hold wns before        -12.5 (shift, FF)       +3.4 (func, FF)         +4.9 (shift, FF)
   clock pads out / in    23 / 1                  -                       -
   slew repeaters         26                      0 (1 buffer by the      -
                                                  design repair)
   cells added            204                     8                       -
     of them hold buffers 140                     7                       -
   cells resized          2                       1 (the round's count)   -
   nets routed again      421                     18                      0
   route violations       0                       0                       -
   antenna violations     0                       0                       -
   setup wns after        +2272.6                 +30.3                   -
   hold wns after         +4.9                    +10.0                   -
   detailed routing       2,595 s, 30.9 GB        2,508 s, 30.4 GB        -
   round in all           49.9 min                48.4 min                1.7 min

Hold buffers
------------

1,061 hold buffers, as in clean13: 825 from the clock-tree stage's repair (func), 23 from the
shift hold repair, 50 and 16 from the two global-route repairs, and 140 and 7 from the ECO
stage's shift and functional rounds (the repairs' own counts, RSZ-0032, in their logs).
In func: 825 + 50 + 16 + 7 = 898; in shift: 23 + 140 = 163.

Clock tree
----------

The own clock check on the final database with its SPEF, at each corner in a session of its
own (``make checks``):

.. code-block:: text

   slow  clk_core  4,057 sinks, 580 buffers and inverters
                   insertion 244.1 to 282.0 ps, mean 262.5   limit 300
                   skew 37.9 ps                             limit 50
                   gated TX branch   2,374 sinks  244.1 to 276.5 ps  skew 32.4
                   always-on branch  1,683 sinks  244.7 to 282.0 ps  skew 37.3
                   SRAM clock pins   13           255.0 to 276.9 ps
         clk_dac   insertion 269.7 to 277.0 ps, skew 7.2, mean +11.2 ps from clk_core's: pass
         clk_reg   insertion 260.9 to 264.3 ps, skew 3.4, mean -0.1 ps from clk_core's: pass
   fast  clk_core  insertion 163.9 to 204.4 ps, mean 182.2, skew 40.5 ps: pass
                   gated TX branch 163.9 to 192.1 ps (28.3), always-on branch 172.8 to 204.4 ps
                   (31.6), SRAM clock pins 182.6 to 192.9 ps
         clk_dac   skew 6.7, mean -3.3 ps from clk_core's; clk_reg skew 2.9, -12.5: pass

The tree is clean13's within 0.5 ps, with the same tap tune (23 pads out, 1 in) and the same
repair counts up to the ECO stage; clean13's databases are gone with its machine and were not
compared. Sign-off's
own clock items pass: clk_core's port skew is 13.4 ps of 55.6 at worst (FF), the shift clock's
23.0 ps of 500, and clock pin slew 20.2 ps of 60 at TT. Before and after from release 1.0's
tree (clean12) are in runs/clean13.rst; for clean15 against clean12:

.. code-block:: text

                                         clean12 (1.0)      clean15 (1.1)
   clk_core insertion at SS              309.6 to 381.7     244.1 to 282.0
   clk_core skew, SS / FF                72.1 / 60.4        37.9 / 40.5
   hold buffers in func / in shift       886 / 87           898 / 163
   func setup WNS at SS (sign-off)       +9.8               +30.3
   shift hold at FF (sign-off)           +9.9               +4.9

Netlist simulations and own checks
----------------------------------

``make sims`` on the final netlist: XRESET, SCAN (12 chains flushed) and POWER pass
(runs/sims-clean15.rst). ``make -k checks`` on the final database (runs/checks.rst), in 3 min
18 s: the utilisation (52.5% at the floorplan), domain, SLVT (641 of 57,809 cells), floorplan,
bump, clock and UPF checks pass. The UPF check finds all 63 clamps as AND2x2_ASAP7_75t_R and
counts 700 buffers and inverters in PD_AON's hierarchy that sit in PD_TX and serve it alone;
clean13's final database had 642 SLVT cells, the swapped clamp among them.
