grt4: e33a15d through the tree; global routing overflows on M6
===============================================================

place4's database (e33a15d) through the clock tree and the shift-mode
hold pass, then flow/route_repair.tcl, which routes it before repairing.
NUM_CORES 8: 2 min 17 s for the tree and its repair, 1 min 10 s for the
shift pass, 18 min for the global route, which then stopped.

.. code-block:: text

   Timing cts_after_repair: slow  setup clk_core  10.1  u_tx/u_ldpc_ctrl.step_count[3] -> u_tx/u_ldpc_ctrl.step_count[7]
   Timing cts_after_repair: fast  hold  clk_core   9.0  u_aon/g_bank[2].u_bank.sram_write -> .../u_macro/we_in
   [INFO RSZ-0032] Inserted 1955 hold buffers.                    (func, both corners)
   [INFO RSZ-0046] Found 462 endpoints with hold violations.      (shift, scan_en free)
   [INFO RSZ-0032] Inserted 1357 hold buffers.
   Timing shift_after_repair: fast  hold  clk_shift   7.6  u_aon/u_csr.staging[7] -> g_bank[8]/u_macro/wd_in[7]
   check_domains: 4_cts.odb: 66089 cells, 40320 of them logic in the TX region  PASS
   ---- route_repair.tcl, global route ----
   M6             1050124        242211           23.06%             2 /  0 / 293
   Total          6776147       1171999           17.30%             4 /  3 / 301
   [ERROR GRT-0116] Global routing finished with congestion.

After the tree the design met setup (+10.1 ps) and hold (+9.0 ps func,
+7.6 ps shift) on placement parasitics, with 3,312 hold buffers (7,264
um2 of cells). Global routing, which grt1 and grt3 had finished without
overflow on the earlier RTL, left 301 overflows after its 30 extra
iterations, 293 of them on M6. Clock nets are routed on M5 to M7 here
(MIN_CLK_ROUTING_LAYER = M5), so every horizontal clock wire must use M6,
beside the M6 straps of the grid and the long east-west nets of the bank
row.

A global route of the same database with MIN_CLK_ROUTING_LAYER = M4 on
the command line gave the same figures to the last track (301 overflows,
293 on M6), because the flow sources the routing-layer settings
(FASTROUTE_TCL) at the floorplan and keeps them in the database: that
try did not test the clock layers. place3, whose floorplan predates the
M5 setting, routed without overflow (grt1). The next run should restore
M4 as the lowest clock layer, or give the clock tree M4 and M6 both for
its horizontal wires, from the floorplan on; detailed routing, fill, GDS
and the full sign-off were not reached.
