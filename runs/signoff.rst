signoff-route6: the whole sign-off run on the routed design
===========================================================

``signoff run signoff/txe.toml -j 8 --record`` (signoff 1.6d) at b75774c, on the final
database and GDS of route6 (runs/route6.rst: the RTL of 1f209fd, routed without ECO repair),
every group in func, txoff and shift; 23 min 23 s. It wrote runs/signoff.csv. The verdict:

.. code-block:: text

   SIGNOFF FAIL txe (not signed off): 25 passed; failed: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, record

=========  =====================================================================================
group      checks
=========  =====================================================================================
function   design, bench (15 items), coverage, mutants, gatesim (synthesised and final netlist,
           20 items) pass
logic      size, equiv, rtl, structure, crossings (11 items) pass; frozen N/A
timing     corners, parasitics, sdc, constrained, exceptions pass; slack, clocks, electrical fail
layout     placement, macros, grid, routing, power pass; ir fails; antenna N/A (no rules in the kit)
decks      drc (133 of 663 windows; 73,882 markers in 17 rules that stock blocks break too) and
           lvs pass
project    lock, goals, faults pass; rebuilt, levels, record N/A
=========  =====================================================================================

Failing items, each in signoff/pending with its reason:

.. code-block:: text

   slack:
     setup/func/SS     -21.9 ps  bank 2 rd_out[31] -> u_gen_bist.g_compare[2].mismatch_seen (7 endpoints)
     setup/txoff/SS    -21.9 ps  the same
     hold/func/FF      -21.2 ps  pmc_tx_rst_n -> u_rstsync_tx.first_stage (3 endpoints)
     hold/txoff/FF     -21.2 ps  the same (2 endpoints)
     hold/shift/TT     -25.4 ps  u_csr.staging[129] -> bank 2 wd_in[129] (4 endpoints)
     hold/shift/FF     -54.0 ps  the same path (152 endpoints, 1.789 ns in all)
     output_hold/shift/SS, TT, FF  -29.4, -37.3, -44.3 ps  echo_sym and dac_sym (21, 101, 115 of 127)
   electrical:
     slew/{func,txoff,shift}/SS, TT, FF  248, 108, 86 pins over 0.32 ns, worst 0.89 ns at u_aon/_15519_/A
     port_buffers      scan_out[0] to scan_out[5] driven by their clamps with no buffer
   clocks:
     slew/{func,txoff,shift}/TT  79.3 ps (at most 60) at 12 of 4,242 clock pins, u_tx/g_slice[0]
   ir:
     drop/VSS          6.34 % (at most 2.4), 44.3 mV at frame buffer 0 (30.37, 18.72)

Slack per mode and corner (worst setup and hold to registers, ps):

.. code-block:: text

   setup/func/SS            fail    -21.9 ps  
   hold/func/SS             pass     18.3 ps  
   setup/func/TT            pass    176.5 ps  
   hold/func/TT             pass      9.3 ps  
   setup/func/FF            pass    266.0 ps  
   hold/func/FF             fail    -21.2 ps  
   setup/txoff/SS           fail    -21.9 ps  
   hold/txoff/SS            pass     18.3 ps  
   setup/txoff/TT           pass    176.5 ps  
   hold/txoff/TT            pass      9.3 ps  
   setup/txoff/FF           pass    266.0 ps  
   hold/txoff/FF            fail    -21.2 ps  
   setup/shift/SS           pass   4902.7 ps  
   hold/shift/SS            pass     18.3 ps  
   setup/shift/TT           pass   5135.3 ps  
   hold/shift/TT            fail    -25.4 ps  
   setup/shift/FF           pass   5254.5 ps  
   hold/shift/FF            fail    -54.0 ps  

Other figures of the run: IR drop VDD 1.23 % (8.64 mV), VDD_TX 2.06 % (14.4 mV), VSS 6.34 %;
power 63.36 mW at TT on the workload (macros 46.97 mW as Liberty and power.macro_mw state,
clock 4.75 mW, leakage 1.45 mW); 55,138 cells synthesised; standard-cell area 7,230.1 um2
routed (no fill, decap or tap); core 61,545 um2, die 64,255 um2; wire length 657,554 um;
clock port skew within its bar at every corner (clk_core 22.7 ps of 55.6 at SS).

The first whole run on route6 (at 8182591) read a database written by the ECO stage after
extraction, which drops the router's patches: routing then failed with over 6,000 spacing faults,
drc with 323 M2 corner-spacing markers and lvs with one missing M2 shape. The ECO stage now
writes before it extracts (b75774c), and this run found all three clean.

signoff-route6-open: the same run with signoff/pending
------------------------------------------------------

``signoff run signoff/txe.toml -j 8 --out build/signoff/open`` at 49e9af1, on the same
database and GDS, with every failing item of the first run listed in signoff/pending:

.. code-block:: text

   SIGNOFF OPEN txe (not signed off): 26 passed; open: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels

The record check, which compares the run's main figures with runs/signoff.csv, passes; every
other check gave the same result as in the first run.
