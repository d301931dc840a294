grt2: repair on global-route parasitics, legalisation failed
============================================================

The first run of flow/route_repair.tcl on cts2's database: global routing
in the stage itself (7 min), then repair_clock_nets, repair_design and
repair_timing on global-route parasitics, then legalisation with the
domain assignment. NUM_CORES 8, 24 min 35 s. The first attempt stopped
at once, with a floating-point exception in the legaliser's
pointOffMacro, called from repair_clock_nets' buffer insertion in a
session where the legaliser had not yet run; a detailed_placement ahead
of the repairs mended that.

.. code-block:: text

   Timing route_repair_before: slow  setup clk_core  -1092.4  u_aon/u_csr.staging[255] -> u_aon/u_csr.stage_read[31]
   [INFO RSZ-0058] Using max wire length 151um.
   [INFO RSZ-0048] Inserted 10 buffers in 6 nets.               (repair_clock_nets)
   [INFO RSZ-0034] Found 242 slew violations.
   [INFO RSZ-0038] Inserted 380 buffers in 242 nets.            (repair_design)
   [INFO RSZ-0094] Found 122 endpoints with setup violations.
        0* | ... | -274.790 | ... | 122 | u_aon/u_csr.stage_read[31]
     final | 106 | 1210 | 108 | ... |    0.145 | ... |   0 | u_aon/u_gen_bist.fail[0]
   [INFO RSZ-0032] Inserted 572 hold buffers.                   (hold from -90.4 to +10.0)
   [INFO DPL-0035]  u_aon/wire15841 ...
   [ERROR DPL-0036] Detailed placement failed.

The repair itself worked: slew repair alone took setup from -1,092 to
-275 ps, and setup and hold then closed on global-route parasitics. The
remaining misses were all on the staging register's fanout across the
bank row, into the bank BIST comparators (u_aon/u_gen_bist.fail) and the
staging read-back (u_aon/u_csr.stage_read). The repeaters that
repair_design put on those nets lay over the banks, further from a
channel than the legaliser reaches by default (500 sites, 100 rows), so
legalisation failed and the repaired database was lost.

Fix: the stage writes the repaired database before legalising, and
legalises with a reach of 2,000 sites and 300 rows; it can also start
from a database that already carries its global routes (grt1's), which
saves the 7 minutes of routing (grt3).
