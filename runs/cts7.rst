cts7: a leaf of its own for each SRAM clock pin (not adopted)
==============================================================

The clock check on the tree of grt6 (runs/checks.rst) found clk_core's always-on branch 163.5 ps
wide at the slow corner, with the bank clock pins and the bank controllers beside them latest,
bank 0 at 454.5 ps. The first guess was the SRAM clock pins' load: each loads 25 fF, and
banks 0 and 1 shared one register leaf. cts7 reran the tree stage from grt6's placed database
with flow/cts_finish.tcl giving each SRAM clock pin a copy of its nearest leaf buffer, driven
from that leaf's parent net. The check (``make check-clocks`` on 4_1_cts.odb, placement
estimate) read:

.. code-block:: text

   check_clocks: slow: clk_core: ... insertion 291.1 to 448.2 ps, mean 330.8 (at most 300),
     skew 157.2 ps (at most 50); gated TX branch 2374 sinks, 318.3 to 350.5 ps, skew 32.3;
     always-on branch 1683 sinks, 291.1 to 448.2 ps, skew 157.2

So the load was not the cause (454.5 to 448.2 ps). The clock path to bank 0 shows it:

.. code-block:: text

     1    9.4   19.8   29.4  249.2 ^ clkbuf_4_5__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
     5   40.8   16.6   26.8  276.0 ^ wire12030/Y (BUFx16f_ASAP7_75t_SL)
     8   27.1   31.2   98.6  374.6 ^ wire12029/Y (BUFx16f_ASAP7_75t_SL)
     1   25.3   37.7   71.4  446.0 ^ clkbuf_sram_0/Y (BUFx12_ASAP7_75t_L)

The tree builder made one fourth-level net that feeds the leaves of two bank channels 92 um
apart (x = 36 to 128 um, along the north edge over banks 1 to 3), and the clock net repair
that follows the tree put two repeaters on it, which add about 125 ps that the balancing did
not see. Each leaf of those channels, and everything it clocks, is that much late. The fix
lies in the tree's topology over the bank row (a trunk per channel, or the sinks of each
channel clustered apart), not in the SRAM leaves. The run was stopped after the tree; the
change was not kept, and the signed-off flow builds the tree as grt6 did.
