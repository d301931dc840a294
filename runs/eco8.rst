eco8: a third ECO round on eco7's database (slew repeaters, clock leaves)
=========================================================================

One more functional round of the ECO stage (flow/eco.tcl at 682672a, tag ``eco_func2``) on
eco7's routed database (runs/eco7.rst), eight threads, with a CI rehearsal at low priority
during its routing. It adds what eco7's sign-off run asked for: repeaters on the routed nets
whose far loads are over 85% of the slew limit (flow/slew_repeaters.tcl), and the clock split
at 60 ps at SS with the tree's dummy loads kept with their driver (flow/clock_split.tcl).

.. code-block:: text

   eco_func2 (682672a), input eco7's 5_route.odb
     before (flow.sdc, OpenRCX, both corners): setup +8.5 ps at SS, hold +6.9 ps at FF
     clock split: 3 leaves over 60 ps at SS, 5 buffers: clknet_leaf_25_clk_tx (69.4 ps, nine
       flip-flops over 74 um: five to a new buffer), frame buffer 1's rclk and wclk (84.4 ps),
       banks 0 and 1's clock pins (75.9 ps), each macro pin on a buffer of its own
     slew repeaters: 456 pins over 85% of the limit, 140 repeaters
     repair_design: 2 slew violations;  setup: none;  hold: 30 endpoints, 29 buffers
     174 new or resized cells; wires of 63,315 nets removed and routed again
     detailed route: 16,311 -> 0 violations in ten iterations, 67 min 32 s, peak 29.8 GB
     after (flow.sdc, OpenRCX, both corners):
       slow  setup clk_core    21.9  u_aon/u_csr.coef[130] -> u_tx/g_pair[1].u_precoder.lookahead[0][78]/D
       slow  setup clk_dac    154.8;  clk_reg 4681.0
       fast  hold  clk_core    -6.0  u_tx/g_pair[3].u_precoder.lookahead[0][21] -> lookahead[0][20]/SI
       hold wns -6.0 tns -14.0
     round: 75 min

The hold miss lies on the clock leaf that this round split: the hold repair ran with the new
clock nets timed without parasitics (the resizer has none for a net made on the routed
database), so the two halves of the leaf arrived closer together than they do on the routed
wires. A split clock leaf therefore wants its own round, routed and extracted, before hold is
repaired on it.

The whole sign-off run on the routed database before the swap (signoff-eco8-preswap, at 682672a with
route6's pending list still in place, so its verdict was SIGNOFF FAIL) confirmed the flow's
figures: hold -7.2 ps at FF in func, txoff and shift on three endpoints
(``u_tx/g_pair[3].u_precoder.lookahead[0][21]`` to ``lookahead[0][20]/SI`` the worst), one pin
over the slew limit at SS (0.386 ns at ``slew_repeater_7/A``, on the net of the input port
scan_in[4]), clock pin slew 46.2 ps at TT (route6: 79.3), and every other item met.

The hold swap (flow/hold_swap.tcl, at 07e252a, on this round's database with the final stage's
SPEF, four threads, under a minute) then moved the launching flip-flops of the hold paths under
3 ps at FF from LVT to RVT, where setup from them kept 40 ps:

.. code-block:: text

   hold swap: u_tx/g_pair[3].u_precoder.lookahead[0][21] SDFHx1 L -> R (hold -7.2 ps, setup from it 505.8 ps)
   hold swap: u_tx/g_pair[3].u_precoder.lookahead[0][0]  SDFHx1 L -> R (hold -6.3 ps, setup from it 447.1 ps)
   hold swap: u_aon/g_bank[1].u_bank.sram_address[5]      SDFHx1 L -> R (hold -0.2 ps, setup from it 865.2 ps)
   after: setup +21.9 ps at SS, hold +0.5 ps at FF (flow's report)

A first run of the script crashed after its first swap (it read path objects that the swap had
made stale); it now collects the paths before it swaps. The swapped database went through the
final stage again (``do-finish``, ``do-gds``, 4 min 30 s) and the whole sign-off run
signoff-eco8 (runs/signoff.rst): SIGNOFF OPEN, 28 checks passed, with the one slew pin open.
