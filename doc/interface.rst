================================
Rathenow-TXE ports and registers
================================

This is what the block shows at its ports and through its registers. A testbench that drives
the ports and reads the registers can verify the block from it together with the design plan,
which gives the frame format, the generator layout, the mapping and the precoder arithmetic.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns).
   * - ``clk_dac``
     - in
     - 1
     -
     - DAC clock, 800 MHz (1.25 ns).
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 100 MHz (10 ns).
   * - ``rst_n``
     - in
     - 1
     - none
     - Block reset, active low, taken in each clock by a synchroniser.
   * - ``pcs_valid``
     - in
     - 1
     - clk_core
     - A block is offered on ``pcs_data``.
   * - ``pcs_data``
     - in
     - 65
     - clk_core
     - 64B/65B block. ``pcs_data[0]`` is the block's first bit.
   * - ``pcs_ready``
     - out
     - 1
     - clk_core
     - The block on ``pcs_data`` is taken at the next rising edge if ``pcs_valid`` is 1.
   * - ``dac_sym``
     - out
     - 40
     - clk_dac
     - One level per pair, 10-bit two's complement. Pair A in [9:0], B in [19:10], C in
       [29:20], D in [39:30].
   * - ``echo_sym``
     - out
     - 40
     - clk_dac
     - The same word as ``dac_sym`` in the same cycle, for the echo canceller.
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - Four-phase request.
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - Byte address. Bits [1:0] are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - Four-phase acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - Read data, valid while ``reg_ack`` is 1 after a read.
   * - ``pmc_iso``
     - in
     - 1
     - clk_reg
     - 1 sets the clamps, which hold every VDD_TX output at 0.
   * - ``pmc_tx_rst_n``
     - in
     - 1
     - clk_reg
     - TX-domain reset, active low.
   * - ``pmc_tx_idle``
     - out
     - 1
     - clk_reg
     - 1 when the transmitter is idle and VDD_TX may be isolated and switched off.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan enable: 1 shifts the chains, 0 captures. 0 in func and txoff.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Holds the reset synchronisers' outputs inactive and every bank's write enable
       low. 0 in func and txoff.
   * - ``scan_in``
     - in
     - 12
     - shift
     - Chain inputs. Chains 0 to 5 are VDD_TX on clk_core, 6 to 9 VDD on clk_core, 10 VDD on
       clk_dac, 11 VDD on clk_reg.
   * - ``scan_out``
     - out
     - 12
     - shift
     - Chain outputs, numbered as ``scan_in``. Bits 0 to 5 pass clamps and are 0 while
       ``pmc_iso`` is 1.

Timing at the ports is given as the delay outside the block, measured from the mean clock
arrival at the block's registers. Minimum delays outside are 0 for every interface.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - delay outside the block, at most
   * - ``pcs_valid``, ``pcs_data``, ``pcs_ready``
     - clk_core
     - 0.45 ns
   * - ``dac_sym``
     - clk_dac
     - 0.69 ns
   * - ``echo_sym``
     - clk_dac
     - 0.50 ns
   * - ``reg_*``
     - clk_reg
     - 4.5 ns
   * - ``pmc_*``
     - clk_reg
     - 4.5 ns

PCS input
=========

A block is transferred at a rising edge of clk_core at which ``pcs_valid`` and ``pcs_ready``
are both 1. The PCS may change ``pcs_valid`` and ``pcs_data`` in any cycle, and a block that
is offered but not taken is simply offered again or withdrawn. ``pcs_ready`` comes from a
register and never depends on ``pcs_valid`` in the same cycle.

``pcs_ready`` is 1 while the framer has room in the frame it is filling, TX_ENABLE is 1 and
idle blocks are not completing that frame. Between frames it is 0 until the frame buffers swap,
which the DAC paces at one frame per 288 clk_core cycles. A PCS that delivers one block per
5.76 clk_core cycles on average (10 Gb/s) sees ``pcs_ready`` at 1 nearly always. A faster PCS
is held back. ``pcs_ready`` is 0 in every cycle in which the TX-domain reset is asserted, until
the FIFO flush after that reset is complete, while ``pmc_iso`` is 1 and while the TX clock is
stopped.

With the transmitter idle (STATUS.TX_IDLE at 1), ``pcs_ready`` rises at the clk_core edge after
the one at which the write that sets TX_ENABLE is performed (Ew, see CRC error), so before that
write is acknowledged, unless TX_CLK_EN is 0, a BIST runs, the TX-domain reset is asserted, or
the core clamps are set at Ew (see Power controller).

The framer takes no block at a clk_core edge later than the first edge after TX_ENABLE becomes
0, or after the core clamps are set. The frame is built from the blocks in the order they are
taken (see the design plan, Frame format).

When ``pmc_iso`` rises while ``pcs_ready`` is 1, the framer can still take the blocks offered at
the next three clk_core edges (four, if the rise meets the synchroniser's setup window), although
``pcs_ready`` is already 0 at the port. They belong to the frame in flight, which is lost (see
Resets). After ``pmc_iso`` falls, ``pcs_ready`` rises no earlier than the third clk_core edge.

DAC and echo outputs
====================

``dac_sym`` and ``echo_sym`` are loaded from the same FIFO word at the same clk_dac edge. Each
10-bit field is a precoder output y with value y / 32, in [-16, 16). The idle symbol is 0 on
every pair. It is sent after reset, while the FIFO waits to be filled, when the FIFO runs empty
and in txoff. A pair forced by DAC_TEST carries its test level instead, in every one of these
cases (see DAC test level).

The levels sent form runs. Within a run, the DAC port carries consecutive vectors of the frame
stream (256 vectors per frame, see the design plan, Mapper), each precoded from the history of
the run, and the first level of a run is precoded from cleared history. Runs are separated by
idle symbols. In normal traffic there is one run from the first frame on. After an underflow
or a flush, vectors that were precoded before the precoders were cleared are discarded and
never sent.

The read side starts a run when it holds at least 8 fresh words, or one fresh word once
TX_ENABLE is 0 and the VDD_TX domain is no longer busy. So the first level of a transmission
appears at the DAC port only after 8 words have entered the FIFO.

DAC test level
--------------

For DAC linearity and echo-path calibration at bring-up, the DAC_TEST register (0x030) can hold
chosen pairs at one constant level. Once a setting has reached clk_dac (at the edge given
below), field p of ``dac_sym`` and of ``echo_sym`` carries LEVEL at every clk_dac edge while
FORCE[p] is 1, in func and in txoff, whatever the FIFO holds and whether TX_ENABLE is 0 or 1. LEVEL is a 10-bit two's-complement code, the same code as one
precoder output (value LEVEL / 32). A pair whose FORCE bit is 0 behaves exactly as without
DAC_TEST, idle symbol included, and the two ports stay equal in every cycle.

Forcing changes nothing behind the output registers. The FIFO is read as before, runs start and
end as before, and the precoded levels of a forced pair are read and dropped. UNDERFLOWS,
``pcs_ready``, ``pmc_tx_idle``, STATUS and FRAMES do not depend on DAC_TEST. When FORCE[p] is
cleared during a run, pair p continues with the run's next level, which was precoded from the
run's history and not from the forced level.

DAC_TEST is held on clk_reg and copied whole into clk_dac. A write takes effect in clk_reg at
the edge at which ``reg_ack`` rises. With clk_dac running, and counting the clk_dac rising edges
after that edge from 1, the output registers load the new setting at one edge from 3 to 6. So
the ports carry the old setting up to edge 2 and the new one from edge 6 on, on every pair
together (at most 6 clk_dac cycles, 7.5 ns, after the acknowledge). Between edges 3 and 5 each
cycle shows the whole old or the whole new setting, and the ports switch once. In no cycle does
a port mix bits of two settings, even when one write changes LEVEL and FORCE together. A read
returns the register as last written, at the same latency as any other register.

clk_dac may be stopped while DAC_TEST is written. The register then takes every write as usual
and keeps the last one, and once clk_dac runs again the ports carry that setting within 40
clk_dac cycles (50 ns) of its restart. A setting written earlier may show first for a few
cycles, whole.

CRC error
---------

To test a link partner's CRC error counter at bring-up, software can make exactly one frame go
out with a bad CRC-8. A CTRL write with bit 3 at 1 arms the error. The next frame whose CRC the
framer inserts after the write carries that CRC with its least significant bit (frame bit
3,258, see the design plan, Frame format) inverted before scrambling. Every other bit of that
frame and of every other frame is as without the error. Since the scrambler is
self-synchronising, the line differs from the error-free line from bit 3,258 on, and a receiver
that descrambles sees only that one bit changed. An arming hits one frame, unless that frame is
lost (see below), and CRC_ERR reads 1 from the write until that frame's CRC has been inserted,
then 0. A write with bit 3 at 0 changes nothing, so the other CTRL fields can be written while
an error is armed. A second arming before the hit does not add a second bad frame.

Because a CTRL read returns the armed state in bit 3, software that changes another CTRL field
by read-modify-write must write bit 3 as 0. Writing back a 1 that it read arms the error again,
and if the first error has hit in between, a second frame is hit.

The armed error is kept on VDD. It waits while TX_ENABLE is 0, through the TX-domain reset and
through a power-down and restore, and hits the first frame whose CRC is inserted after them.
``rst_n`` clears it. A frame that TX_ENABLE at 0 completes with idle blocks has its CRC inserted
like any other and can be the one that is hit.

Which frame is hit is decided in clk_core. Call E the clk_core edge at which the framer takes a
frame's last block (block 49, from the PCS or as an idle block), Ec the next edge, which starts
the cycle in which the frame's CRC is inserted, and Ew the clk_core edge at which a CTRL write
is performed. The frame is hit when Ew is at or before Ec, and otherwise the next frame is. At
the ports, Ew comes after the clk_reg edge at which the block starts the access (its request
taken, and the previous access finished on the clk_core side), three or more clk_core edges
later since the request passes a two-stage synchroniser, and more than 19 ns before the clk_reg
edge at which ``reg_ack`` rises (two clk_reg cycles of the acknowledge synchroniser, less the
clock trees' skew). So for a frame filled from the PCS, whose block 49 is transferred at edge E:

- If ``reg_ack`` rises no later than 19 ns after E, that frame is hit.
- If the clk_reg edge at which the block starts the access comes after E, the next frame is hit.
- Otherwise exactly one of the two is hit, the one that Ew gives.

A frame that TX_ENABLE at 0 completes with idle blocks has no block 49 at the PCS port. An
arming acknowledged before the write that clears TX_ENABLE is requested hits that frame or an
earlier one. One whose access overlaps the idle blocks hits that frame or the next, and which
is free.

A second arming whose Ew is at or before Ec of the frame that the first one hits adds nothing.
One whose Ew comes later arms the following frame, so two frames in a row are hit. A CTRL read
that the block performs after the write returns CRC_ERR at 1 until the hit. The read samples the
bit in its second clk_core cycle, so a read whose first cycle starts at Ec or later returns 0,
unless another arming came after. At the ports, a read whose ``reg_ack`` rises no later than
19 ns after E returns 1, and one that the block starts after E returns 0, again unless another
arming came after.

The error is made when the CRC is inserted, so a frame that is then lost (to a TX-domain reset,
to ``pmc_iso`` set outside the power sequence, or to vectors discarded after an underflow) uses
up the arming without reaching the line whole. While the core clamps are set no CRC insertion is
seen on VDD and an armed error stays armed. If ``pmc_iso`` is set outside the power sequence
within three clk_core cycles of an insertion, whether that insertion uses up the arming is free.

Register port
=============

The register port is a four-phase handshake on clk_reg.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - With ``reg_ack`` at 0, the requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
       ``reg_wdata`` valid. They must stay valid while ``reg_req`` is 1.
   * - 2
     - The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` holds
       the data while ``reg_ack`` is 1. After a write, its value is not specified.
   * - 3
     - The requester lowers ``reg_req``.
   * - 4
     - The block lowers ``reg_ack`` at the clk_reg edge that first samples ``reg_req`` at 0.

For an access that does not wait, ``reg_ack`` rises at the third or fourth clk_reg edge after
the edge that first samples ``reg_req`` at 1, since the request is synchronised into clk_core and
the acknowledge back into clk_reg. A new request may be raised as soon as ``reg_ack`` is 0. The
block starts it when the previous access has finished on its clk_core side, at most three
clk_reg cycles later. ``reg_rdata`` has no specified value while ``reg_ack`` is 0.

Some accesses wait before they are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - longest wait
   * - BANK_CMD during encoding
     - 249 clk_core cycles (one encoding of 247 reads and the two-cycle rule), about 280 ns
   * - STAGE (read or write) or BANK_CMD while the bank BIST runs
     - the rest of the BIST, at most 2,584 clk_core cycles (2.9 us)
   * - any access while the clk_core side is in reset
     - until the reset is released

Every access is acknowledged, including accesses to unmapped addresses, writes to read-only
registers and reads of write-only registers.

Power controller
================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - signal
     - behaviour
   * - ``pmc_iso``
     - Sets the clamps, which hold every output of the VDD_TX domain at 0 on the always-on
       side. The port clamps act on ``pmc_iso`` itself, so ``pcs_ready`` and ``scan_out[5:0]``
       are 0 while it is 1. The core clamps, on every other output, take ``pmc_iso`` through a
       two-stage clk_core synchroniser. They are set from the second clk_core edge after
       ``pmc_iso`` rises and cleared from the second edge after it falls (the third, if the
       change meets the synchroniser's setup window). While they are set, the encoder makes no
       bank read, no word enters the FIFO, the fields marked as clamped read 0, and the
       transmitter is stopped as if TX_ENABLE were 0, so the framer takes no block and starts
       no frame.
   * - ``pmc_tx_rst_n``
     - Resets the TX domain (see Resets). Its release starts no transfer by itself.
   * - ``pmc_tx_idle``
     - 1 when TX_ENABLE is 0, no frame is open, the VDD_TX domain is not busy (through its
       clamp), no frame-buffer BIST runs, the FIFO is empty, its read side waits and no FIFO
       restart is in progress. It comes from a clk_reg register behind a synchroniser.

After TX_ENABLE becomes 0, ``pmc_tx_idle`` rises within 900 clk_core cycles plus 4 clk_reg
cycles, provided clk_dac runs and TX_CLK_EN is 1 (see the design plan, Supplies and power
sequence, for the derivation). If a frame-buffer BIST runs in that time, the bound counts from
its end. It falls within 4 clk_reg cycles after TX_ENABLE becomes 1.

The power controller follows this sequence.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - phase
     - rule
   * - power-down
     - Wait for ``pmc_tx_idle`` at 1. Set ``pmc_iso``. Pull ``pmc_tx_rst_n`` low while clk_core
       and clk_dac run. Switch VDD_TX off no earlier than one clk_reg cycle after ``pmc_iso``
       was set, with clk_core running in that cycle, so that the core clamps are set.
   * - off
     - Keep ``pmc_iso`` at 1 and ``pmc_tx_rst_n`` at 0.
   * - restore
     - Switch VDD_TX on. Hold ``pmc_tx_rst_n`` low for at least 16 clk_core cycles with clk_core
       and clk_dac running, then raise it. At least one clk_reg cycle later, clear ``pmc_iso``.
       Software then sets TX_ENABLE.

The banks keep their contents through power-down, so no generator reload is needed.

Registers
=========

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and ignore writes.
"Clamped" marks a field that comes from the VDD_TX domain through a core clamp and reads 0
while the core clamps are set. RO fields ignore writes, WO fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 20 7 7 31

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - 0x54584501
     - Block identification.
   * - 0x004
     - CTRL
     - 0
     - TX_ENABLE
     - RW
     - 0
     - Transmission enabled.
   * -
     -
     - 1
     - TX_CLK_EN
     - RW
     - 1
     - TX clock runs. A write of 0 takes effect only while STATUS.TX_IDLE is 1, otherwise the
       bit stays 1.
   * -
     -
     - 2
     - AUX
     - RW
     - 0
     - Value of the auxiliary bit of each frame.
   * -
     -
     - 3
     - CRC_ERR
     - RW
     - 0
     - A write of 1 arms a one-shot CRC error (see CRC error). Reads 1 while an error is armed.
       A write of 0 changes nothing.
   * - 0x008
     - STATUS
     - 0
     - TX_IDLE
     - RO
     - 1
     - The condition of ``pmc_tx_idle``, on clk_core. It is 1 once the reset has ended.
   * -
     -
     - 1
     - TX_BUSY
     - RO, clamped
     - 0
     - A frame is open or the VDD_TX pipeline holds data.
   * -
     -
     - 2
     - BANK_WRITE_PENDING
     - RO
     - 0
     - A bank write waits. Since BANK_CMD is acknowledged only after its write, a register read
       always returns 0.
   * -
     -
     - 3
     - GEN_BIST_BUSY
     - RO
     - 0
     - The bank BIST runs.
   * -
     -
     - 4
     - FB_BIST_BUSY
     - RO, clamped
     - 0
     - The frame-buffer BIST runs.
   * -
     -
     - 5
     - BIST_REFUSED
     - RO
     - 0
     - Set by a BIST_CTRL write in which a requested start was refused. Otherwise cleared by a
       BIST_CTRL write in which a start was accepted. A start ignored because its BIST runs
       counts as not requested, and a write that requests no start leaves the bit unchanged.
   * - 0x00C
     - UNDERFLOWS
     - 15:0
     - COUNT
     - RW
     - 0
     - FIFO underflows while TX_ENABLE is 1, saturating at 0xFFFF. A write of any value clears
       it.
   * - 0x010
     - FRAMES
     - 31:0
     - COUNT
     - RO
     - 0
     - Frames completed by the framer, wrapping at 2^32. Not cleared by the TX-domain reset.
   * - 0x020
     - BIST_CTRL
     - 0
     - GEN_START
     - WO
     - 0
     - Starts the bank BIST.
   * -
     -
     - 1
     - FB_START
     - WO
     - 0
     - Starts the frame-buffer BIST.
   * - 0x024
     - BIST_STATUS
     - 8:0
     - GEN_FAIL
     - RO
     - 0
     - Bit b is 1 if bank b failed. Cleared by the next accepted start.
   * -
     -
     - 10:9
     - FB_FAIL
     - RO, clamped
     - 0
     - Bit 9 for frame buffer 0, bit 10 for frame buffer 1. Cleared by the next accepted start.
   * -
     -
     - 16
     - GEN_DONE
     - RO
     - 0
     - The bank BIST has finished. Cleared by the next accepted start.
   * -
     -
     - 17
     - FB_DONE
     - RO, clamped
     - 0
     - The frame-buffer BIST has finished. Cleared by the next accepted start.
   * - 0x030
     - DAC_TEST
     - 3:0
     - FORCE
     - RW
     - 0
     - Bit p forces pair p (pair A is 0) to LEVEL on ``dac_sym`` and ``echo_sym`` (see DAC test
       level).
   * -
     -
     - 25:16
     - LEVEL
     - RW
     - 0
     - Level of every forced pair, a 10-bit two's-complement code (value LEVEL / 32).
   * - 0x100 + 4i
     - STAGE i (i = 0 to 7)
     - 31:0
     - DATA
     - RW
     - 0
     - Staging register bits 32i + 31 to 32i.
   * - 0x120
     - BANK_CMD
     - 7:0
     - ADDRESS
     - WO
     - 0
     - Bank address to write.
   * -
     -
     - 11:8
     - BANK
     - WO
     - 0
     - Bank 0 to 8. A command for bank 9 to 15 writes nothing.
   * - 0x200 + 4 (16p + k - 1)
     - COEF p,k
     - 11:0
     - VALUE
     - RW
     - 0
     - Coefficient of pair p (0 to 3, pair A is 0), tap k (1 to 10). Two's complement, value
       VALUE / 1024. Taps above ``TAPS`` read 0 and ignore writes. Bits 31:12 read 0.

All other addresses read 0 and ignore writes.

Writing the generator
---------------------

Generator word k (k = 0 to 246) is written bank by bank. For bank b, software writes STAGE0 to
STAGE7 with bits 256b to 256b + 255 of the word and then BANK_CMD with ADDRESS k and BANK b. Bit
7j + r of word k is P[7k + r][j] (see the design plan, LDPC encoder, for the layout and an
example). The whole generator is 247 x 9 = 2,223 bank writes of nine accesses each.

The bank BIST
-------------

The bank BIST runs March C- on all 256 addresses of the nine banks in parallel, one operation
per clk_core cycle, with the staging register as the data background. Each write writes the
staging register, and each read compares with its complement. After each of the six elements
the BIST pauses four cycles and inverts the staging register in the second of them, so the
register ends with its start value. The BIST takes 10 x 256 + 6 x 4 = 2,584 clk_core cycles
(2.9 us). Afterwards every bank address holds the staging register's value, so the generator
must be written again after a bank BIST.

The frame-buffer BIST runs March C- on the 128 words of both frame buffers with the backgrounds
all zeros and all ones, in 10 x 128 = 1,280 clk_core cycles, and FB_BIST_BUSY stays 1 for one
more cycle for the last compare (1,281 cycles, 1.4 us).

Where requests meet
===================

Each case below is a point where two requests can meet on one address or resource. The outcome
is fixed unless the entry says that the order is free.

Generator banks and staging register
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - BANK_CMD while the encoder reads
     - The encoder reads every bank in each encoding cycle, so the bank write waits for a cycle
       without a read, and at least two cycles after the command. The access is acknowledged
       after the write. A read of that address in a later cycle returns the new row. A frame
       being encoded therefore uses the new row exactly if the encoder has not read that
       address when the write happens, and every frame whose encoding starts after the
       acknowledge uses it. To change the generator at a frame boundary, clear TX_ENABLE and
       wait for TX_IDLE.
   * - STAGE write while a bank write is pending
     - Cannot arise through the port, since BANK_CMD is acknowledged only after its write. The
       bank controller also holds any staging load while a write is pending, so a waiting
       write always takes the staging data it was given.
   * - Back-to-back rows
     - A row's eight STAGE writes and BANK_CMD may follow the previous BANK_CMD at once. Each
       row takes the staging data written for it.
   * - STAGE or BANK_CMD while the bank BIST runs
     - The access waits until the BIST ends and then takes effect.
   * - STAGE read while the bank BIST runs
     - The read waits until the BIST ends and then returns the staging register, which the BIST
       leaves at its start value.
   * - BANK_CMD while VDD_TX is off or the TX clock is stopped
     - No encoder read occurs, so the write takes place two cycles after the command.

BIST starts
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - GEN_START
     - Accepted when TX_ENABLE is 0 and TX_BUSY is 0, or when the core clamps are set. Otherwise
       refused, and BIST_REFUSED is set.
   * - FB_START
     - Accepted when TX_ENABLE is 0, TX_BUSY is 0, TX_CLK_EN is 1 and the core clamps are
       clear.
       Otherwise refused, and BIST_REFUSED is set.
   * - A start during traffic
     - Refused as above. Traffic, the banks and the frame buffers are not disturbed.
   * - A start while the same BIST runs
     - Ignored. The running BIST continues, and the start counts as not requested (see
       BIST_REFUSED).
   * - GEN_START and FB_START in one write
     - Each is judged alone. Both BISTs may run at the same time.
   * - TX_ENABLE set while a BIST runs
     - The transmitter stays stopped (``pcs_ready`` 0) until every BIST has ended, then starts.

Control and coefficients
------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - COEF write while precoding
     - The new value is used in every product formed from the next accepted level on. Sums
       formed before it keep the old value, so up to ``TAPS`` - 1 following levels mix old
       and new values, and a frame may mix old and new coefficients. For a clean change, write
       coefficients while TX_ENABLE is 0.
   * - AUX written during a frame
     - The framer samples AUX when it appends the auxiliary bit after block 49. The frame uses
       the value at that time.
   * - TX_ENABLE cleared mid-frame
     - The framer takes no block after the first edge following the change and completes the
       open frame with idle blocks (0x3D). If TX_ENABLE is set again before that frame is
       complete, idle blocks still complete it, and blocks are taken again from the next frame.
       That frame and every frame before it are encoded and sent. ``pmc_tx_idle`` rises within
       the bound above.
   * - TX_ENABLE set while TX_CLK_EN is 0
     - Nothing moves until TX_CLK_EN is 1. Transmission then starts.
   * - TX_CLK_EN cleared while the transmitter is not idle
     - The bit stays 1 and the other CTRL fields take their new values.
   * - CRC_ERR written 1 near the end of a frame
     - The frame is hit if the write is performed at or before the clk_core edge after the one
       that takes its block 49, otherwise the next frame is (see CRC error for the bounds at
       the ports).
   * - CRC_ERR written 1 while an error is armed
     - If the first error has not hit yet, nothing changes and one frame is hit. A write
       performed later than the edge after the one that takes block 49 of the frame being hit
       arms the next frame as well.
   * - CTRL written with bit 3 at 0 while an error is armed
     - The error stays armed. TX_ENABLE, TX_CLK_EN and AUX take their new values.
   * - UNDERFLOWS write in the cycle of an underflow
     - The clear wins and that underflow is not counted.
   * - Access to a clamped field while VDD_TX is off
     - A read returns 0 in that field (the core clamps are set). All other registers, including
       coefficients, staging and CTRL, work normally, since they are on VDD.

Output FIFO
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - FIFO empty while streaming
     - The DAC port sends the idle symbol. If TX_ENABLE is 1 the underflow is counted. The
       read side waits for 8 fresh words (one once TX_ENABLE is 0 and the VDD_TX domain is no
       longer busy) and restarts. The precoders
       are cleared and the words precoded before the clear are discarded, so the next run starts
       from cleared history.
   * - FIFO full
     - The precoders stall with their state held, and the stall propagates back through the
       hop, mapper, frame sequencer and framer to ``pcs_ready``. Nothing is lost.
   * - clk_dac stopped
     - The FIFO fills and holds the transmitter as when full. A run in progress continues when
       clk_dac runs again, and nothing is lost or sent twice.
   * - The last words of a transmission
     - After TX_ENABLE is cleared the FIFO sends everything it receives and then empties.
       This ending is not counted as an underflow.

DAC test level
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - DAC_TEST write during a run
     - Every pair changes between the old and the new setting at the same clk_dac edge, within
       the window of DAC test level. A pair that is forced before and after keeps a constant
       level up to that edge and the new LEVEL from it. Pairs not forced in either setting are
       not disturbed.
   * - DAC_TEST write while the FIFO is empty or in txoff
     - Forced pairs carry LEVEL and the other pairs the idle symbol. The read side waits and
       counts as without DAC_TEST.
   * - DAC_TEST read just after a write
     - The new value, since a read after the write's acknowledge finds the clk_reg register
       already written, even while the clk_dac copy is still on its way.
   * - Two DAC_TEST writes in a row
     - Each is taken whole in clk_dac, in order. Acknowledges are at least five clk_reg edges
       apart, so with clk_dac running the ports carry each setting for a while and never a mix
       of two.
   * - DAC_TEST writes while clk_dac is stopped
     - Each write is acknowledged and read back as usual. Once clk_dac runs, the ports carry
       the last written setting within 40 clk_dac cycles, possibly after one earlier setting,
       each whole.
   * - DAC_TEST write while the clk_core side is in reset
     - It waits with every other access, and takes effect once acknowledged.

Resets
======

``rst_n`` resets the whole block and ``pmc_tx_rst_n`` resets the VDD_TX domain alone. ``rst_n``
must be held low for at least three clk_reg cycles with all three clocks running. Each clock
domain takes the reset through its own synchroniser, asserts it two or three of its own cycles
after the port and releases it in the same way. Between domains the order of release is free.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - port
     - during ``rst_n``
     - after ``rst_n``
   * - ``pcs_ready``
     - 0 from the first clk_core edge at which the TX-domain reset is asserted.
     - 0 until TX_ENABLE is written 1.
   * - ``dac_sym``, ``echo_sym``
     - 0 from the first clk_dac edge at which the clk_dac reset is asserted.
     - Idle symbol until the first run.
   * - ``reg_ack``
     - 0 in every cycle in which the clk_reg reset is asserted. An access in progress is
       dropped.
     - A request that is 1 at the release, or raised in the first cycle after it, is served as a
       new access. It waits while the clk_core side is still in reset.
   * - ``reg_rdata``
     - 0.
     - As for any access.
   * - ``pmc_tx_idle``
     - 0.
     - 1 within 4 clk_reg cycles after the last domain leaves reset, since the transmitter is
       idle after reset.
   * - registers
     - Reset values. Bank contents are kept.
     - Reset values.
   * - DAC_TEST and forced pairs
     - DAC_TEST is 0 from the first clk_reg edge of the clk_reg reset, its clk_dac copy is 0
       from the first clk_dac edge of the clk_dac reset, and ``dac_sym`` and ``echo_sym`` are 0
       on every pair.
     - No pair is forced. A DAC_TEST request at the release or in the first clk_reg cycle after
       it is served as a new access and takes effect from its acknowledge with the usual
       latency.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - port
     - during the TX-domain reset
     - after the TX-domain reset
   * - ``pcs_ready``
     - 0 from the first clk_core edge at which the reset is asserted. Blocks taken before that
       edge belong to frames that the reset drops.
     - 0 until the FIFO flush is complete, then 1 when TX_ENABLE is 1. With clk_dac running
       the flush completes at most 24 clk_core cycles after the reset was asserted. A stopped
       clk_dac holds the flush, which then completes at most 24 clk_core cycles after clk_dac
       runs again. The first block taken starts a new frame, with the scrambler state all
       ones.
   * - ``dac_sym``, ``echo_sym``
     - Pairs not forced by DAC_TEST: words already in the FIFO are sent until the flush request
       reaches the read side, at most 8 clk_dac cycles after the reset is asserted, then the
       idle symbol. The words left
       are discarded. The flush counts no underflow, but if the FIFO runs empty before the
       request arrives while TX_ENABLE is 1, that one underflow is counted.
     - Pairs not forced: idle symbol until the first run of the new frames, which starts from
       cleared history.
   * - register port
     - Served normally. Clamped fields read the reset values of the VDD_TX domain. CTRL,
       coefficients, staging, counters and banks keep their values.
     - Served normally.
   * - DAC_TEST and forced pairs
     - DAC_TEST and its clk_dac copy keep their values, since both are on VDD and the TX-domain
       reset does not reach them. A forced pair carries LEVEL in every cycle, before, during and
       after the flush.
     - A forced pair still carries LEVEL. A DAC_TEST access in the first cycle after the reset
       ends is served normally.
   * - ``pmc_tx_idle``
     - 1 once the flush is complete if TX_ENABLE is 0, else 0.
     - As the idle condition.

The TX-domain reset runs the TX clock even while TX_CLK_EN is 0, so it always takes effect. A
reset with words in the FIFO flushes them as above, and ``pcs_ready`` stays low until the flush
completes, so ``pmc_tx_idle`` can rise afterwards.

If ``pmc_iso`` is set while the transmitter is not idle, which is outside the power sequence,
the outputs stay defined. ``pcs_ready`` is 0, and once the core clamps are set no bank read or
FIFO word comes from the VDD_TX domain and the FIFO sends what it holds and then underflows
(counted while TX_ENABLE is 1). The frames in flight are lost, and the TX-domain reset is needed
before ``pmc_iso`` is cleared.

A power-down and restore (``pmc_iso`` set, VDD_TX off and on again, ``pmc_tx_rst_n`` pulsed,
``pmc_iso`` cleared) leaves DAC_TEST and its clk_dac copy as they were, since both are on VDD.
An armed CRC error also stays armed and hits the first frame after the restore.
A forced pair carries LEVEL through the whole sequence and is never unknown, while the other
pairs send the idle symbol. DAC_TEST can be read and written while VDD_TX is off, and an access
in the first cycle after ``pmc_iso`` falls is served normally.
