clean12: one make signoff from a fresh clone, SIGNOFF PASS
=========================================================

A fresh clone of 199c611 with an empty build folder, built and judged by one command, ``make signoff NUM_CORES=8``: synthesis, scan swap, floorplan and grid, placement
with port buffers and scan stitching, the clk_core trunk and clock tree, shift hold repair,
repair on a first global route, global route, detailed routing, the ECO stage (extraction, a
shift round, a functional round, the hold swap), the final stage (fill, report, GDS), then
``signoff run signoff/txe.toml -j 8 --record``, ``make sims`` and ``make -k checks`` on the
final database. Eight threads throughout. Beside it ran a CI rehearsal (during placement and
the clock tree); the release run and the views started when its sign-off run had ended, and
the picture was drawn during its netlist simulations.

The verdict of the sign-off run is ``SIGNOFF PASS txe: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` (runs/signoff.rst, signoff-clean12). The netlist simulations
pass on the final netlist and every own check passes except the clock check, which fails on the
plan's clock-tree targets (below); the make therefore ended with an error, as it must when a
check fails.

Up to global route the run repeats grt11 exactly: its global-route database and its routed
database have the same checksums as those of the clone of f3fa84b that grt11 and route11 were
run in (the flow did not change between the two commits), so the figures of runs/grt11.rst
hold for this run as well.

Time per stage
--------------

Wall time from the start of the make to the end of each stage, read from the stage logs'
times (the flow's own timer, ``genElapsedTime``, gives no time for the project's own steps).
The whole run took 3 h 4 min 42 s (04:13:55 to 07:18:37 on the machine's clock).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - stage
     - minutes
     - note
   * - synthesis and scan swap
     - 1.7
     - 55,043 cells
   * - floorplan and grid
     - 1.6
     - VSS straps and joins over the TX region in the grid stage
   * - placement
     - 9.0
     - global placement 5.1 min
   * - clock tree
     - 5.8
     - trunk, taps, tree below the taps, leaf split, balancing, repair
   * - shift hold repair
     - 2.1
     -
   * - first global route and its repair
     - 10.4
     - 0 overflow
   * - global route
     - 8.7
     - 0 overflow
   * - detailed routing
     - 48.2
     - 0 violations, 27.7 GB
   * - fill
     - 0.3
     -
   * - ECO: extraction
     - 1.2
     -
   * - ECO: shift round
     - 36.3
     - 232 nets routed again, 32.1 min of it detailed routing
   * - ECO: functional round
     - 31.7
     - 38 nets routed again, 27.3 min of it detailed routing
   * - ECO: hold swap
     - 0.9
     - no cell swapped
   * - final stage (fill, report, GDS)
     - 3.3
     -
   * - sign-off run
     - 17.4
     - SIGNOFF PASS
   * - netlist simulations
     - 3.8
     - all pass
   * - own checks
     - 2.3
     - the clock check fails

From RTL to GDS: 2 h 41 min (04:13:55 to 06:55:05 on the machine's clock).

ECO stage
---------

Each round routes only the nets whose pins it changed; neither round's router stopped on a pin
without an access point (DRT-1231), so no round needed a second attempt. From the rounds'
reports (flow timing on extracted parasitics, ps):

.. code-block:: text

                          shift round             functional round
   setup wns before       +2223.9 (shift)         -2.3 (func, SS)
   hold wns before        -6.9 (shift, FF)        -6.3 (func, FF)
   slew violations        0                       0
   slew repeaters         27                      1
   cells added            117                     19
     of them hold buffers 60                      14
   cells resized          1                       2
   nets routed again      232                     38
   route violations       0                       0
   antenna violations     0                       0
   setup wns after        +2193.6                 +9.8
   hold wns after         +9.7                    +10.0
   detailed routing       1,924 s, 28.8 GB        1,637 s, 28.9 GB

The hold swap found nothing to swap. The flow's last report and the sign-off run agree on the
worst setup path (9.8 ps at SS, u_aon/u_csr.coef[109] to a precoder lookahead register).

Hold buffers
------------

973 hold buffers in the final database: 786 from the clock-tree stage's repair (func), 27 from
the shift hold repair, 86 from the two global-route repairs, and 60 and 14 from the ECO
stage's shift and functional rounds, counted by instance name in the final database. With the
stock tree on route6's placement the clock-tree stage's repair alone added 1,810 in func and
the shift hold repair 1,284 (runs/cts8.rst).

Clock tree
----------

The own clock check on the final database with its SPEF, at each corner in a session of its own
(``make checks``; the tree's figures on grt11's placement estimates in brackets):

.. code-block:: text

   slow  clk_core  4,057 sinks, 625 buffers and inverters
                   insertion 309.6 to 381.7 ps, mean 334.8   (334.6 to 370.2)   limit 300
                   skew 72.1 ps                             (35.6)             limit 50
                   gated TX branch   2,374 sinks  309.6 to 351.4 ps  skew 41.8
                   always-on branch  1,683 sinks  327.0 to 381.7 ps  skew 54.7
                   latest sink u_aon/u_csr.coef[79]
         clk_dac   insertion 316.9 to 324.7 ps, skew 7.7, mean -14.0 ps from clk_core's
         clk_reg   insertion 338.5 to 342.9 ps, skew 4.4, mean +5.6 ps from clk_core's
   fast  clk_core  insertion 186.4 to 246.8 ps, skew 60.4 ps
         clk_dac   mean -14.3 ps from clk_core's, skew 6.8; clk_reg -5.3, skew 3.3: pass

The check fails at SS on clk_core's insertion (known, and listed since cts8) and on its skew,
which the routed wires took from 35.6 ps on placement estimates to 72.1 ps, most of it on the
always-on branch; at FF on the skew alone. clk_dac and clk_reg keep to clk_core's mean but
exceed the 300 ps bound as clk_core does. The row clock_tree_targets of signoff/pending
carries these figures. Sign-off's own clock items pass: clk_core's port skew is 23.7 ps of
55.6 at SS, the shift clock's 48.7 ps of 500, and clock pin slew 21.4 ps of 60 at TT.

Netlist simulations and own checks
----------------------------------

``make sims`` on the final netlist (records in runs/sims-clean12.rst): XRESET, SCAN (12 chains
flushed) and POWER pass. ``make -k checks`` on the final database (runs/checks.rst): the
utilisation (52.5% at the floorplan), domain, SLVT (16 of 57,752 cells), floorplan, bump and UPF
checks pass; the clock check fails as above.
