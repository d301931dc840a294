eco7: the ECO stage on route6's routed database, both rounds
=============================================================

The ECO stage (flow/eco.tcl, the Makefile's ``eco`` recipe) on route6's routed and filled
database (``5_route.odb`` of route6: RTL of 1f209fd, built from 1a2e339 with the flow of
b301f81), eight threads, alone on the machine but for a CI rehearsal at low priority during
the functional round's routing. What changed against eco6 (runs/eco6.rst):

- The shift constraints carry the functional mode's multicycle path from the staging register
  to the banks' write data (constraints/shift.sdc), with its proof (``make check-shift-write``):
  scan enable holds every bank's write enable low, so no bank samples ``wd_in`` in shift. The
  shift round's hold repair therefore no longer strings hold buffers on the staging register's
  output, which in eco6 lay on the register's own feedback loop and cost 266.1 ps of setup.
- Port buffers after the six scan-out clamps (flow/port_buffers.tcl), and clock leaves over
  70 ps at SS split (flow/clock_split.tcl).
- The VSS grid: joins across the TX region's north edge on M9 and extra VSS straps on M8 and M9
  (flow/vss_bridge.tcl, flow/vss_straps.tcl), both power-only layers, so no signal route meets
  them.
- Setup repair keeps the buffers it finds (``-skip_buffer_removal``), so the functional round
  does not take out the shift round's hold buffers.

The shift round ran at b0aa06b. Its timing report crashed at the end (the round's script had
been edited while the round ran; OpenROAD reads a top-level script as it goes), after the
database and the extraction were written, so its figures below are complete but the make
recipe stopped; the functional round was then run by hand with the recipe's own command. Its
first start split frame buffer 0's leaf a second time by position, which left both 25 fF macro
clock pins on one buffer; it was stopped before routing, flow/clock_split.tcl now gives each
macro clock pin a buffer of its own (c603ce7), and the round ran again from the shift round's
database.

.. code-block:: text

   eco_shift (b0aa06b), input route6 5_route.odb
     VSS bridge: 3 M8 straps joined across the east edge, 30 M9 straps across the north edge
     before (flow_shift.sdc, OpenRCX, both corners):
       slow  hold  clk_shift   -17.0  u_aon/u_outstage.echo_sym[24] -> echo_sym[24]
       fast  hold  clk_shift   -42.4  u_aon/u_regif.hold_address[5] -> u_aon/u_regif.access_address[5]/D
       setup wns 4919.9   hold wns -42.4 tns -2366.4  (route6 at eco6: -56.5, -3651.7)
     port buffers: 6 output ports buffered (scan_out[0] to [5], after u_aon/u_clamp.g_bit[57] to [62])
     clock split: clknet_leaf_50_clk_tx (98.2 ps at SS, 19 sinks): 10 sinks to a new buffer
     repair_design: 112 slew violations, 62 buffers;  repair_timing -hold: 333 endpoints, 657 buffers
     728 new or resized cells; wires of 62,539 nets removed and routed again from the guides
     detailed route: 16,199 -> 0 violations in ten iterations, 58 min 6 s, peak 29.4 GB
     after: slow hold +15.5, fast hold -2.5 (u_tx/g_slice[0] chain[7] -> sums[24]/SI), tns -6.7
     round: 66 min

   eco_func (c603ce7), input the shift round's database
     VSS straps: 5 M8 straps with 270 via arrays, 58 M9 straps with 638 via arrays
     before (flow.sdc):
       slow  setup clk_core   -17.2  u_aon/g_bank[2]...u_macro/rd_out[31] -> u_aon/u_gen_bist.g_compare[2].mismatch_seen/D
       fast  hold  clk_core    -8.8  pmc_tx_rst_n -> u_aon/u_rstsync_tx.first_stage/D
       (the staging register's loop, -266.1 ps in eco6, is not among the misses)
     clock split: clknet_leaf_50_clk_tx_split (99.4 ps at SS): frame buffer 0's wclk and rclk
       each to a buffer of its own
     repair_design: 60 slew violations, 11 buffers; setup: 1 endpoint, 1 cell swapped to a faster
     threshold voltage (-17.2 -> +5.5 ps); hold: 38 endpoints, 37 buffers (-8.8 -> +10.0 ps)
     51 new or resized cells; wires of 63,265 nets removed and routed again
     detailed route: 16,225 -> 0 violations in eleven iterations, 57 min 31 s, peak 30.0 GB;
       wire length 654,499 um, 644,831 vias
     after (flow.sdc, OpenRCX, both corners):
       slow  setup clk_core     8.5  u_aon/g_bank[1]...u_macro/rd_out[53] -> u_aon/u_gen_bist.g_compare[1].mismatch_seen/D
       slow  setup clk_dac    155.5;  clk_reg 4681.1
       fast  hold  clk_core     6.9  u_tx/u_framer.block[14] -> u_tx/u_framer.block[11]/SI
       fast  hold  clk_dac     10.7;  clk_reg 10.9
     round: 66 min

The final stage (``do-finish`` and ``do-gds`` of the flow variant ``eco``, 4 min 33 s) then
filled, extracted and streamed the result, and the whole sign-off run signoff-eco7
(``signoff run signoff/txe.toml -j 8 --record`` at c603ce7, 21 min 27 s) judged it:

.. code-block:: text

   SIGNOFF FAIL txe (not signed off): 26 passed; failed: slack, electrical; open: clocks
   slack:       every setup, hold and output-hold item passes; it fails only because six pending
                rows name items that pass (setup func/txoff SS, hold func/txoff FF, hold and
                output hold in shift)
                setup SS +8.5 ps (func, txoff), TT +181.2, FF +271.4; shift SS +4,894.7
                hold  SS +24.7, TT +16.9, FF +7.7 (func, txoff); shift FF +1.1
   electrical:  port buffers pass (a pending row names them); slew over 0.32 ns on 81 pins at SS
                (43 at TT, 35 at FF), worst 0.887 ns at u_aon/_15519_/A, the far end of an INVx8's
                net (u_aon/_11999_) that runs 80 um to four loads, 64 fF of wire
   clocks:      clock pin slew at TT 63.6 ps (at most 60) at 5 of 4,242 pins, worst
                u_tx/u_mapper.group_first_codes[4]/CLK, on a leaf of ten flip-flops spread over
                74 um (69.4 ps at SS in the flow's own extraction, under the split's 70 ps)
   ir:          VDD 1.23 %, VDD_TX 2.06 %, VSS 1.90 %, all under 2.4 % (route6: VSS 6.34 %)
   drc, lvs, routing, grid, gatesim, equiv, crossings, mutants, faults: pass
   cells 51,324 logic (61,041 placed with taps), standard-cell area 7,289.0 um2, power 63.43 mW

So the ECO stage closed timing in every mode and corner, the port buffers and the VSS drop;
what stayed open was slew on long routed nets, which repair_design on the routed database did
not mend (it found 60 of them in the functional round and added 11 buffers, timing the new
nets without parasitics), and one clock leaf that the split's limit let through. Both led to a
further round (eco8).
