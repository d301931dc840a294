==============================
Rathenow-TXE integration notes
==============================

Rathenow-TXE is the 10GBASE-T transmit encoder, one instance per port of the quad-port BASE-T
PHY. It is a flat ASAP7 block of 504.198 x 127.44 um (the abstract of the signed final
database, clean15) that sits between the receive DSP to the north and the transmit front end to the south. Most of
it runs on VDD_TX, which the chip switches off when the port is down or linked at 1 Gb/s or
below. The generator banks, the register port, the output stage and the clamps run on the
always-on VDD. The ports and registers are specified in the interface specification, and these
notes cover what the chip needs around the block.

Clocks and reset
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - frequency
     - source and use
   * - ``clk_core``
     - 900 MHz
     - The PHY's core clock. It also launches and captures the PCS interface.
   * - ``clk_dac``
     - 800 MHz
     - The DAC clock. The transmit front end captures ``dac_sym`` on it, and the receive DSP
       captures ``echo_sym`` on it.
   * - ``clk_reg``
     - 100 MHz
     - The chip's register bus clock, also the clock of the power controller's signals.

The block treats the three clocks as mutually asynchronous and needs no phase relation between
them. Each interface is timed against the clock at its own pin, so its partner must launch and
capture on that same clock. If the chip divides a clock for one of these interfaces, the block
must receive that divided clock, or a copy in phase with it, at the clock pin.

``rst_n`` is asynchronous and must stay low for at least 30 ns (three clk_reg cycles) with all
three clocks running. In function ``scan_en`` and ``scan_mode`` must be tied to 0.

Port budgets
============

Every budget is the delay outside the block, counted from the mean arrival of the port's clock
at the block's own registers, at each corner, and not from the clock pin. The chip's clock tree
must therefore reach the partner's registers at the same time as the block's own. The minimum
delay outside is 0 everywhere. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as loaded by
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 16 16

   * - interface
     - ports
     - clock
     - func, txoff
     - shift
   * - PCS
     - ``pcs_valid``, ``pcs_data``, ``pcs_ready``
     - clk_core
     - 0.45 ns
     - 4.0 ns
   * - DAC
     - ``dac_sym``
     - clk_dac
     - 0.69 ns
     - 4.0 ns
   * - echo copy
     - ``echo_sym``
     - clk_dac
     - 0.50 ns
     - 4.0 ns
   * - register port
     - ``reg_*``
     - clk_reg
     - 4.5 ns
     - 4.0 ns
   * - power controller
     - ``pmc_iso``, ``pmc_tx_rst_n``, ``pmc_tx_idle``
     - clk_reg
     - 4.5 ns
     - 4.0 ns (output), inputs held
   * - scan, chains 0 to 9
     - ``scan_in``, ``scan_out``
     - clk_core
     - 0.445 ns
     - 4.0 ns
   * - scan, chain 10
     - ``scan_in[10]``, ``scan_out[10]``
     - clk_dac
     - 0.50 ns
     - 4.0 ns
   * - scan, chain 11
     - ``scan_in[11]``, ``scan_out[11]``
     - clk_reg
     - 4.0 ns
     - 4.0 ns
   * - scan enable
     - ``scan_en``
     - shift clock
     - held at 0
     - 4.0 ns

In shift every port is timed against the one 100 MHz shift clock at 40% of its period, which is
the tester's share. The scan ports keep 40% of their chain clock's period in func and txoff as
well, since ``scan_out`` follows the last flip-flop of its chain in every mode.

``pmc_iso`` and ``pmc_tx_rst_n`` keep their 4.5 ns budget and are asynchronous to clk_core.
``pmc_iso`` reaches the first stage of its clk_core synchroniser and, through the port clamps,
``pcs_ready`` and ``scan_out[5:0]``. ``pmc_tx_rst_n`` reaches only the TX reset synchroniser.
These paths are bounded by one clk_reg period (10 ns from the port), and their hold checks stay. ``rst_n`` reaches only the reset synchronisers and is bounded by 1.111 ns with no
hold check.

No port path passes an SRAM, so the budgets do not rest on the SRAMs' views. Those views are
typical only, so internal paths through SRAM pins at SS and FF are estimates, timed with a 10%
derate on the macros.

Pins
====

Pins are on M4 on the east and west edges and on M5 on the north and south edges. Each
interface's pins are placed as one group, in the order in which ``flow/pins.tcl`` lists them,
and the clock pins on their own. The order below is that of the signed abstract of release 1.1
(clean15), given along each edge away from the lower-left corner, with positions in um from
that corner.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - edge
     - direction
     - order
   * - west
     - south to north
     - ``pcs_valid``, ``pcs_data[0]`` to ``pcs_data[64]`` (y 28.1 to 34.4), then ``pcs_ready``
       alone at y 39.1, in the always-on band above the TX region
   * - south
     - west to east
     - ``dac_sym[0]`` to ``dac_sym[19]`` (pairs A and B, x 377.8 to 379.6), ``clk_dac`` at
       x 437.9, ``dac_sym[20]`` to ``dac_sym[39]`` (pairs C and D, x 440.0 to 441.8)
   * - north
     - west to east
     - ``clk_core`` at x 203.6, over the middle channel of the bank row, then ``echo_sym[0]``
       to ``echo_sym[39]`` (x 379.0 to 382.8)
   * - east
     - south to north
     - ``pmc_iso``, ``pmc_tx_rst_n``, ``pmc_tx_idle``, ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[0]`` to ``scan_in[11]``, ``scan_out[0]`` to ``scan_out[11]`` (y 57.0 to
       59.8), ``clk_reg`` at y 63.7, then ``reg_rdata[0]`` to ``reg_rdata[31]``, ``reg_ack``,
       ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``reg_addr[11]``, ``reg_wdata[0]`` to
       ``reg_wdata[31]`` (y 65.8 to 73.3)

The block has 259 signal pins. The pin order is handed off with the abstract, and a
neighbour's pins should follow the same order to avoid crossing its bus.

Power sequence
==============

VDD and VDD_TX are both 0.7 V with a common VSS. The power controller drives ``pmc_iso`` and
``pmc_tx_rst_n`` on clk_reg and reads ``pmc_tx_idle``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - phase
     - sequence
   * - power-down
     - Software clears TX_ENABLE. The framer closes the open frame with idle blocks, and the
       pipeline and the FIFO drain. ``pmc_tx_idle`` rises within its bound (interface
       specification, Power controller). The controller then sets
       ``pmc_iso``, pulls ``pmc_tx_rst_n`` low with clk_core and clk_dac running, and
       switches VDD_TX off.
   * - off
     - ``pmc_iso`` stays 1 and ``pmc_tx_rst_n`` stays 0. The register port works, the DAC port
       sends the idle symbol and the banks keep the generator.
   * - restore
     - The controller switches VDD_TX on with ``pmc_iso`` at 1 and ``pmc_tx_rst_n`` at 0. It
       holds ``pmc_tx_rst_n`` low for at least 16 clk_core cycles with clk_core and clk_dac
       running, raises it, and clears ``pmc_iso`` at least one clk_reg cycle later. Software
       then sets TX_ENABLE.

``pmc_iso`` must be 1 whenever VDD_TX is off or ramping, and set at least one clk_reg cycle
before VDD_TX starts to fall, with clk_core running (interface specification, Power controller). The banks keep their contents through
power-down, so no generator reload is needed after a restore.

Clamps
------

Every signal that leaves the VDD_TX domain passes one clamp on the always-on side, a kit AND
gate (``AND2x2_ASAP7_75t_R``) with the inverse of its isolation control. There are 64 clamps,
and each holds its signal at 0, the idle value of every ``u_tx`` output. The 7 port clamps
(``u_aon/u_clamp_port``) of ``pcs_ready`` and ``scan_out[5:0]`` take ``pmc_iso`` itself. The 57
core clamps (``u_aon/u_clamp_core``) feed clk_core registers, so they take ``pmc_iso`` through
the two-stage synchroniser ``u_aon/u_iso_sync``, and an edge of ``pmc_iso`` reaches those
registers only at a clk_core edge. With the clamps set the block shows the following.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - clamped signal
     - value
     - seen as
   * - ``pcs_ready``
     - 0
     - The PCS port takes no block.
   * - scan chain outputs 0 to 5
     - 0
     - ``scan_out[5:0]`` are 0.
   * - FIFO push and word (41 bits)
     - 0
     - No word enters the FIFO. Once it is empty, ``dac_sym`` and ``echo_sym`` carry the idle
       symbol, 0 on every pair.
   * - bank read enable and address (9 bits)
     - 0
     - The encoder reads no bank.
   * - transmitter busy, frame done, CRC inserted
     - 0
     - TX_BUSY reads 0, the frame counter stops and an armed CRC error stays armed.
   * - frame-buffer BIST busy, done and fail (4 bits)
     - 0
     - Those status fields read 0.

With TX_ENABLE at 0, ``pmc_tx_idle`` is 1 through the off phase once the FIFO flush at the TX-domain reset is complete. ``scan_out[11:6]`` and the register port are
always-on and work as in func. The UPF (``upf/txe.upf``) names these clamps as the isolation
cells of the ``u_tx`` domain in two strategies, clamp value 0 on ``pmc_iso`` and on its
synchronised copy, both active high, so no tool inserts others.

Scan
====

After synthesis every flip-flop is swapped to a scan flip-flop (SDFH) and placement stitches
twelve chains, each inside one clock and one supply domain, so no chain needs a lockup latch.
Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. SDFH has only an inverted output, so every
link of a chain inverts. The lengths below are those stitched by the clean run clean15 (release 1.1; clean12's
were the same), whose final netlist the scan flush passed (sims-clean15).

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 20 30

   * - chains
     - supply
     - clock pin
     - flip-flops per chain
     - note
   * - 0 to 5
     - VDD_TX
     - ``clk_core``
     - 395
     - ``scan_out`` through a clamp, 0 while ``pmc_iso`` is 1
   * - 6, 8
     - VDD
     - ``clk_core``
     - 418
     -
   * - 7, 9
     - VDD
     - ``clk_core``
     - 419
     -
   * - 10
     - VDD
     - ``clk_dac``
     - 114
     -
   * - 11
     - VDD
     - ``clk_reg``
     - 84
     -

A full load takes 419 shift cycles, 4.19 us at 100 MHz.

During test ``scan_mode`` is 1, which holds the reset synchronisers' outputs inactive, with
``pmc_iso`` at 0, ``rst_n`` and ``pmc_tx_rst_n`` high and VDD_TX on. For shift, ``scan_en`` is
1 and the tester drives clk_core, clk_dac and clk_reg from one 100 MHz source in phase. The TX
clock gate takes ``scan_en`` on its test enable, so the TX branch shifts too.

For capture, ``scan_en`` is 0 and the tester pulses exactly one of the three clock pins in each
capture cycle. Paths between clock domains are therefore never captured. Pattern generation
must keep to this rule, because the three clock trees are not aligned to the 8 ps that a
capture across domains would need. Capture runs at tester speed. There is no on-chip clock
controller, and at-speed test is outside this block.

The shift constraints leave ``scan_en`` free, so both shift and capture cycles are timed in
them at the shift clock. ``scan_en`` has the budget of every other shift input, at most 4.0 ns
and at least 0 outside, so the tester must settle it within that window both when it falls
before a capture pulse and when it rises after one. It reaches the scan enable of every scan
flip-flop and the TX clock gate's test enable. Capture paths between domains are timed as if
all three clocks were pulsed together, which is conservative under the one-clock rule.

The SRAMs are not scanned. The two BISTs test them through the register port, so patterns must
take their read data as unknown. No bank is written while ``scan_mode`` is 1, in shift or
capture cycles (``make check-shift-write`` proves it). A scan test keeps the generator if its
last load puts every flip-flop at its reset value and both stages of every reset synchroniser
at 0, and ``rst_n`` is low when ``scan_mode`` falls. Otherwise the generator must be written
again, because a bank controller left with its chip enable and write at 1, or a bank write or
bank BIST left under way, writes that bank in the first clk_core cycles after ``scan_mode``
falls, even with ``rst_n`` low.

IR drop and power
=================

The requirements limit static drop to 3% per rail at 1.25 times peak load. The block is flat,
and nothing lies between its bumps and its grid, so its rails take the whole 3%. Since static
drop is linear in load, the limit in ``signoff/txe.limits.toml`` is 3% / 1.25 = 2.4% (16.8 mV
at 0.7 V) at the peak load of the full-rate workload, with every bank read in each encode cycle.
Each bank is taken as 4.0 mW and each frame buffer as 1.5 mW at that workload, and the frame
buffers' Liberty views already give more than that.

The whole sign-off run of the signed database (release 1.1), signoff-clean15, found the
following at TT. The macros' part of both the drop and the power rests on the SRAMs'
typical-only views and the stated macro power, so these figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - limit
     - signoff-clean15 (estimate)
   * - static drop, VDD
     - 2.4%
     - 1.11% (7.77 mV)
   * - static drop, VDD_TX
     - 2.4%
     - 2.12% (14.9 mV, at frame buffer 1)
   * - static drop, VSS
     - 2.4%
     - 2.22% (15.5 mV)
   * - power on the workload
     -
     - 64.91 mW, of which the macros take 46.91 mW

VDD bumps sit over the bank row and the east block, VDD_TX bumps over the TX region and VSS
bumps throughout, at a 50 um pitch. If the chip feeds the block through a parent's grid instead,
the parent's drop to the block's supply pins adds to the block's own, and the 3% must be shared
between the two levels. A parent that takes 1% at 1.25 times peak, for example, leaves the
block 2%, which is 1.6% at the workload's peak, and the block's limit must then be set to that
figure.

Power intent
============

The UPF declares the supply nets VDD, VDD_TX and VSS and two power domains. The top domain runs
on VDD and VSS, and the domain of ``u_tx`` on VDD_TX and VSS. VDD_TX is switched off the chip,
so the block has no power switch. The power states are both rails on (func) and VDD on with
VDD_TX off (txoff). There is no retention, and no level shifter is needed since both rails are
0.7 V. The TX clock gate and the reset synchronisers are in the top domain.

Hand-off views
==============

The views are listed in the hand-off notes: GDS (the SRAMs as empty cells, to be merged from the
chip's memory compiler under the names ``fakeram7_256x256`` and ``fakeregfile_128x64``), the
LEF abstract, the final netlist with the chains stitched, SPEF, Liberty models by mode at SS
and FF, and the SDC by mode (func, txoff, shift). The UPF and the pin order are handed off
beside them. The Liberty models time arcs through the SRAMs from their typical-only views, so
those arcs are estimates.

Release 1.2
===========

Release 1.2 adds the DAC_TEST register (interface specification, DAC test level) by ECO 1 on
release 1.1's final database. For a parent that has already integrated release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - release 1.2 against release 1.1
   * - abstract, pins
     - unchanged: the outline, every pin's layer, shape and place, the pin order and the
       obstructions are those of release 1.1, and ``make eco1-views`` requires the two
       ``txe.lef`` files to be the same file
   * - Liberty models
     - changed: the same pins and arcs, with new figures, since the ECO placed new cells beside
       the output registers and the register file and its repair rounds resized and buffered
       paths around them
   * - netlist, SPEF, GDS
     - new, from the ECO's final database
   * - constraints
     - func and txoff gain the DAC_TEST crossing between clk_reg and clk_dac, which is inside
       the block; no port budget changes
   * - scan
     - chain 10 (clk_dac) grows by 17 flip-flops to 131 and chain 11 (clk_reg) by 31 to 115; the
       longest chain, and so a full load, stays at 419 shift cycles
   * - power intent
     - the flat power intent is written for each release's final database (Power intent)

Software sees one new register. Every other register, every port and the power sequence behave
as in release 1.1 while DAC_TEST is 0, which it is after ``rst_n``.

Release 1.3
===========

Release 1.3 adds spare cells to release 1.2's final database for later metal-only fixes, and
changes no function. For a parent that has already integrated release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - release 1.3 against release 1.2
   * - abstract, pins
     - unchanged: ``make spare-views`` requires the two ``txe.lef`` files to be the same file
   * - Liberty models
     - new figures from the new extraction, with the same pins and arcs; the router moved some
       neighbours of the new tie nets
   * - netlist, SPEF, GDS
     - new, from the final database with the spares; the netlist gains 926 cells named
       ``spare_<group>_<type>_<n>`` and 48 tie nets, none of them on a port, a clock or a
       scan chain
   * - constraints, scan, power sequence
     - unchanged
   * - power intent
     - the flat power intent lists the 406 VDD_TX spares and ties in PD_TX
   * - spare map
     - new: doc/spare_map.csv and ``spare_map.csv`` in the views give each spare's cell,
       supply, group and place (hand-off notes, Release 1.3)

A later fix that uses the spares changes only metal and vias (M1 to M7), so the chip's base
layers can be fixed with release 1.3. The rules for such a change are in the hand-off notes.

Release 1.4
===========

Release 1.4 adds CTRL.CRC_ERR, a one-shot CRC error for link bring-up (interface, CRC error),
made from release 1.3's spares in metal and vias alone, and signed off in run release-1.4
(runs/release-1.4.rst). For a parent that has already integrated release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - release 1.4 against release 1.3
   * - base layers
     - unchanged: every cell keeps its master, place and orientation, and the mask list in the
       hand-off notes shows every layer below M1 and V7 to M9 unchanged, so wafers started with
       release 1.3's base layers can take release 1.4's metal
   * - abstract, pins
     - unchanged: ``make eco2-views`` requires the two ``txe.lef`` files to be the same file
   * - Liberty models
     - new figures from the new extraction, with the same pins and arcs
   * - netlist, SPEF, GDS
     - new; 17 spares are connected (hand-off notes, Release 1.4), one of them a flip-flop on
       clk_core's tree and on scan chain 9, whose length grows by one
   * - registers
     - CTRL bit 3 (CRC_ERR) is new; no other register, port or timing of a port changes
   * - constraints, power sequence
     - unchanged
   * - power intent
     - the flat power intent names the new clamp spare_aon1_and2_0
   * - spare map
     - the map marks the spares in use (column ``use``)

Software that changes CTRL by read-modify-write must write bit 3 as 0, since a 1 arms the
error again (interface, CRC error).

Release 2.0 (in preparation)
============================

Release 2.0 is a new implementation of the same block from its RTL, with DAC_TEST and CRC_ERR
in the RTL and lower power at the same function, clocks, outline and pins. It is not released
yet, and these notes state what its plan holds the release to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 2.0 against release 1.4
   * - ports, pin order, outline, abstract
     - to be the same as release 1.4's, so that the block drops into the same place
   * - registers
     - the same; ``reg_rdata`` has no specified value after a write (interface, Register port)
   * - power
     - at most 57.0 mW at TT on the workload (release 1.4: 64.99 mW), every SRAM counted at the
       specification's load (4.0 mW a bank, 1.5 mW a frame buffer)
   * - clocks
     - the same three clocks; about 90 clock gates inside the block, forced on by ``scan_en``,
       so scan shift is unchanged
   * - TX-off
     - with the transmitter idle and no bank write or BIST, the generator banks' clocks stop;
       the banks keep their contents, as before
   * - netlist, SPEF, GDS, Liberty, spare map
     - new; the spare cells keep their groups and mix, placed by the flow
