==============================
Rathenow-TXE integration notes
==============================

Rathenow-TXE is the 10GBASE-T transmit encoder, one instance per port of the quad-port BASE-T
PHY. It is a flat ASAP7 block of about 494 x 124 um (a first estimate, fixed at the first
synthesis) that sits between the receive DSP to the north and the transmit front end to the
south. Most of it runs on VDD_TX, which the chip switches off when the port is down or linked at
1 Gb/s or below. The generator banks, the register port, the output stage and the clamps run on
the always-on VDD. The ports and registers are specified in the interface specification.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 14 22 44 20

   * - edge
     - interface
     - pins
     - neighbour
   * - west
     - PCS
     - ``pcs_valid``, ``pcs_data[64:0]``, ``pcs_ready``, in the south 40 um of the edge
     - PCS
   * - south
     - DAC
     - ``dac_sym[39:0]`` and ``clk_dac``, under the east block
     - transmit front end
   * - north
     - echo copy
     - ``echo_sym[39:0]`` above the east block, ``clk_core`` at the centre of the bank row
     - receive DSP
   * - east
     - register port, power controller, test
     - ``reg_*``, ``pmc_*``, ``clk_reg``, ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[11:0]``, ``scan_out[11:0]``
     - chip control

Pins are on M4 on the east and west edges and on M5 on the north and south edges. The pin order
is handed off with the abstract. Each port's budget outside the block is given from the mean
clock arrival at the block's registers: 0.45 ns for the PCS both ways, 0.69 ns for the DAC
outputs, 0.50 ns for the echo copy and 4.5 ns for the register port and power controller. Every
port is assumed to be driven by an x2 buffer and loaded by 5 fF.

Clocks
======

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
three clocks running. In function ``scan_en`` and ``scan_mode`` are tied to 0.

Power sequence
==============

VDD and VDD_TX are both 0.7 V with a common VSS. The power controller drives ``pmc_iso`` and
``pmc_tx_rst_n`` on clk_reg and reads ``pmc_tx_idle``. It follows this sequence.

1. Power-down. Software clears TX_ENABLE. The controller waits for ``pmc_tx_idle``, which rises
   within 900 clk_core cycles plus 4 clk_reg cycles with clk_dac running. It then sets
   ``pmc_iso``, pulls ``pmc_tx_rst_n`` low with clk_core and clk_dac running, and switches
   VDD_TX off.
2. Off. ``pmc_iso`` stays 1 and ``pmc_tx_rst_n`` stays 0. The DAC port sends the idle symbol and
   the register port works.
3. Restore. The controller switches VDD_TX on, holds ``pmc_tx_rst_n`` low for at least 16
   clk_core cycles with clk_core and clk_dac running, raises it, and clears ``pmc_iso`` at least
   one clk_reg cycle later. Software then sets TX_ENABLE.

``pmc_iso`` must be 1 whenever VDD_TX is off or ramping. The block's constraints bound the
paths from ``pmc_iso`` and ``pmc_tx_rst_n`` by one clk_reg period, on the grounds that the
controller changes them only while the transmitter is idle or in reset, so the controller must
keep to that. The banks keep the generator through power-down.

Scan
====

The block has twelve scan chains, each inside one clock and one supply domain, of at most 500
flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - domain
     - note
   * - 0 to 5
     - VDD_TX, clk_core
     - ``scan_out`` through clamps, 0 while ``pmc_iso`` is 1
   * - 6 to 9
     - VDD, clk_core
     -
   * - 10
     - VDD, clk_dac
     -
   * - 11
     - VDD, clk_reg
     -

In shift, the tester drives clk_core, clk_dac and clk_reg from one 100 MHz source in phase, with
``scan_en`` and ``scan_mode`` at 1, ``pmc_iso`` at 0 and VDD_TX on. The shift constraints time
the three clocks as one synchronous clock, and the block's hold is repaired for that. The scan
ports assume 2.0 ns of delay outside the block.

In capture, only one of the three clocks is pulsed in each capture cycle. Pattern generation
must keep to this rule, because the three clock pins have separate trees and are not aligned to
the 8 ps that a capture across domains would need. Capture runs at tester speed. There is no
on-chip clock controller, and at-speed test is outside this block. The SRAMs are not scanned
and are tested by the block's own BISTs through the register port, and no bank is written
during shift.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - The routed layout of the block.
   * - LEF
     - The abstract: outline, pins with their layers, routing obstructions and the supply pins
       of VDD, VDD_TX and VSS.
   * - Liberty
     - A timing model of the block at the SS and FF corners, made from the routed design with
       extracted parasitics.
   * - netlist
     - The final gate-level Verilog netlist, with the scan chains stitched.
   * - SPEF
     - The extracted parasitics of the routed block at the sign-off corners.
   * - SDC
     - The constraints by mode (func, txoff, shift), with each exception's reason.
   * - UPF
     - The power intent described below.
   * - pin order
     - The pins of each edge in order, as placed.

Power intent
============

The UPF declares the supply nets VDD, VDD_TX and VSS and two power domains. The top domain
runs on VDD and VSS. The domain of ``u_tx`` runs on VDD_TX and VSS, and VDD_TX is switched off
the chip, so the block has no power switch. The power states are both rails on (func) and VDD
on with VDD_TX off (txoff). Every output of ``u_tx`` is isolated to 0 on the parent side by
``pmc_iso``, active high. The isolation cells are the clamps already in the RTL (``txe_clamp``,
one AND gate per signal), so no tool inserts others. There is no retention, and no level
shifter is needed since both rails are 0.7 V. The TX clock gate and the reset synchronisers are
in the top domain.

IR drop
=======

Static drop is limited to 3% per rail at 1.25 times peak load. Since static drop is linear in
load, this is 3% / 1.25 = 2.4% (16.8 mV at 0.7 V) at the peak load of the full-rate workload,
with every bank read in each encode cycle. Sign-off takes each bank as 4.0 mW and each frame
buffer as 1.5 mW at that workload.

The block takes its supply from bumps at a 50 um pitch over its own regions, VDD over the bank
row and the east block, VDD_TX over the TX region and VSS throughout. No on-chip level lies
between those bumps and the block's grid, so as built the block's share is the whole limit.
When the block is fed through a parent's grid instead, the parent's drop to the block's supply
pins adds to the block's own, and the 3% must be divided between the two levels. As an example,
a parent that takes 1% at 1.25 times peak leaves the block 2%, which is 1.6% at the workload's
peak, and the block's limit must then be set to that figure.
