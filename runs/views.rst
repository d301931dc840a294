views: the hand-off views and their checks
==========================================

``make views`` (views.mk, scripts/views/) writes the GDS, abstract, netlist, parasitics, timing
models and constraints views into build/views and checks each one as it is written
(doc/handoff.rst). This record covers the trials on databases before routing, in which each
check was also made to fail once on a changed copy of its view.

Trials before routing
---------------------

The databases came from a full run of the flow at 1a2e339 with the global-route repair
(flow/grt_repair.tcl) and the ECO stage (flow/eco.tcl) that were then in the working tree. The
scripts were tried on three of its stages, each time with ``VIEWS_PARASITICS=placement``, so
that the constraints and timing models rest on placement estimates and no SPEF is written; the
SPEF and GDS views need the routed database and were not built in these trials.

.. code-block:: text

   make view-netlist view-lef view-sdc view-lib VIEWS=build/views/trial-cts \
     VIEWS_DB=<run>/4_cts.odb VIEWS_PARASITICS=placement

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - database
     - views
     - result
   * - 3_place
     - netlist, LEF, SDC, 6 models
     - all checks pass; the first SDC check failed, see below
   * - 4_cts, after the tree (59,585 cells)
     - netlist, LEF, SDC, 6 models
     - all checks pass
   * - 4_cts, after repair on global-route parasitics (60,175 cells)
     - netlist, LEF, SDC, 6 models
     - all checks pass, after the model check was changed, see below

The second 4_cts is the run's 4_cts.odb after the route-repair stage had replaced it. A
SPEF step on it stops as it should::

   [WARNING RCX-0107] Nothing is extracted out of 61851 nets!
   spef: cannot run: extraction found no routed net in .../4_cts.odb

Lines of the checks on the second 4_cts:

.. code-block:: text

   check_netlist: 262 ports (3 supplies), 60175 cells, 6823 without signal pins left out
   check_netlist: supply pins by rail: VDD 19651 VSS 60175 VDD_TX 40524
   check_lef: 262 pins (3 supplies), size 504.198 x 127.440 um, obstructions on LVTN LVTP
              M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   check_sdc: txe_func.sdc: 31144 lines as written by the timer, 506 port delays,
              15 exceptions and case settings
   check_lib: txe_func_slow.lib: 259 signal pins, supplies VSS, VDD, VDD_TX; arcs
              {min clock tree path} 3 {max clock tree path} 3 combinational 7
              {Reg Clk to Q} 127 hold 124 setup 127
   check_lib: 252 ports timed in the design
   check_lib: 254 clock-to-output tables against the design, differences up to 6.0 ps,
              44% of the allowed

What the trials changed
-----------------------

The first SDC check compared the two ``write_sdc`` outputs line by line and failed on 3_place
with four lines, the SRAM derates, which the writer gives in a different order in each session.
The check now compares the lines as sorted lists.

The model check first compared the fast model's clock-to-output with the slow model's and asked
only that it be faster. A fast model made with both corners loaded still passed that (at most
1.00 of the slow one, so only just below it), because its clock-to-output is the slow corner's
with the fast corner's load slope. The check now holds every clock-to-output table, at its
smallest load, to the design's own latest arrival from a register at that load, with the clock
ports undriven and no derates, as the model maker works. On the trials the tables come out up
to 2.6 ps (FF) and 6.0 ps (SS) above the design's arrival, about 1.5% at most, because the model
maker builds each table from the output driver's own table. The check allows 5 ps or 3%,
whichever is larger.

Each check seen to fail
-----------------------

Each check was run alone (``make view-check VIEW_CHECK=... VIEWS=<copy>``) on a copy of a good
view with one fault planted, on the first 4_cts except where noted.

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
     - ``size 504.196 x 127.440, die 504.198 x 127.440``; ``port scan_out[11] of the netlist has no pin``
     - FAIL, 2
   * - SDC: DAC output budget changed from 690 to 650 ps
     - ``only in the project: set_output_delay 690.0000 ... [get_ports {dac_sym[0]}]``
     - FAIL, 80 lines
   * - model: pcs_valid's arcs removed
     - ``pcs_valid is timed in the design but has no arc``
     - FAIL, 1
   * - model made with both corners loaded (fast)
     - ``pcs_ready ^: model 978.1 ps, design 625.7 ps``; up to 352.3 ps off
     - FAIL, 254 tables
   * - model made with the driving cells kept
     - fast: up to 24.9 ps off; slow: up to 67.7 ps off
     - FAIL, 254 tables each
   * - SPEF: placement estimate of 128 nets only (on 3_2_place_iop)
     - ``57711 unannotated drivers of signal nets``, ``256 partially unannotated``
     - FAIL
   * - GDS: the kit's standard-cell library as txe.gds
     - ``212 top cells ..., not txe alone``; ``master AND2x2_ASAP7_75t_L has no cell``
     - FAIL, 57 faults

The two model faults were made with lib.tcl changed in a copy only: the first with
``views_read_libraries $step {slow fast}``, the matching parasitics and ``write_timing_model
-scene $corner``, the second reading the mode's view with its ``set_driving_cell``. The model
with both corners loaded was made on the first 4_cts and checked on the second, which moves
its figures by a few picoseconds at most. The GDS check was run on a scratch copy outside the
views' folder, since no GDS existed yet.

Not done yet
------------

The whole target on the final database: GDS, SPEF with the kit's extraction rules, and the
constraints and models on extracted parasitics.
