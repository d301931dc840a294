base-fold: the folded RTL's first routed run
============================================

Release 2.0 starts from release 1.4's function with ECO 1 and ECO 2 in the RTL. This run took
that RTL at 99981e6 through the flow of release 1.1 to detailed routing (``make route
NUM_CORES=10``, then 12 after a restart), without the ECO stage and without spare cells, to
measure where the power goes before the power revision (the plan, Power). Release 1.4's own
database was not kept, so this run stands in for its power report.

Detailed routing was stopped once by the kernel's out-of-memory killer, 38 minutes in, while a
second detailed route ran beside it (28.9 GB and about 22 GB of the machine's 47 GB); it was
restarted alone from 5_1_grt.odb and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis to placement
     - 594
   * - clock tree, shift hold and route repair
     - 302 (tree) and the two repairs
   * - global route
     - 449
   * - detailed route (second attempt)
     - 1,981
   * - fill
     - 15

Timing from the flow's own reports (flow/report_timing.tcl, global-route parasitics): setup at
SS +3.5 ps (u_aon/u_rstsync_tx to precoder 0's look-ahead registers), hold +30.8 ps at SS and
+5.5 ps at FF (scan links in the CSR coefficients); shift hold +10.1 ps at FF after its repair.
The ECO stage, which closes the last paths on extracted parasitics in every release, did not
run here.

``signoff run`` with a copy of signoff/txe.toml pointed at 5_route.odb, ``--only power,ir``:

::

    PASS  power        5 of 5 items passed, 219 s
    PASS  ir           3 of 3 items passed, 424 s
    drop/VDD      1.2289 % (at most 2.4), 8.6 mV at clkbuf_split_1
    drop/VDD_TX   2.1043 % (at most 2.4), 14.7 mV at u_tx/u_fbuf_ctrl.u_buffer1.u_macro
    drop/VSS      2.1716 % (at most 2.4), 15.2 mV at clkbuf_split_10
    figures: power_mw=64.861

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - group
     - base-fold
     - release 1.4 (release-1.4)
   * - clock network
     - 6.374
     - about 6.5
   * - sequential
     - 5.260
     -
   * - combinational
     - 6.295
     -
   * - macros
     - 46.932
     - about 46.9
   * - leakage (within the groups)
     - 1.472
     - 1.472
   * - total
     - 64.861
     - 64.989

The power by unit (``make power-units`` on the check's instances.tsv) and the register
activity are in the plan's Power section. Each frame buffer takes 4.98 mW and each bank 4.08 to
4.13 mW (1.43 mW of it added by power.macro_mw).
