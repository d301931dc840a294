Release 2.0: work toward the power revision
===========================================

Release 2.0 is a new implementation from RTL: ECO 1 and ECO 2 folded into the RTL, the spare
cells placed by the flow, and the power revision of the plan's Power section. This record
holds what was run for it so far. Release 2.0 has not had its release run: no routed database
of the power RTL exists yet, and nothing below is signed off.

Folded RTL
----------

ECO 1's and ECO 2's patches were applied to rtl/ and tb/power_state_tb.sv, and tb/ took
release 1.4's locked testbench (99981e6). The bench passed 17 of 17, coverage 99.8% and 99.0%,
mutants 96.7% and 95.0% (runs/mutants.rst), the scores of release 1.4. Its first routed run,
base-fold, measured 64.86 mW (runs/base-fold.rst). Commit 0a57410 was tried in a fresh
worktree with the README's command (``setarch -R make signoff NUM_CORES=14``): release 1.1's
synthesis (56 s), floorplan and the start of placement ran, and the run was stopped there.

Power RTL
---------

89 leaf clock gates, the three registers that now hold outside their strobe, and the bank BIST
comparators' isolation (e884588 and before). On RTL: bench 17 of 17 and every testbench run
with the 112 bound gate checkers (``make gate-checks``), each gate group's planted enable fault
caught (``make gate-checks-faults``, 11 min), mutants 100% and 85.0% with three SRAM gate-enable
survivors that cost only power (runs/mutants.rst). On the power RTL's placed database (from
run cts-gates below): the placed own checks and the UPF check pass, and the reset, scan flush
and power-state netlist simulations pass (every chain shifts through its gates, which
``scan_en`` holds on).

cts-gates: the power RTL through the clock tree
-----------------------------------------------

The RTL of 22:36 (the same gates as e884588; one shared term in the coefficient decode came
later) through synthesis, placement, the clock tree and shift hold, with the clock scripts of
e8241fd, in six trials of the clock stage (the sixth kept; placement parasitics throughout):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core at SS
   * - 1
     - gates as tree sinks, every gated net given to the tree builder
     - spread within a tap up to 90 ps
   * - 2
     - gates raised a level, at most three a net
     - spread 85 ps
   * - 3
     - the other late gates on buffers of their own
     - 242.8 to 310.2 ps, skew 67.4 ps
   * - 4
     - gate copies clear of macros, split rounds, pads on early gates
     - 251.8 to 309.4 ps, skew 57.6 ps; the domain check failed on unnamed copies
   * - 5
     - raise allowed on taps with at least four free registers
     - FF skew 57.9 ps; reverted
   * - 6
     - copies named in their gate's module
     - 251.8 to 299.4 ps, skew 47.6 ps (FF 174.1 to 221.1, skew 47.0 ps)

Kept: 117 leaf gates (89 from the RTL, 28 copies), 291 clk_core clock buffers (release 1.4:
582), worst clock pin slew 47.6 ps at TT. Hold repair added 1,260 buffers in func and 83 in
shift (release 1.4: 812 and 17). After repair, setup +0.8 ps at SS (a reset synchroniser into
the framer gate's enable through its reset term) and hold +8.0 ps at FF in func; shift hold
+10.0 ps at FF. Worst enable slack by gate group, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS (ps)
     - hold FF (ps)
   * - framer
     - +0.8
     - +121.5
   * - register port access copy
     - +5.2
     - +143.8
   * - staging words
     - +6.7
     - +154.1
   * - frame-buffer read port
     - +25.9
     - +135.1
   * - mapper
     - +30.8
     - +95.6
   * - banks
     - +392.3
     - +70.8
   * - FIFO entries
     - +643.4
     - +89.7
   * - the others
     - +72.9 or more
     - +108.0 or more

runs/cts-gates.png is the kept database after shift hold, drawn by flow/picture.tcl and
flow/picture.py with the clock gates as green squares: the banks' gates at their clock pins on
the north edge, the staging words' gates and copies along the bank row's south edge, the FIFO,
register port and CSR gates in the always-on block and the channels, and the frame buffers',
framer's, LDPC control's and mapper's gates in the TX region.

.. image:: cts-gates.png

Own power estimate (``make power-estimate``, OpenSTA at TT on the workload simulated at gate
level, placement parasitics) after the tree, the folded RTL against the power RTL, mW:

.. list-table::
   :header-rows: 1

   * - group
     - folded RTL (4_1_cts)
     - power RTL (cts-gates, 4_1_cts)
   * - clock network
     - 6.44
     - 4.15
   * - sequential
     - 5.80
     - 3.43
   * - combinational
     - 11.31
     - 10.42
   * - macros (banks with their 1.43 mW add)
     - 47.50
     - 38.99
   * - frame buffers' add of 0.77 mW each (not in that run's configuration)
     -
     - 1.54
   * - total
     - 71.04
     - 58.52

The estimate after the tree reads about 6 mW above sign-off's check on the routed database of
the same RTL (71.04 against 64.86 mW for the folded RTL), most of it combinational. Measured the
same way, the power RTL saves 12.5 mW, which on the folded RTL's sign-off figure would give
about 52.4 mW against the goal of 57.0. This is a projection, not a measurement; release 2.0's
figure comes from its release run.

grt-gates: the power RTL toward global routing
-----------------------------------------------

cts-gates' database went on through the first global-route repair, the spare stage and the
flow's global route with its repair (6 threads). Before the first repair the worst setup path
read -138.1 ps at SS, from the bank BIST's ``busy`` through the comparators' new AND gates
(-63.0 ps for the folded RTL, through the comparators too), and the repair closed it to +1.1
ps with 36 hold buffers. The spare stage placed its 926 cells. The global route itself ended
with 0 overflow (15.2% of the resources used, 752,501 um of wire), and its repair fixed 7 setup
endpoints and inserted 132 hold buffers, but the incremental route at the end of the repair
stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (380, 104) usage=65535 limit=3400

A usage of 65,535 is a counter that went below zero, so a net's old route was removed twice or
never counted. The same repair script on the folded RTL with the same spare stage (head-flow)
and without spares (base-fold) ended cleanly, so the cause lies in what the power RTL adds:
the clock gates, their copies and raised positions, or the isolation's 2,304-load net. It was
not found in this session, and nothing of the power RTL has been routed in detail.

Not run
-------

No global or detailed routing of the power RTL, so no extracted timing, no sign-off clock,
port-skew, gating, equivalence (the 28 gate copies among it), power or drop figure for it. 

head-flow, the folded RTL with the spare stage in the flow (daaf8be, ``make final
NUM_CORES=8``), routed in detail with 0 violations (5_2_route 2,684 s), and the spare check
passes on its 5_route.odb (926 spares in 24 groups, worst 46.00 um on VDD_TX and 47.52 um on
VDD). Its placement repeats base-fold's (the same 3_place.odb digest at 8 and 10 threads). It
was stopped in the ECO stage's first round to free the memory for the power RTL's route, so the
spares have not been through the ECO stage.
