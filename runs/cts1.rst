cts1: first clock tree, dummy loads outside the TX region
=========================================================

The clock tree on place3's database, with the hooks of this stage:
clock wires estimated on M5, a BUFx12 tree (LVT), the 13 SRAM clock pins
taken off before the tree and hung on the nearest register leaf after
it, the constraints read again with the tree built, repair at SS and FF
with a 10 ps hold margin, then hold repair under the shift constraints
with scan_en free (flow/shift_hold.tcl). NUM_CORES 8; 2 min 4 s for the
tree and its repair, 1 min for the shift pass.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core_regs"   Sinks 1736  Leaf buffers 138  Path depth 6 - 7
   [INFO CTS-0098] Clock net "clk_tx"          Sinks 2512  Leaf buffers 161  Path depth 5 - 6
   Domain assignment: 172 always-on cells moved out of the TX region, 0 TX cells into it
   repair_timing (func):  setup  final  WNS 0.010   hold  Inserted 1561 hold buffers
   repair_timing (shift): Found 287 endpoints with hold violations.  Inserted 1643 hold buffers.
   Timing cts_after_repair:   slow setup clk_core  -1.8   fast hold clk_core 9.8
   Timing shift_after_repair: slow hold clk_shift 19.5    fast hold clk_shift 10.0
   check_domains: 4_cts.odb: 66555 cells, 40513 of them logic in the TX region
     clkbuf_leaf_3_clk_tx: drives clkload149/A outside the region
   check_domains: FAIL, 131 faults

Timing came out as planned: the placed register-read misses closed with
sizing (-1.8 ps left on the TX reset fanout, from -130 ps before repair),
and hold held 10 ps at both corners in func and in shift. Clock insertion
at SS was 441 ps on average for clk_core (405 to 518 ps over its 3,984
registers), 150 ps for clk_reg and 208 ps for clk_dac; the SRAM clock
pins arrived at 475 to 522 ps, with the registers.

The domain check failed. The tree builder adds dummy loads (clkload*,
264 of them) to balance its leaves; they drive nothing, so the domain
assignment, which puts a buffer in the TX region only when it feeds TX
logic, left them always-on and moved the 172 that lay inside the region
out of it. A dummy load on a TX leaf is then an always-on input on a
VDD_TX net, which floats once VDD_TX is off. The shift-mode hold pass
was also heavier than expected: 287 crossings between clk_reg or clk_dac
and clk_core needed up to 230 ps each, since clk_core's tree is 290 ps
longer than clk_reg's at SS.

Fix: a cell that drives nothing now takes the domain of the cell that
drives it (flow/place_domains.tcl), and the tree was built again (cts2).

=====================  ========  ==========
figure                 place3    cts1
=====================  ========  ==========
setup WNS SS           -111.8    -1.8
hold WNS (func)        --        +9.8
hold WNS (shift)       --        +10.0
hold buffers           0         3,204
check_domains          PASS      FAIL (131)
=====================  ========  ==========
