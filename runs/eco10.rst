eco10: the ECO stage routes only the nets that it touched
===========================================================

Until eco8 each ECO round removed the wires of every signal net and routed the whole block
again: 66 to 75 minutes a round at about 30 GB (runs/eco7.rst, runs/eco8.rst). The stage is
now a short list of fixes on the routed database, and the detailed router gets only the nets
whose pins changed. We ran it on a copy of route6's routed database before any ECO, in its
own work folder, with the scripts of 9ab48e4 (eight threads; the trials before it used six).

What a round does
-----------------

The recipe first writes the parasitics of the routed database in a session of its own. The
extractor rewrites the wires that it reads, so no session extracts before it routes: each
round reads the parasitics that the session before it wrote. A round then

#. times the design under its mode's constraints and stops, copying its input, when there is
   nothing to repair;
#. takes the fillers out and starts an incremental global route;
#. puts repeaters on routed nets whose far loads are over 85% of the slew limit, then runs
   ``repair_design``, setup repair (keeping the other mode's hold buffers) and hold repair;
#. locks every unchanged cell, assigns the new ones to their domains and legalises them, and
   unlocks;
#. removes the wires of every net whose pins were added, removed or moved, ends the
   incremental global route and runs the detailed router with the route stage's settings;
#. checks antennas, fills, writes the database and its parasitics and times the result.

If the router stops with DRT-1231 (a pin without an access point) on a net that the round
did not touch, a second call in the same session would start from the first one's markers,
so the round lists that net in ``5_N_TAG_free.txt`` and fails, and the recipe runs it again
in a fresh session, which frees the listed nets too (at most three attempts). Every round
writes its counts and the wall time and peak memory of each step to its log and to
``reports/.../eco_TAG.txt``. The VSS straps, the clock leaf split and the port buffers are no
longer ECO work: they belong to the grid, clock-tree and placement stages.

Shift round on route6
---------------------

.. code-block:: text

   setup wns before (ps)        2111.2      hold wns before (ps)   -44.8
   slew violations before       248         nets for slew repeaters 203
   cells added                  949         (203 repeaters, 57 repair buffers, 689 hold buffers)
   cells resized 8, moved 4, removed 0
   nets touched                 1881        nets freed after the first attempt  1
   nets routed again            1882        route violations        0
   antenna violations           0
   setup wns after (ps)         2159.5      hold wns after (ps)    -10.3

   step                 seconds   peak GB
   repairs and legalise   134.6       3.0
   global route (both)     13.8       3.0
   detailed_route        2290.5      28.9
   extract                 85.8      28.9
   total                 2621.9      28.9

The first attempt stopped after 13 minutes of detailed routing with DRT-1231 on
``u_tx/u_framer.residue[44]/SE``, a pin of the scan-enable net, which the round had not
touched; the second attempt freed that net as well and routed clean. The round took 17 plus
44 minutes, against 66 for eco7's shift round, which routed 62,539 nets. Detailed routing is
most of it, since the router's first pass covers the whole die in small clips however few
nets are open, and memory follows the clips, not the nets (28.9 GB here, 29.4 GB in eco7).
Trials that held the untouched nets as fixed metal or used larger clips stayed under 16 GB
but crashed in the router's last step or stopped with the same DRT-1231, so the stock router
settings are kept.

The hold miss left after the round (-10.3 ps at FF, ``sram_write`` to bank 1's ``we_in``) is
a path that the new constraints do not time: route6's netlist predates the gating of the
banks' write enable by ``scan_mode``, which holds ``we_in`` at 0 in the shift mode.

Functional round and hold swap on route6
----------------------------------------

The functional round read the shift round's database and parasitics. The shift round's hold
buffers had cost setup: -119.4 ps at SS before the round (the frame-buffer BIST compare into
the CSR), with 68 pins over the slew limit. It added 47 cells (20 repeaters), resized 6 (3 in
place) and routed 102 nets again; its first attempt stopped after 13 minutes with DRT-1231 on
the same scan-enable pin as the shift round's, and the second routed clean:

.. code-block:: text

   setup wns before (ps)   -119.4     hold wns before (ps)   -20.5
   nets routed again        102       route violations        0
   detailed_route        2207.1 s     peak 31.3 GB
   setup wns after (ps)      -3.6     hold wns after (ps)    +10.0
   total                   42.8 min   (17.0 min more for the first attempt)

The hold swap then found no launching flip-flop to swap (hold is at the margin everywhere)
and wrote the database unchanged in about a minute. The whole stage took about 2 h 5 min on
this database, of which the two stopped attempts took 34 minutes: detailed routing costs 37
to 38 minutes a round whether it routes 1,882 nets or 102. One round that repairs under both
modes before routing would halve that; it has not been tried.

What was not checked
--------------------

- Sign-off: route6 lacks the VSS straps, clock split and port buffers that are now the work
  of earlier stages, and its netlist predates the RTL of 0076249, so a sign-off run on this
  copy would judge neither the current flow nor the current design.
