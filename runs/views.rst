views: the hand-off views and their checks
==========================================

``make views`` (views.mk, scripts/views/) writes the GDS, abstract, netlist, parasitics, timing
models and constraints views into build/views and checks each one as it is written
(doc/handoff.rst). It was first tried on databases before routing, then run whole on the final
database. Every check was also run once on a copy of its view with a fault planted, and
failed.

The signed database of release 1.1: clean15
-------------------------------------------

``make -j3 views`` at 80d14e1, in the clean run's clone (runs/clean15.rst), on the final
database and GDS that the sign-off run signoff-clean15 passed, started after the run's own
checks, beside the release run; 10 min 6 s (two threads a job, three jobs at a time; each
timing model in a session of its own with one corner loaded). These are the hand-off views of
release 1.1:

.. code-block:: text

   eco/6_final.odb  130,789,533 bytes  md5 2c354b2926594a6c1f3beff796957bac
   eco/6_final.gds   90,078,256 bytes  md5 10121ec33d4efc110a0dff6d53e33862

Every check passed. Lines from the logs:

.. code-block:: text

   check_netlist: 262 ports (3 supplies), 57820 cells, 141505 without signal pins left out
   check_netlist: supply pins by rail: VDD 17882 VSS 57820 VDD_TX 39938
   check_lef: 262 pins (3 supplies), size 504.198 x 127.440 um, obstructions on LVTN LVTP
              M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   check_gds: top ['txe'], extent (0,0;504.198,127.44), outline 504.198 x 127.44 um,
              155 cells, 113 masters of the netlist, empty: fakeram7_256x256, fakeregfile_128x64
   spef: 60371 nets, written for slow, fast
   check_spef: slow and fast: 60373 signal nets in the netlist, 0 unannotated and 0 partially
              unannotated drivers of signal nets with loads, 2 drivers without a load
   check_sdc: txe_func.sdc 31144 lines as written by the timer, 506 port delays, 15 exceptions
              and case settings; txe_txoff.sdc 31145, 506, 16; txe_shift.sdc 3103, 504, 5
   check_lib: txe_func_slow.lib: 259 signal pins, supplies VSS, VDD, VDD_TX; arcs
              {min clock tree path} 3 {max clock tree path} 3 combinational 7
              {Reg Clk to Q} 127 hold 124 setup 127
   check_lib: txe_shift_slow.lib: {Reg Clk to Q} 381 hold 369 setup 369
   check_lib: clock-to-output tables against the design: differences up to 0.9 ps (fast) and
              1.9 ps (slow), 12% and 15% of the allowed

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - view
     - bytes
   * - txe.gds
     - 90,078,256
   * - txe.lef
     - 46,963
   * - txe.v
     - 10,365,461
   * - txe_slow.spef, txe_fast.spef
     - 94,024,337 each
   * - txe_func.sdc, txe_txoff.sdc, txe_shift.sdc
     - 7,527; 7,690; 2,805
   * - txe_func_slow.lib, txe_func_fast.lib
     - 223,399; 222,880
   * - txe_txoff_slow.lib, txe_txoff_fast.lib
     - 208,452; 207,964
   * - txe_shift_slow.lib, txe_shift_fast.lib
     - 590,173; 588,683

The clean run clean13 (not a release)
-------------------------------------

``make -j3 views`` at 292b775, in the clean run's clone (runs/clean13.rst), on the final
database and GDS that signoff-clean13 passed, started when that run had ended, beside the
netlist simulations, the own checks and a release run; 4 min 5 s:

.. code-block:: text

   eco/6_final.odb  130,790,083 bytes  md5 059b6675fb08575bef36d5daff428a8c
   eco/6_final.gds   90,077,524 bytes  md5 094e6dd151eb30587c8e4fb8be1c8f49

Every view's check passed (netlist 57,820 cells, supply pins VDD 17,882, VSS 57,820, VDD_TX
39,938; LEF, GDS, SPEF at slow and fast with no unannotated driver, SDC per mode, Liberty per
mode and corner). These views are not handed off: the own UPF check fails on this database,
since upf/txe.upf does not name the SLVT clamp that the ECO repair put in.

The signed database of release 1.0: clean12
-------------------------------------------

``make -j3 views`` at 199c611, in the clean run's clone (runs/clean12.rst), on the final
database and GDS that the sign-off run signoff-clean12 passed, started as soon as that run had
ended, beside the release run, the netlist simulations and the own checks; 6 min 33 s (two
threads a job, three jobs at a time; each timing model in a session of its own with one
corner loaded):

.. code-block:: text

   eco/6_final.odb  130,578,848 bytes  md5 275b535e2c636ea745fd68dfdf73ceab
   eco/6_final.gds   89,810,204 bytes  md5 a68f6ffee1ced3ffa47ae79255b52cbc

Every check passed. Lines from the logs:

.. code-block:: text

   check_netlist: 262 ports (3 supplies), 57763 cells, 141571 without signal pins left out
   check_netlist: supply pins by rail: VDD 17914 VSS 57763 VDD_TX 39849
   check_lef: 262 pins (3 supplies), size 504.198 x 127.440 um, obstructions on LVTN LVTP
              M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   check_gds: top ['txe'], extent (0,0;504.198,127.44), outline 504.198 x 127.44 um,
              155 cells, 113 masters of the netlist, empty: fakeram7_256x256, fakeregfile_128x64
   spef: 60314 nets, written for slow, fast
   check_spef: slow and fast: 60316 signal nets in the netlist, 0 unannotated and 0 partially
              unannotated drivers of signal nets with loads, 2 drivers without a load
   check_sdc: txe_func.sdc 31144 lines as written by the timer, 506 port delays, 15 exceptions
              and case settings; txe_txoff.sdc 31145, 506, 16; txe_shift.sdc 3103, 504, 5
   check_lib: txe_func_slow.lib: 259 signal pins, supplies VSS, VDD, VDD_TX; arcs
              {min clock tree path} 3 {max clock tree path} 3 combinational 7
              {Reg Clk to Q} 127 hold 124 setup 127
   check_lib: txe_shift_slow.lib: {Reg Clk to Q} 381 hold 369 setup 369
   check_lib: clock-to-output tables against the design: differences up to 0.9 ps (fast) and
              1.9 ps (slow), 11% and 13% of the allowed

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - view
     - bytes
   * - txe.gds
     - 89,810,204
   * - txe.lef
     - 46,963
   * - txe.v
     - 10,359,327
   * - txe_slow.spef, txe_fast.spef
     - 93,458,937 each
   * - txe_func.sdc, txe_txoff.sdc, txe_shift.sdc
     - 7,514; 7,677; 2,798
   * - txe_func_slow.lib, txe_func_fast.lib
     - 223,618; 223,089
   * - txe_txoff_slow.lib, txe_txoff_fast.lib
     - 208,670; 208,174
   * - txe_shift_slow.lib, txe_shift_fast.lib
     - 590,821; 589,304

The views are build results and are not committed; ``make signoff`` followed by ``make views``
rebuilds them. The UPF (upf/txe.upf, held to this database by the UPF check of
runs/checks.rst) and the pin order (doc/integration.rst) are handed off beside them.

Earlier: views of route6's final database
-----------------------------------------

The databases came from the run of grt6 and route6 (runs/grt6.rst, runs/route6.rst): its
placed, tree and routed stages, and the final database of the flow variant ``eco`` that the
final stage with the flow scripts of b75774c wrote.

The whole target on the final database
--------------------------------------

The final database and GDS of route6 were copied first, since the run's folder is rewritten
when the final stage runs again, and the target was run on the copies with the scripts of
17f70af:

.. code-block:: text

   make views VIEWS_DB=build/views/input/6_final.odb VIEWS_GDS=build/views/input/6_final.gds
   6_final.odb  135,332,419 bytes  md5 9b93b6a8f0322f0d03644cc569874849
   6_final.gds   94,157,548 bytes  md5 f25d8ac0c8e8d556593a2cc02f2e47ab
   real 17m53.5s (one job at a time, two threads a job)

Every check passed. Lines from the logs:

.. code-block:: text

   check_netlist: 262 ports (3 supplies), 60276 cells, 141284 without signal pins left out
   check_netlist: supply pins by rail: VDD 19738 VSS 60276 VDD_TX 40538
   check_lef: 262 pins (3 supplies), size 504.198 x 127.440 um, obstructions on LVTN LVTP
              M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   check_gds: top ['txe'], extent (0,0;504.198,127.44), outline 504.198 x 127.44 um,
              183 cells, 141 masters of the netlist, empty: fakeram7_256x256, fakeregfile_128x64
   spef: 62539 nets, written for slow, fast
   check_spef: slow: 0 unannotated drivers of signal nets with loads
   check_spef: slow: 0 partially unannotated drivers of signal nets with loads
   check_spef: slow: 290 drivers without a load, and so without a wire
   check_sdc: txe_func.sdc: 31144 lines as written by the timer, 506 port delays,
              15 exceptions and case settings
   lib: 536 output tables moved by the block's own output wire, the widest 35.61 fF (scan_out[4])
   check_lib: txe_func_slow.lib: 259 signal pins, supplies VSS, VDD, VDD_TX; arcs
              {min clock tree path} 3 {max clock tree path} 3 combinational 7
              {Reg Clk to Q} 127 hold 124 setup 127
   check_lib: 252 ports timed in the design
   check_lib: 254 clock-to-output tables against the design, differences up to 4.8 ps,
              47% of the allowed

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - view
     - size
     - check
   * - txe.gds
     - 94.2 MB
     - one top cell, inside the outline; only the two SRAMs empty
   * - txe.lef
     - 47 kB
     - 262 pins (259 signal, 3 supply) equal to the netlist's ports and the database's pins
   * - txe.v
     - 10.5 MB
     - 60,276 cells; 40,538 supply pins on VDD_TX, 19,738 on VDD
   * - txe_slow.spef, txe_fast.spef
     - 101.9 MB each
     - 62,539 nets; every signal net with a load annotated; 290 drivers without a load
   * - txe_func.sdc, txe_txoff.sdc, txe_shift.sdc
     - 7.5, 7.7, 2.0 kB
     - the same constraints as the project's files (31,144, 31,145 and 797 lines as written by
       the timer)
   * - six models
     - 208 to 465 kB
     - func: 252 timed ports, 254 tables within 4.8 ps (SS) and 2.2 ps (FF); txoff: 244 and
       240; shift: 171 and 242

The func model at SS gives ``dac_sym[0]`` a clock-to-output of 367.9 ps at 1.44 fF and the FF
model 200.1 ps; ``pcs_data[0]`` needs 154.5 ps of hold at SS. Both count from the clock pin,
so they include the tree's insertion delay (clk_core 500 to 547 ps at SS by the
``max_clock_tree_path`` arc).

Trials before routing, and what they changed
--------------------------------------------

The scripts were first run on 3_place and twice on 4_cts (after the tree with 59,585 cells,
and after the repair on global-route parasitics with 60,175 cells, which replaced it), with
``VIEWS_PARASITICS=placement``: the constraints and models then rest on placement estimates,
and no SPEF or GDS is made. A SPEF step on 4_cts stops as it should::

   [WARNING RCX-0107] Nothing is extracted out of 61851 nets!
   spef: cannot run: extraction found no routed net in .../4_cts.odb

The netlist, LEF, SDC and six models passed on all three. Before the final database existed,
the target also ran on the routed 5_route.odb of the base variant. These runs changed the
scripts as follows.

- SDC check. The two ``write_sdc`` outputs were first compared line by line; on 3_place four
  lines differed, the SRAM derates, which the writer gives in a different order in each
  session. They are now compared as sorted lists.
- Model check. It first asked only that each fast clock-to-output be faster than the slow one.
  A fast model made with both corners loaded still passed that, at up to 1.00 of the slow one,
  since it carries the slow clock-to-output with the fast load slope. The check now holds every
  clock-to-output table, at its smallest load, to the design's own latest arrival from a
  register at that load, with the clock ports undriven and no derates. The model maker builds
  each table from the output driver's own table, and the difference seen is 6.0 ps at most
  (about 1.5%), so 5 ps or 3% is allowed.
- Parasitics check on 5_route. With ``sta::set_path_divider |`` around ``read_spef``, as the
  database needs, 56,817 drivers were unannotated: the netlist linked from Verilog escapes the
  slash in a flat name, so the SPEF is read there as it is. Then 290 drivers stayed
  unannotated, two unused inputs (``reg_addr[0]``, ``reg_addr[1]``) and the outputs of the
  dummy clock loads, whose nets reach nothing and have no wire; they are now counted apart.
- Output tables. On 5_route the model check failed on 86 of 254 tables, up to 112.6 ps,
  always with the model faster (``reg_rdata[31] ^: model 348.0 ps, design 386.3 ps``). The
  model maker's tables run over the whole net's capacitance, so the block's own output wire
  (13.0 fF on ``reg_rdata[31]``, whose last hold buffer stands 49 um from the pin, and up to
  35.6 fF on ``scan_out[4]``) is lost to a parent, which sees only its own load. lib.tcl now
  evaluates each table again at the block's wire plus the parent's load; the same tables then
  agree within 4.8 ps.
- Loads. The model is made from constraints without ``set_load``, and the check sets its loads
  before reading the SPEF, since a load changed after the SPEF is read is timed wrongly. On
  5_route this changed no figure.

Each check seen to fail
-----------------------

Each check was run alone (``make view-check VIEW_CHECK=... VIEWS=<copy>``) on a copy of a final
view with one fault planted, against the copied final database. The three model faults were
made by copies of lib.tcl changed in one place each: both corners loaded with
``write_timing_model -scene``, the mode's view read with its ``set_driving_cell``, and the block's
output wire set to zero.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - fault
     - what the check printed
     - result
   * - netlist: one VDD_TX cell moved to VDD
     - ``clkbuf_3_0_0_clk_tx/VDD on VDD, database VDD_TX``
     - FAIL, 1 difference
   * - LEF: SIZE 2 nm narrower, pin scan_out[11] removed
     - ``size 504.196 x 127.440, die 504.198 x 127.440``; ``port scan_out[11] of the netlist
       has no pin``
     - FAIL, 2
   * - GDS: the kit's RVT standard-cell library as txe.gds
     - ``212 top cells (...), not txe alone``; ``master AND2x2_ASAP7_75t_L has no cell``
     - FAIL, 90
   * - SPEF: the net of reg_rdata[31] removed
     - ``1 unannotated drivers of signal nets with loads``, ``hold14201/Y``
     - FAIL
   * - SDC: DAC output budget changed from 690 to 650 ps
     - ``only in the project: set_output_delay 690.0000 ... [get_ports {dac_sym[0]}]``
     - FAIL, 80 lines
   * - model: pcs_valid's arcs removed
     - ``pcs_valid is timed in the design but has no arc``
     - FAIL, 1
   * - FF model made with both corners loaded
     - ``pcs_ready ^: model 849.3 ps, design 508.3 ps``; up to 341.0 ps off
     - FAIL, 254 tables
   * - FF model made with the driving cells
     - ``pmc_tx_idle ^: model 192.7 ps, design 175.0 ps``; up to 24.0 ps off
     - FAIL, 254 tables
   * - SS model with the tables over the whole net
     - ``reg_ack ^: model 324.8 ps, design 351.8 ps``; up to 112.6 ps off
     - FAIL, 86 tables

What is open
------------

- Both SPEF files are the same extraction, since the kit has one rule set; sign-off's corners
  take it the same way.
- The SRAMs are empty in the GDS and have no supply pins in their Liberty files; OpenSTA warns
  about their VDD and VSS connections in the netlist (STA-0201).
- No parent level exists, so no tool has yet read these views as a macro. The checks read each
  view back with OpenROAD, OpenSTA and KLayout only.
- The first final database of the run (the final stage at 8182591, whose ECO stage dropped
  the router's patches) passed the same checks with the same figures; its views were replaced
  by those above.

The whole target on eco8's final database
-----------------------------------------

``make views`` at 277b0e5 on copies of eco8's final database and GDS (the database that the
whole sign-off run signoff-eco8 judged), two threads a job:

.. code-block:: text

   make views VIEWS=<cache>/views8/out VIEWS_DB=<cache>/views8/input/6_final.odb VIEWS_GDS=<cache>/views8/input/6_final.gds
   6_final.odb  md5 d643c8bcca4a9c67a638c98494174936
   6_final.gds  md5 ef25540c23fd34893e6182d438772c0d
   real 16m23.2s

   check_netlist: 262 ports (3 supplies), 61226 cells, 141287 without signal pins left out
   check_netlist: supply pins by rail: VDD 20547 VSS 61226 VDD_TX 40679
   check_lef: 262 pins (3 supplies), size 504.198 x 127.440 um
   spef: 63489 nets, written for slow, fast
   check_spef: slow: 0 unannotated drivers of signal nets with loads; 290 drivers without a load
   check_netlist, check_lef, check_gds, check_spef (slow, fast), check_sdc (func, txoff,
   shift), check_lib (six mode and corner views, and the three comparisons): PASS

Every check passed on eco8's views. The planted faults were not run again on these views.
