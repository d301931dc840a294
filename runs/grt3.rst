grt3: repair on global-route parasitics, then a fresh global route
===================================================================

flow/route_repair.tcl as committed in 371278d, started from grt1's
database with its global routes (TXE_REPAIR_FROM), then the grt stage's
own global route with new pin access. NUM_CORES 8: 5 min for the repair
stage, 9 min 34 s for the global route.

.. code-block:: text

   Timing route_repair_before: slow setup clk_core -1269.5   (grt1's routes)
   [INFO RSZ-0048] Inserted 12 buffers in 8 nets.                repair_clock_nets
   [INFO RSZ-0038] Inserted 365 buffers in 233 nets.             repair_design
     final | 105 | 1030 | 107 | ... |  -63.632 | ... | 2 | u_aon/u_gen_bist.fail[1]
   [INFO RSZ-0032] Inserted 457 hold buffers.
   max displacement           36.0 u                             legalised
   ---- grt stage, routed afresh ----
   Total          6776492       1157122           17.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 776341 um
   Timing grt: slow  setup clk_core  -398.4  u_aon/u_csr.staging[214] -> u_aon/u_csr.stage_read[22]
   Timing grt: fast  hold  clk_core  -137.6  u_aon/u_csr.staging[53] -> u_aon/u_csr.staging[128]/SI
   setup wns -398.4 tns -11079.0
   hold  wns -137.6 tns -4957.9

The repair took setup from -1,269 to -64 ps on the routes it was given,
but the fresh global route laid the repaired long nets differently again,
and the figures went back to -398 ps setup and -138 ps hold. Every miss
left is on the staging register: its 256 flip-flops sit along the bank
row beside the write-data pins they drive, and the same bits run back
to the read-back mux in the CSR and into the nine BIST comparators, in
one cycle, across about 370 um. The clock leaves under the bank row are
the late ones, so scan links between staging bits miss hold too.

This does not converge by repair: routing decides these wires, and each
route lays them differently. Detailed routing was not started. The
staging register's reach is the design's, so the change proposed is in
the RTL: a registered copy of the staging word in each bank's channel
(the write data and the BIST compare read it there), and the read-back
taken from one copy through a registered 32-bit select, so that no
single-cycle path crosses the bank row.

=====================  ==========  ==========  ==========
figure                 grt1        grt3 rep.   grt3
=====================  ==========  ==========  ==========
setup WNS SS           -1,269.5    -63.6       -398.4
setup TNS              -37,995.7   --          -11,079.0
hold WNS               -199.5      +10.0       -137.6
overflow               0           --          0
wire length            790,827     --          776,341
cell area (um2)        7,310       7,458       7,458
=====================  ==========  ==========  ==========

Read on grt3's routes with other constraints as well: in shift (scan_en
free, constraints/flow_shift.sdc) hold is -74.7 ps at SS and -137.6 ps at
FF, on the same staging scan link; setup has 4.86 ns to spare. clk_core's
insertion at SS is 358 to 601 ps (mean 404), against 406 to 518 ps after
the tree: one leaf in the channel between banks 6 and 7 is 200 ps late.
The domain check passes on grt3 (67,403 cells, 40,827 of them logic in
the TX region), and 726 of 60,569 cells are SLVT (1.2%).

A last try repaired grt3's own routes and rerouted only the changed nets
(global_route -start_incremental and -end_incremental around the repair,
in a separate session). It stopped in repair_timing:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net14638. ...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (250, 60) usage=65535 limit=3300

so the flow was left at grt3, with no detailed routing, fill or GDS.
