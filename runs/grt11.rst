grt11: the flow of f3fa84b from RTL to global route, timing met before detailed routing
=========================================================================================

A clone of f3fa84b, built from an empty build folder with ``make grt NUM_CORES=8`` (synthesis
of the RTL of 0076249, scan swap, floorplan and grid, placement with port buffers and scan
stitching, cts8's clock tree, shift hold repair, repair on a first global route, and the
global route that detailed routing follows). It ran in 45.5 minutes, beside other jobs on the
machine. This is the first run of the flow with all of this session's stage changes in place,
and the first since route6 to reach global route with setup and hold met.

grt10, the same flow before 2360f01, stopped at its first global route with 9 overflows under
banks 6 and 7 (runs/cts8.rst). With M4 to M7 at a 15% capacity reduction the placer, which
reads the same settings, spread the design differently, and both global routes ended without
overflow:

.. code-block:: text

   first global route (repair step)   0 overflow   wirelength 695,780 um   9 extra rounds
   final global route                 0 overflow   wirelength 697,148 um
   layer usage, final: M2 22.6%, M3 18.0%, M4 12.4%, M5 8.5%, M6 21.9%, M7 3.2%
   (grt9, stock tree and 25% everywhere: 778,063 um at the first global route)

Timing, in ps, from the flow's reports (SS setup, worst of SS and FF hold):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - step
     - setup
     - hold
     - hold buffers
   * - clock tree, after its repair
     - +5.5
     - --
     - 786 (func)
   * - shift hold repair
     - --
     - --
     - 27 (shift)
   * - first global route, before repair
     - -14.2
     - -5.2
     - --
   * - final global route, after its repair
     - +3.7
     - +9.5
     - 83 and 3 more

On grt9's database (stock tree, flow of b0aa454) the first global route read -302.1 ps of
setup and -131.4 ps of hold, and the final one -79.2 ps and +6.5 ps. Repair to 80% of the
slew limit fixed 126 nets at the first global route (184 buffers) and 60 at the last (91).

The own clock check on the shift hold repair's database (placement estimates):

.. code-block:: text

   slow: clk_core insertion 334.6 to 370.2 ps, mean 351.7, skew 35.6 ps: FAIL (insertion)
         clk_dac mean 353.9 (+2.2 from clk_core's), skew 11.2; clk_reg mean 365.6 (+13.9), skew 3.2
   fast: clk_core insertion 201.8 to 236.0 ps, skew 34.2 ps; clk_dac -5.6, clk_reg -0.6: PASS

Step times (seconds, ``genElapsedTime``): synthesis 99, floorplan and grid 74, global
placement 435, resizing 49, detailed placement 149, clock tree 417, global route with its
repair 601; the shift hold repair and the first global-route repair, which report no time of
their own, took about 15 minutes together.

Detailed routing of this database (``make route`` target of the flow, eight threads) then ran
in 62.8 minutes at 28.2 GB and ended with 0 violations after five rounds (10,298, 1,953, 1,369,
125 and 49 violations after the first four; route6: 11,144 after the first and 23 left to its
later rounds), with 598,236 um of wire (route6: 657,553 um) and no antenna violation.

Not run here: timing on the routed database, the ECO stage, the final stage and sign-off.
