=========================
Rathenow-TXE design plan
=========================

Rathenow-TXE is the 10GBASE-T transmit encoder for one port of a quad-port BASE-T PHY. It
takes 64B/65B blocks from the PCS, builds LDPC frames, maps them to 128-DSQ symbols, precodes
each of the four pairs with a Tomlinson-Harashima precoder and sends one 10-bit level per pair
in every DAC cycle. It is a flat ASAP7 block with a 900 MHz core clock, 11 SRAMs and two
supplies. This plan is the block's specification together with its floorplan and clocking.
What is seen at the ports and registers, with every collision of requests, is specified in
the interface specification.

One frame carries 50 blocks, 3,200 data bits (50 x 64), and leaves the block as 512 DSQ
symbols in 320 ns, so the block carries 3,200 bits / 320 ns = 10 Gb/s.

Units and supplies
==================

The hierarchy follows the two supplies. ``u_tx`` (``txe_tx``) holds everything on the switched
supply VDD_TX, and ``u_aon`` (``txe_aon``) holds everything on the always-on supply VDD. Every
signal that leaves ``u_tx`` passes a clamp in ``u_aon``. Signals from ``u_aon`` enter ``u_tx``
freely.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - module
     - supply
     - function
   * - ``txe_framer``
     - VDD_TX
     - Takes 65-bit blocks on valid/ready, adds the auxiliary bit and CRC-8, scrambles the
       frame and writes it as 64-bit words into the frame buffer being filled.
   * - ``txe_fbuf_ctrl``
     - VDD_TX
     - Frame sequencer. Owns the two frame buffers (``txe_sram_fb``) and swaps them.
   * - ``txe_ldpc_ctrl``
     - VDD_TX
     - Reads the information bits seven per cycle and makes one generator read per cycle.
   * - ``txe_ldpc_slice`` (9)
     - VDD_TX
     - Parity accumulator for the columns of one bank, and its part of the parity chain.
   * - ``txe_mapper``
     - VDD_TX
     - Maps three uncoded and four coded bits to a 128-DSQ point, one level per pair per cycle.
   * - ``txe_hop``
     - VDD_TX
     - One register stage with a skid buffer between the mapper and the precoders.
   * - ``txe_precoder`` (4)
     - VDD_TX
     - Tomlinson-Harashima precoder, one per pair.
   * - ``txe_fb_bist``
     - VDD_TX
     - March C- test of the two frame buffers.
   * - ``txe_regif``
     - VDD
     - Four-phase register port on clk_reg, carried to clk_core.
   * - ``txe_csr``
     - VDD
     - Control and status, coefficients, the 256-bit staging register and bank commands.
   * - ``txe_gen_bank`` (9)
     - VDD
     - One generator bank (``txe_sram_gen``) with its controller for encoder reads, register
       writes and BIST.
   * - ``txe_gen_bist``
     - VDD
     - March C- test of the nine banks in parallel.
   * - ``txe_outfifo``
     - VDD
     - Asynchronous FIFO from clk_core to clk_dac, 16 words of 41 bits.
   * - ``txe_outstage``
     - VDD
     - ``dac_sym`` and ``echo_sym`` registers, loaded from the same FIFO word.
   * - ``txe_clamp``
     - VDD
     - One AND gate per ``u_tx`` output. The port clamps (``pcs_ready``, ``scan_out[5:0]``) are
       on ``pmc_iso``, the core clamps on its clk_core synchroniser.

The wrappers are ``txe_sram_gen`` (``fakeram7_256x256``), ``txe_sram_fb``
(``fakeregfile_128x64``), ``txe_clkgate`` (``ICGx1_ASAP7_75t_R``), ``txe_sync`` (two
flip-flops or more, no reset) and ``txe_rstsync``. The generator banks are on VDD, so the
generator survives a power-down of the transmitter and needs no reload at link-up.

Both SRAMs come with a typical view only. Every figure that rests on it is an estimate wherever
this plan, the README or the hand-off notes give it: timing through SRAM pins at SS and FF
(timed with a 10% derate on the macros), the macros' power, and the macros' part of the static
drop.

The number of precoder taps is the parameter ``TAPS`` (planned 8, accepted 6 to 10). It sets
most of the cell count.

Frame format
============

Frame bits are numbered in transmission order. Block k (k = 0 to 49) takes frame bits 65k to
65k + 64, and frame bit 65k + i is ``pcs_data[i]`` of that block. Frame bit 3,250 is the
auxiliary bit (CTRL.AUX). Frame bits 3,251 to 3,258 are the CRC-8, most significant bit
first. A frame has 50 x 65 + 1 + 8 = 3,259 bits.

The CRC-8 has the polynomial x^8 + x^2 + x + 1. Its register starts at 0x00 in every frame and
takes frame bits 0 to 3,250 (the blocks and the auxiliary bit, before scrambling) one at a
time in frame order. For each bit d the CRC computes fb = c[7] XOR d, shifts c left by one and XORs in
0x07 when fb is 1. There is no final XOR. The appended bits are c[7], c[6], ..., c[0]. The
framer samples CTRL.AUX when it appends the auxiliary bit, after block 49. From release 1.4, a
frame hit by CTRL.CRC_ERR carries c[0] inverted in frame bit 3,258, before scrambling (see ECO 2).

The scrambler is the self-synchronizing scrambler 1 + x^39 + x^58. It scrambles every frame
bit, the auxiliary bit and CRC included, as s[n] = d[n] XOR s[n-39] XOR s[n-58]. Its state is the
last 58 scrambled bits and carries from one frame into the next. A TX-domain reset sets every
state bit to 1.

Scrambled frame bits 0 to 1,722 are the 1,723 information bits of the LDPC code. Scrambled
frame bits 1,723 to 3,258 are the 1,536 uncoded bits (uncoded bit t is frame bit 1,723 + t).
The information bits come first so that the encoder can start while the framer is still
filling the frame. The code adds 325 parity bits, so a frame carries 3,259 + 325 = 3,584 bits,
which is 512 DSQ symbols of seven bits.

When TX_ENABLE is low the framer starts no new frame and takes no block from the PCS. If a frame
is open (at least one block taken), the framer completes it with its own idle control blocks,
so a frame is never left half filled. The idle control block is the 65-bit value 0x3D (bit 0 is
1, the control flag, bits 8 to 1 are 0x1E, the block type, and all other bits are 0).

Frame buffers
=============

Each frame buffer is a ``fakeregfile_128x64`` (one read and one write port, 128 words of 64
bits). Every write is a full word. One frame fills 57 of the 128 words.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - content
   * - 0 to 50
     - Scrambled frame bit 64w + k at word w, bit k. Word 50 bits 59 to 63 are 0, since
       51 x 64 = 3,264 = 3,259 + 5.
   * - 51 to 55
     - Parity bit p[5 + 64(w - 51) + k] at word w, bit k (p[5] to p[324], 5 x 64 = 320 bits).
   * - 56
     - Parity bits p[0] to p[4] at bits 0 to 4. Bits 5 to 63 are 0.

This layout keeps the coded bits in 64-bit steps. The information bits end at word 26, bit 58
(1,722 = 26 x 64 + 58), so p[0] to p[4] complete that word as coded bits 1,723 to 1,727 and
coded bit 1,728 + 64m + k is p[5 + 64m + k] in word 51 + m. The mapper reads the coded bits as
words 0 to 26 with bits 59 to 63 of word 26 taken from word 56, then words 51 to 55. It reads
the uncoded bits from word 26, bit 59, to word 50, bit 58.

The two buffers alternate by frame. In frame period N, buffer X is filled by the framer with
frame N and read by the encoder (information words 0 to 26), and buffer Y, holding frame N-1,
receives its parity (words 51 to 56) from the parity chain and is read by the mapper. The
encoder trails the framer and never reads a word before the framer has written it.

The buffers swap when the framer has written frame N, the encoder has finished frame N, the
mapper has finished frame N-1 (or there is none) and the parity chain is idle. At the swap, the
slices load frame N's parity into the chain, the chain starts writing it into the new drain
buffer, and the mapper starts frame N. The mapper waits if it needs a parity word that is not
written yet. In the normal schedule it never does (see Frame schedule).

LDPC encoder
============

The code is the systematic (2048,1723) LDPC code. The parity is the generator's dense parity part
P (1,723 rows by 325 columns) multiplied by the information bits, so
p[j] = XOR over i = 0 to 1,722 of (info[i] AND P[i][j]), for j = 0 to 324. The hardware does
not depend on the matrix. The generator is written through the register port (the bench may
preload the banks).

Generator word layout
---------------------

The encoder handles seven information bits (seven rows of P) per cycle, so the generator is
stored as 247 words of seven rows (1,723 = 7 x 246 + 1). Word k holds rows 7k to 7k + 6 laid out
by parity column, so bit 7j + r of word k is P[7k + r][j] (j up to 324, r up to 6, 7k + r up to
1,722). All other bits are 0. A word needs 7 x 325 = 2,275 bits, and the nine banks give
9 x 256 = 2,304, so 29 bits of bank 8 are unused.

Bank b (0 to 8) holds bits 256b to 256b + 255 of every word at address k, bit t holding word
bit 256b + t. Addresses 247 to 255 are unused by the encoder. Because the rows of one column
are adjacent, each bank holds whole columns except at its edges, and each bank feeds only its
own slice.

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 52

   * - bank
     - columns owned
     - count
     - column that straddles into the next bank
   * - 0
     - 0 to 36
     - 37
     - 36 (rows 0 to 3 in bank 0, rows 4 to 6 in bank 1)
   * - 1
     - 37 to 73
     - 37
     - 73 (row 0, rows 1 to 6)
   * - 2
     - 74 to 109
     - 36
     - 109 (rows 0 to 4, rows 5 and 6)
   * - 3
     - 110 to 146
     - 37
     - 146 (rows 0 and 1, rows 2 to 6)
   * - 4
     - 147 to 182
     - 36
     - 182 (rows 0 to 5, row 6)
   * - 5
     - 183 to 219
     - 37
     - 219 (rows 0 to 2, rows 3 to 6)
   * - 6
     - 220 to 255
     - 36
     - none (column 255 ends at bit 1,791, the last bit of bank 6)
   * - 7
     - 256 to 292
     - 37
     - 292 (rows 0 to 3, rows 4 to 6)
   * - 8
     - 293 to 324
     - 32
     - none

A slice owns the columns whose first bit 7j lies in its bank (37 + 37 + 36 + 37 + 36 + 37 + 36
+ 37 + 32 = 325). For a straddling column, the next slice computes the partial sum of the top
rows from its own bank (a spill fragment) and hands it back when the parity is loaded into the
chain.

As an example, P[73][40] is row r = 3 of word k = 10. Its word bit is 7 x 40 + 3 = 283, which is
bank 1, bit 27. Software writes it as bit 27 of STAGE0 and then BANK_CMD with bank 1 and
address 10.

Read pipeline
-------------

Encoder cycle k (k = 0 to 246) uses information bits 7k to 7k + 6 and generator word k. In cycle
246 only bit 1,722 is valid, and bits 1,723 to 1,728 are forced to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - c
     - ``txe_ldpc_ctrl`` drives ``gen_rd_en`` and ``gen_rd_addr`` = k from registers. They pass
       the clamps.
   * - c + 1
     - Each ``txe_gen_bank`` registers them onto the SRAM's ``ce_in`` and ``addr_in``.
   * - c + 2
     - ``rd_out`` is valid. Each slice takes its bank's 256 bits from the SRAM pins directly,
       with no capture register, and accumulates.

The seven information bits of cycle k pass two registers in each slice so that they meet the
bank data of cycle c + 2. Only these seven bits and a valid strobe run along the strip. The
2,304-bit read bus never runs along the strip, since each bank's outputs go down its own
channel to its own slice.

Slices and the parity chain
---------------------------

In every valid encoder cycle slice b computes acc[j] = acc[j] XOR (XOR over r of info[r] AND
row r of column j) for each column it owns, from the bank's output pins. The accumulators clear
when their content is loaded into the parity chain.

The parity chain holds the 325 parity bits and shifts them west toward the frame buffers in
four lanes, four bits per cycle, so no wide bus crosses the strip. At the swap the slices load
frame N's parity (spill fragments XORed in). The chain holds 328 positions, three zeros ahead of
p[0] to p[324], and emits positions 4i to 4i + 3 in cycle i after the swap. It writes word 56
(p[0] to p[4]) first, then words 51 to 55.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - word written
     - last bit
     - chain cycle (4 bits per cycle)
   * - 56
     - p[4]
     - 1
   * - 51
     - p[68]
     - 17
   * - 52
     - p[132]
     - 33
   * - 53
     - p[196]
     - 49
   * - 54
     - p[260]
     - 65
   * - 55
     - p[324]
     - 81

The mapper first needs a parity bit at DSQ symbol 430 (coded bits 1,720 to 1,723), which it
reaches in cycle 2 x (430 div 4) = 214 after the swap. The chain finishes in 82 cycles, so at
four bits per cycle it leaves about 130 cycles of margin. At one bit per cycle it would finish
after 325 cycles, too late, and two bits per cycle is the least rate that meets cycle 214.

Mapper
======

Coded bit i is information bit i for i up to 1,722 and parity bit p[i - 1,723] above that
(2,048 coded bits). DSQ symbol s (s = 0 to 511) takes coded bits c0 to c3 = c[4s] to c[4s + 3]
and uncoded bits u0 to u2 = uncoded bits 3s to 3s + 2. It maps them as follows.

- a = 4 u1 + 2 u0 + c1 and b = 4 u2 + 2 (c3 XOR u0) + c2 (each 0 to 7).
- i = 2a + c0 and j = 2b + c0 (each 0 to 15, with equal parity, so 128 of the 256 grid points).
- The first level is x = 2i - 15 and the second level is y = 2j - 15 (odd integers from -15 to
  15).

For example, c0 to c3 = 1, 0, 1, 1 and u0 to u2 = 1, 0, 1 give a = 2, b = 5, i = 5, j = 11,
x = -5 and y = 7.

Symbol s goes to pair s mod 4 (pair A is 0, pair D is 3), and its two levels are that pair's
levels 2 (s div 4) and 2 (s div 4) + 1. So the mapper emits one vector of four levels per cycle,
one per pair, and a frame is 256 vectors (512 x 2 / 4). Vector m carries, for pair p, level
m mod 2 of symbol 4 (m div 2) + p. The mapper hands vectors to ``txe_hop`` on valid/ready, and
the hop's skid buffer keeps any combinational ready path from crossing the strip.

Precoders
=========

Each pair has a Tomlinson-Harashima precoder with ``TAPS`` feedback taps. All four advance
together. A coefficient c_k (k = 1 to ``TAPS``) is a 12-bit two's-complement number with value
c_k / 1024, so it spans [-2, 2). An output y is a 10-bit two's-complement code with value y / 32,
so it spans [-16, 16). The input level x is the odd integer from the mapper.

The precoder computes in integers in units of 2^-15 (a coefficient unit times an output unit)::

  V[n] = x[n] * 2^15 - (sum over k = 1 to TAPS of c_k * y[n-k])
  y[n] = V[n][19:10]

Taking bits 19 to 10 is floor(V / 1024) reduced modulo 1,024 into the 10-bit two's-complement
range. This is the modulo-32 wrap of the level domain, and the rounding is a truncation toward
minus infinity at 1/32. Only the low 20 bits of each product and sum affect the result, so the
arithmetic is 20 bits wide. The history y[n-k] before the first level after a clear is 0.

Two examples with c_1 = 512 (0.5) and the other taps 0: x = 15 with y[n-1] = 0 gives
V = 491,520 and y = 480 (15.0). x = 15 with y[n-1] = -480 and c_1 = 1,024 (1.0) gives
V = 983,040, whose bits 19 to 10 are 960, which is -64 as a 10-bit code (-2.0, that is 30 wrapped
by 32).

Transposed look-ahead
---------------------

The newest output feeds back within one cycle, so only the first tap can sit in the loop. We
keep look-ahead sums S_k (k = 2 to ``TAPS``, 20 bits each) and the last output y_last. At each
advance:

- y[n] = bits 19 to 10 of (x[n] x 2^15 - c_1 x y_last - S_2)
- S_k becomes c_k x y_last + S_(k+1), with S_(TAPS+1) = 0
- y_last becomes y[n]

Before advance n, S_2 equals the sum over k >= 2 of c_k x y[n-k], so the result equals the
formula above. The one-cycle loop holds only c_1 x y_last, the subtraction and the wrap. That
product is built by hand. Radix-4 Booth digits of y_last select precomputed multiples of c_1,
a carry-save tree sums them with x and S_2, and one prefix adder finishes. Taps 2 and above use
outputs at least two levels old and are summed a cycle ahead.

The state advances only when a level is accepted, so the pipeline may stall at any cycle. The
clear input sets y_last and every S_k to 0 before the next level and wins over an advance. A
coefficient written while precoding is used in every product formed from the next accepted
level on. The sums already held were formed with the old value, so up to ``TAPS`` - 1 levels
after a coefficient write mix old and new values.

Each advance pushes one 40-bit word (pair A in bits 9 to 0, pair D in bits 39 to 30) into the
output FIFO one cycle later. The precoders advance when the hop holds a vector, the FIFO is not
full and no clear is pending.

Output FIFO and output stage
============================

``txe_outfifo`` is an asynchronous FIFO of 16 words from clk_core to clk_dac with Gray-coded
pointers. A word is 40 level bits and one epoch bit. The storage registers are on clk_core, and
the read side reads them combinationally into the clk_dac output registers, qualified by the
synchronised write pointer. ``txe_outstage`` loads ``dac_sym`` and ``echo_sym`` from the same
word in the same clk_dac cycle.

The write side reports full when it holds 15 words or more. The push is registered one cycle
after the precoders advance, so one more word can arrive after the full flag stops them, and
15 + 1 = 16 fits.

DAC test level
--------------

From release 1.2 the register DAC_TEST (interface specification, DAC test level) can force
chosen pairs to one constant level. The register is held in the clk_reg side of the register
port (``txe_regif``), not in the CSR, so that the setting needs one crossing only. It is
written at the clk_reg edge that raises ``reg_ack`` and read back from there. The CSR treats
its address as unmapped, so the access still runs through clk_core and is acknowledged in the
usual way.

The setting crosses into clk_dac whole, by a closed toggle handshake. Beside the register,
``txe_regif`` keeps a transfer copy of its 14 bits (FORCE and LEVEL) and a transfer toggle.
``txe_outstage`` synchronises the toggle with a two-stage ``txe_sync``, and at the first clk_dac
edge at which the synchronised toggle differs from its last taken value it copies all 14 bits
at once into its own setting register and takes the new toggle value. That value returns to
clk_reg through another two-stage ``txe_sync``. The transfer copy is loaded, and its toggle
flipped, only at a clk_reg edge at which the returned toggle equals the transfer toggle (no
transfer pending) and the register's next value differs from the copy. So the copy never
changes while clk_dac may be taking it, whatever the clk_dac rate, and the last written value
always arrives. No register access waits for the handshake.

The output registers take, for each pair, the copied LEVEL where FORCE is set and their release
1.1 value otherwise (the FIFO's field, or the idle symbol), so ``dac_sym`` and ``echo_sym`` keep
sharing one next value.

With clk_dac running a write never finds a transfer pending. Its acknowledge edge loads the
register and the transfer copy together, and the copy is taken in clk_dac within 5 cycles, while
the returned toggle reaches clk_reg within three clk_reg edges. The next acknowledge is at least
five clk_reg edges later. The latency counts from the acknowledge. The toggle path is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_dac period (1.25 ns), counted between clock
pins, and the two clock trees can differ at those pins by up to about 0.15 ns (each clock's
mean insertion within 30 ps of clk_core's, 30 ps of skew each, 5% OCV). So the first stage takes
the new toggle at the first, second or third clk_dac edge after the acknowledge and, at the
early end, just before the first. The second stage follows one edge later, the setting register
one more and the output registers one more: edge 3 at the earliest and edge 6 at the latest.

If clk_dac is stopped, writes go on into the register, and at most one transfer waits. After
the restart the waiting copy is taken at edge 3 and the output registers load it at edge 4, its
returned toggle reaches clk_reg within 30 ns plus the bound, and the last written value follows
within 6 more clk_dac edges, about 42.5 ns in all, so the interface specification gives 50 ns.

The register, its transfer copy and toggle reset with ``rst_reg_n``, and the clk_dac setting
register and its taken toggle with ``rst_dac_n``. The synchroniser stages have no reset and
take a known value within two cycles of their clock. All of it is on VDD, so neither the
TX-domain reset nor a power-down touches it.

Read side
---------

The read side has two states. In WAIT it sends the idle symbol (0 on every pair). In STREAM it
sends one word per clk_dac cycle. A word is fresh when its epoch bit equals the read side's
expected epoch, and stale otherwise. The read side discards a stale head word (pops it without
sending it) in every clk_dac cycle, in either state.

- WAIT becomes STREAM when at least 8 words are held and the head word is fresh. Eight words
  cover the pointer synchronisation (about three cycles) and the gap at a buffer swap. Once
  TX_ENABLE is 0 and the VDD_TX domain is no longer busy (both synchronised into clk_dac), one
  fresh word is enough, so that a frame tail shorter than eight words after a restart is still
  sent and the FIFO can empty before power-down.
- In STREAM, when no word is held, the read side sends the idle symbol, counts an underflow if
  TX_ENABLE (synchronised into clk_dac) is 1, returns to WAIT and starts a restart.

Epoch restart
-------------

A receiver expects the precoder history to continue across the symbols it sees. After the line
has carried idle symbols, the next levels must therefore come from cleared history. The epoch
bit does this.

1. When the read side leaves STREAM, or takes a flush request, it toggles its expected epoch.
2. The toggled epoch is synchronised into clk_core. The write side pulses ``precoder_clear`` to
   the precoders, takes the new epoch one cycle later and tags every later word with it.
3. Words pushed before step 2 carry the old epoch and are discarded by the read side.

So every level sent after an idle gap was precoded from cleared history. A 1-bit epoch is
unambiguous as long as no stale word is left when the epoch toggles again. STREAM is entered
only with a fresh head word, after all stale words ahead of it were discarded, and a flush
drops every word held, which keeps the rule.

Flush on TX-domain reset
------------------------

When the TX-domain reset asserts, pushes stop, and three clk_core cycles later, once the last
write pointer has reached the read side, the write side sends a flush request. The read side
drops every word it holds, leaves STREAM without counting an underflow, sends the idle symbol,
toggles its epoch and acknowledges. ``fifo_flush_busy`` holds ``pcs_ready`` low until the
acknowledge is back and the write side has taken the new epoch. The flush takes the delay (4
clk_core cycles), the request's synchronisation (3 clk_dac cycles), the acknowledge (4 clk_dac
cycles) and its way back (3 clk_core cycles plus 1), about 4.4 + 3.8 + 5.0 + 4.4 = 17.6 ns, so
at most 24 clk_core cycles after the reset asserts. With clk_dac stopped the request waits in
its synchroniser, and the last three steps (about 13 ns) follow once clk_dac runs again. If the
FIFO runs empty before the request arrives and TX_ENABLE is 1, that one underflow is counted.

Frame schedule
==============

A frame period is 320 ns, which is 288 clk_core cycles (288 x 1.111 ns) and 256 clk_dac cycles
(256 x 1.25 ns). The DAC takes one vector per clk_dac cycle, so it needs 256 vectors per 320 ns,
exactly one frame.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - step
     - clk_core cycles
     - note
   * - framer takes 50 blocks
     - 50 at least
     - one block per cycle, plus two cycles to write word 50
   * - encoder, 247 reads
     - 247 + 2
     - trails the framer, read latency 2
   * - parity load and chain
     - 1 + 82
     - starts at the swap, six words written
   * - mapper, 256 vectors
     - 256
     - one vector per cycle when not stalled
   * - DAC, 256 words
     - 288
     - 256 clk_dac cycles

The core side can turn a frame around in about 256 cycles plus a few cycles at the swap, so the
DAC sets the pace through the FIFO's back-pressure and the core side has 288 - 256 = 32 cycles
(11%) of margin per frame. The encoder needs 249 of the 256 cycles, which leaves a gap of at
least 7 cycles without bank reads in every frame period. With the PCS at line rate (one block
per 5.76 cycles) the framer finishes near the end of the period and the encoder, trailing it,
still finishes within it, since it needs only blocks 0 to 26 for the information bits.

The testbench's workload run prints ``FIGURE frame_cycles N``, the mean clk_core cycles per frame
in steady state at the specified clocks, rounded to the nearest integer. The goal holds it at
288 or less. The run also prints the encoder's cycles per frame.

Supplies and power sequence
===========================

VDD_TX feeds ``u_tx``: the framer, the frame buffers, the encoder logic and slices, the mapper,
the hop and the precoders. VDD feeds the banks, the register port, the coefficients, the FIFO and
output stage, the clamps, the clock gate and the reset synchronisers. Both are 0.7 V with a
common VSS, so no level shifters are needed. Nothing on VDD takes a VDD_TX signal except
through a clamp, and each clamp holds its signal at 0, which is the idle value of every
``u_tx`` output (all are active high). This includes ``pcs_ready`` and the ``scan_out`` bit of
every VDD_TX chain.

Power-down
----------

1. Software clears TX_ENABLE.
2. The framer completes the open frame with idle blocks. The pipeline and the FIFO drain.
3. ``pmc_tx_idle`` rises.
4. The power controller sets ``pmc_iso``, pulls ``pmc_tx_rst_n`` low with clk_core and clk_dac
   running, and switches VDD_TX off once the core clamps are set (interface specification,
   Power controller).

``pmc_tx_idle`` is a clk_reg register behind a synchroniser. It is 1 when TX_ENABLE is 0, no
frame is open, ``u_tx`` is not busy (through its clamp), no frame-buffer BIST runs, the FIFO is
empty, its read side is in WAIT and no restart is in progress. STATUS.TX_IDLE is the same
condition on clk_core.

The bound on ``pmc_tx_idle`` (interface specification, Power controller) is derived from the
worst case, in which TX_ENABLE falls just after a swap with frame N open and frame N-1 starting
in the mapper.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - running total
   * - mapper finishes frame N-1, paced by the DAC (frame N is completed and encoded meanwhile)
     - 288
     - 288
   * - swap, then the mapper drains frame N, paced by the DAC
     - 290
     - 578
   * - last 16 FIFO words and 3 words in the hop and precoders at 1.25 ns
     - 21
     - 599
   * - restart after the drain, status into clk_core
     - 9
     - 608
   * - synchronisation into clk_reg and the output register
     - 4 clk_reg
     -

This gives about 610 clk_core cycles plus 4 clk_reg cycles. The bound keeps about 290 cycles,
one frame period, for mapper stalls and one restart during the drain.

Restore
-------

1. The power controller switches VDD_TX on with ``pmc_iso`` at 1 and ``pmc_tx_rst_n`` at 0.
2. It holds ``pmc_tx_rst_n`` low for at least 16 clk_core cycles with clk_core and clk_dac
   running, then raises it.
3. At least one clk_reg cycle later it clears ``pmc_iso``.
4. Software sets TX_ENABLE.

Sixteen cycles cover the reset synchroniser (2 cycles) and the synchronous reset of every
``u_tx`` flip-flop (1 cycle) with margin. The FIFO flush may still run at the release, and
``pcs_ready`` stays low until it completes. One clk_reg cycle (9 clk_core cycles) covers the
release of the reset synchroniser before the clamps open.

Resets
======

``rst_n`` resets the whole block and ``pmc_tx_rst_n`` resets the TX domain. Each reset reaches
each clock domain through its own ``txe_rstsync`` (two flip-flops on the raw reset), so it
asserts and releases on a clock edge of that domain. All flip-flops use synchronous reset,
since no scan flip-flop of the kit has an asynchronous one. ``scan_mode`` holds every
synchroniser output inactive.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - reset
     - source
     - clock
     - what it resets alone
   * - ``rst_core_n``
     - ``rst_n``
     - clk_core
     - CSR (all registers to their reset values), staging register, bank controllers (a
       pending bank write is dropped, ``ce_in`` and ``we_in`` 0), bank BIST, the clk_core side
       of the register port, the FIFO write pointer and write side.
   * - ``rst_tx_n``
     - ``rst_n`` AND ``pmc_tx_rst_n``
     - clk_core (applied on clk_tx)
     - All of ``u_tx``: the open frame and every frame in flight are dropped, the scrambler
       state becomes all ones, the precoder history 0, the frame-buffer BIST results 0. The
       FIFO is flushed (see Output FIFO). ``pcs_ready`` is 0 in every cycle of the reset and
       until the flush completes.
   * - ``rst_dac_n``
     - ``rst_n``
     - clk_dac
     - FIFO read pointer, read side to WAIT, expected epoch 0, ``dac_sym`` and ``echo_sym`` to
       0, the DAC_TEST setting register and its taken toggle to 0.
   * - ``rst_reg_n``
     - ``rst_n``
     - clk_reg
     - The clk_reg side of the register port and ``pmc_tx_idle`` (0), DAC_TEST with its transfer
       copy and toggle (0). ``reg_ack`` is 0 in every cycle of the reset.

The clock gate of the TX branch is forced on while ``rst_tx_n`` is asserted, so the synchronous
reset reaches ``u_tx`` even with TX_CLK_EN at 0. The banks and frame buffers are not reset.
The banks keep their contents through every reset and every power-down.

``rst_n`` must be held low for at least three clk_reg cycles (30 ns) with all three clocks
running, so that every synchroniser sees it. The domains then release in any order, within two
or three cycles of their own clocks. The order is free because nothing crosses between them
until software has written TX_ENABLE or DAC_TEST, which takes several clk_reg cycles after
``rst_reg_n`` releases. A register request that arrives while the clk_core side is still in reset waits.

Test modes and scan
===================

The block has three modes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - conditions
   * - func
     - Both supplies on. ``scan_en`` and ``scan_mode`` 0. The three clocks at 900, 800 and
       100 MHz, mutually asynchronous.
   * - txoff
     - VDD_TX off and the clamps set. It is func with ``pmc_iso`` and the core clamps' control
       held at 1. The banks, the
       register port, the FIFO and the output stage work, and the DAC port sends the idle symbol
       on every pair not forced by DAC_TEST.
   * - shift
     - Scan test, shift and capture. ``scan_mode`` 1, ``pmc_iso`` 0, resets inactive,
       ``scan_en`` free. clk_core, clk_dac and clk_reg are driven in phase from one 100 MHz
       tester source, and a capture cycle pulses one of them.

After synthesis every flip-flop is swapped to a scan flip-flop (SDFH) and placement stitches
the chains. Each chain stays inside one clock and one supply domain and holds at most 500
flip-flops. No chain ends on a synchroniser's first stage. Each VDD_TX chain ends at its clamp's
input, so its ``scan_out`` bit is 0 while ``pmc_iso`` is 1. The clock gate takes ``scan_en`` on
its test enable, so clk_tx runs during shift. The SRAMs are not scanned, since the two BISTs
cover them. Every bank's ``we_in`` is held at 0 while ``scan_mode`` is 1, so neither shift nor
capture writes a bank.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - chains
     - domain
     - flip-flops (first estimate)
     - per chain
   * - 0 to 5
     - VDD_TX, clk_core
     - about 2,200
     - about 370
   * - 6 to 9
     - VDD, clk_core
     - about 1,800
     - about 450
   * - 10
     - VDD, clk_dac
     - about 120, and 17 from release 1.2
     - about 140
   * - 11
     - VDD, clk_reg
     - about 100, and 31 from release 1.2
     - about 130

The VDD_TX estimate counts the framer (about 300), the encoder control (250), the slices with
their chain (325 + 325 + 30), the mapper and hop (250), the precoders (4 x (7 x 20 + 20) = 640
at 8 taps) and the rest of the sequencer and BIST (about 100). The VDD/clk_core estimate counts
the FIFO storage (16 x 41 = 656), the coefficients (4 x 8 x 12 = 384), the staging register
(256), the bank controllers (9 x 12 = 108), the register port's clk_core side (about 110), the
CSR and BIST (about 200) and pointers and synchronisers (about 80). At 10 taps the coefficients
add 96 and the chains still fit.

Capture is at tester speed, with one clock pulsed per capture cycle and shifting on the common
source. There is no on-chip clock controller, and at-speed test is outside this block.

Register map
============

The register port uses byte addresses with 32-bit registers. The fields, reset values and
access rules are in the interface specification. This table shows what each register is for.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - address
     - name
     - use
   * - 0x000
     - ID
     - Block identification, 0x54584501.
   * - 0x004
     - CTRL
     - TX_ENABLE, TX_CLK_EN, the auxiliary bit and the one-shot CRC error CRC_ERR (release
       1.4).
   * - 0x008
     - STATUS
     - Idle, busy, bank write pending, BIST busy and refused.
   * - 0x00C
     - UNDERFLOWS
     - FIFO underflows while enabled, saturating, cleared by a write.
   * - 0x010
     - FRAMES
     - Frames completed by the framer.
   * - 0x020
     - BIST_CTRL
     - Starts the bank and frame-buffer BISTs.
   * - 0x024
     - BIST_STATUS
     - BIST fail bits and done bits.
   * - 0x030
     - DAC_TEST
     - Forces chosen pairs to a constant level on the DAC and echo ports (release 1.2).
   * - 0x100 to 0x11C
     - STAGE0 to STAGE7
     - The 256-bit staging register.
   * - 0x120
     - BANK_CMD
     - Writes the staging register to one bank address.
   * - 0x200 to 0x2E4
     - COEF p,k
     - Precoder coefficient of pair p, tap k, at 0x200 + 4 (16p + k - 1).

Floorplan
=========

The outline is a first estimate, derived below, and the flow fixes it at the first synthesis
from the synthesized cell area.

Core area
---------

The requirements ask for a strip of about 4:1 at 52% starting utilization of cell plus macro
area.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - nine banks, 33.25 x 84 um each
     - 9 x 2,793 = 25,137 um2
   * - two frame buffers, 8.36 x 33.6 um each
     - 2 x 280.9 = 562 um2
   * - macros
     - 25,699 um2
   * - standard cells (first estimate)
     - about 6,000 um2
   * - core at 52%
     - (25,699 + 6,000) / 0.52 = 60,960 um2
   * - 4:1 strip
     - width sqrt(4 x 60,960) = 494 um, height 124 um

The cell estimate takes the requirements' 50,000 cells. About 4,000 of them are flip-flops,
which become SDFHx1 cells of 1.35 x 0.27 = 0.36 um2 (1,460 um2). The other 46,000 average about
0.1 um2, between a NAND2 (0.058 um2) and an XOR2 (0.131 um2), which gives 4,600 um2. The
precoders (about 12,000 cells at 8 taps), the BIST comparators (about 4,600), the encoder's AND
and XOR network (about 5,500) and the staging bus repeaters (about 2,300) are the largest parts.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - region
     - place
     - content
   * - bank row (VDD)
     - north edge, x 0 to 369 um, 84 um high
     - Nine banks and five channels, the bank controllers, comparators and staging bus
       repeaters in the channels.
   * - TX region (VDD_TX)
     - south band, x 0 to 369 um, y 0 to 40 um
     - All of ``u_tx``, padded to whole rows.
   * - always-on east block (VDD)
     - x 369 to 494 um, full height
     - Register port, CSR and coefficients, clamps, clock gate, FIFO, output stage, bank BIST.

Bank row
--------

All bank pins lie on the macro's west edge (M4), with ``rd_out`` in the lower 37 um, ``wd_in``
above it and ``clk`` near the top. The banks are paired so that two pin edges face one channel.
Even banks are mirrored (MY, pins east) and odd banks unrotated (R0, pins west). The banks sit
flush with the north core edge, back to back where no pins face.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - west to east
     - x (um)
     - note
   * - bank 0 (MY), channel 0, bank 1 (R0)
     - 0 to 80.5
     - slices 0 and 1 under channel 0
   * - bank 2 (MY), channel 1, bank 3 (R0)
     - 80.5 to 161
     - slices 2 and 3 under channel 1
   * - bank 4 (MY), channel 2, bank 5 (R0)
     - 161 to 241.5
     - slices 4 and 5 under channel 2, clk_core pin above it
   * - bank 6 (MY), channel 3, bank 7 (R0)
     - 241.5 to 322
     - slices 6 and 7 under channel 3
   * - bank 8 (MY), channel 4
     - 322 to 369.25
     - slice 8 under channel 4, next to the east block

The row is 9 x 33.25 + 5 x 14 = 369.25 um wide, with channels of 14 um. Each bank's read data
leaves its pins into the channel and goes down the channel to its slice in the TX region, a run
of 40 to 80 um. The staging bus (256 bits) runs from the east block over the banks on M5 to
M7, with repeaters in the channels, to every bank's ``wd_in``.

TX region
---------

The TX region is one rectangle under the bank row, 369 x 40 um (14,760 um2 with the two frame
buffers taking 562 um2). From west to east it holds the framer at the PCS pins, the two frame
buffers (unrotated, pins west toward the framer), the encoder control and the mapper, then the
nine slices under their channels and the precoders at the east end against the always-on block,
where the FIFO takes their words. The hop sits halfway along the strip. Rows in the region get
VDD_TX rails.

New buffers are assigned by script before each legalisation. A buffer on a net that always-on
logic or an always-on port reads stays outside the TX region. A clamp's data pin does not count
as such a reader, so a buffer before a clamp stays inside the TX region, on VDD_TX like the
unclamped net it drives. Clock buffers of the gated TX branch stay inside.

Pins
----

Pins on the east and west edges use M4, and pins on the north and south edges use M5.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - edge
     - pins
     - count
     - place
   * - west
     - ``pcs_valid``, ``pcs_data[64:0]``, ``pcs_ready``
     - 67
     - y 0 to 40 um, beside the framer
   * - south
     - ``dac_sym[39:0]``, ``clk_dac``
     - 41
     - x 369 to 494 um, ``clk_dac`` in the middle of the DAC pins
   * - north
     - ``echo_sym[39:0]``
     - 40
     - x 369 to 494 um, beside the echo registers
   * - north
     - ``clk_core``
     - 1
     - x 201 um, above channel 2, the centre of the bank row
   * - east
     - ``reg_*`` (79), ``pmc_*`` (3), ``clk_reg``, ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[11:0]``, ``scan_out[11:0]``
     - 110
     - full height

The block has 259 pins. The densest edge is the west band, 67 pins in 40 um (0.6 um a pin
against the 0.048 um M4 pitch).

Power grid and bumps
--------------------

The rails are on M1 and M2. Straps run on M5 and M6, with M5 crossing each bank's M4 supply
pins, and M8 and M9 carry power only. Signals use M7 at most. Bumps are on a 50 um grid at
x = 25 + 50i (i = 0 to 9) and y = 20 + 50j (j = 0 to 2), each rail over its own region.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - sites
     - assignment
     - count
   * - y = 20, x = 25 to 325
     - VDD_TX and VSS alternating, VDD_TX first
     - 4 VDD_TX, 3 VSS
   * - y = 20, x = 375 to 475
     - VDD and VSS alternating
     - 2 VDD, 1 VSS
   * - y = 70 and 120
     - VDD and VSS in a checkerboard
     - 10 VDD, 10 VSS

The grid generator ends each voltage domain's straps short of the other's, so the VSS straps
of the TX region are joined to those of the always-on rows by script after the grid is built:
M8 across the region's east edge and M9 across its north edge (flow/vss_bridge.tcl). The TX
region's west end, with the framer and both frame buffers, has no VSS bump over it; two more
VSS straps on M8 in each 12.5 um pitch of the region carry its VSS along the band to the bumps
(flow/vss_straps.tcl), joined to the VSS straps of M7 and M9 that they cross.

Sign-off takes the bumps as the power sources. For static drop each bank is taken as 4.0 mW and
each frame buffer as 1.5 mW at the workload, as the requirements state. VDD carries
9 x 4.0 = 36 mW of banks, 51 mA at 0.7 V, or 64 mA at 1.25 times peak, over 12 bumps. The limit
is 3% at 1.25 times peak load, which is 3% / 1.25 = 2.4% (16.8 mV) at the workload's peak,
since static drop is linear in load.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - clock
     - period
     - pin
     - sinks
   * - clk_core
     - 1.111 ns (900 MHz)
     - north, channel 2
     - Banks and their controllers, CSR, staging register, register port's clk_core side, FIFO
       write side, and through the gate, clk_tx for all of ``u_tx`` and the frame buffers.
   * - clk_dac
     - 1.25 ns (800 MHz)
     - south, beside the DAC pins
     - FIFO read side, ``dac_sym`` and ``echo_sym`` registers.
   * - clk_reg
     - 10 ns (100 MHz)
     - east
     - Register port's clk_reg side, ``pmc_tx_idle`` register.

The three clocks are mutually asynchronous. There are no clock groups. Every crossing between
registers is constrained explicitly (see Crossings).

The gated TX branch
-------------------

clk_tx is clk_core through one ``txe_clkgate`` in ``u_aon``, placed in the channel-2 region just
above the TX region. Its enable is CTRL.TX_CLK_EN OR the TX-domain reset, and its test enable is
``scan_en``. The enable never depends on ``pmc_iso``, so the domain reset is synchronous in every
mode. TX_CLK_EN can only be cleared while STATUS.TX_IDLE is 1 (see the interface specification),
so the gate never stops a transfer, a push or a clear halfway. The branch's clock buffers are
inside the TX region.

The top of the clk_core tree is built by script before the tree builder runs
(flow/cts_prepare.tcl, flow/clock_trunk.tcl). A buffer at the pin drives one wire down channel 2
to the clock gate, sized up to ICGx4, and to the first buffer of the always-on branch beside
it. Each branch's sinks are cut in halves across the wider side of their box until each part
is at most 50 um square with at most 250 sinks, each part gets a tap buffer, and trunk buffers
join the taps, so the tree builder only builds the local trees below the taps. After it, taps
that come early are padded to the latest, and clk_dac and clk_reg get buffer chains at their
pins that bring their mean arrival to clk_core's (flow/clock_balance.tcl).

The clock cells (trunk, tap, tree and pad buffers, and the gate) are SLVT, the only cells
placed in SLVT by choice; the rest of the design is LVT and RVT, with SLVT only where repair
needs it. With LVT clock buffers and an RVT gate, clk_core's insertion on a routed tree was
381.7 ps at SS; the same tree with its clock cells in SLVT read 327.2 ps in the timer
(runs/clocks12.rst). The clock cells are about 1% of the cells.

The taps are balanced on placement estimates with clock wires on M5, and the routed wires
differ: on clean12 the gated taps came 20 to 31 ps earlier and two always-on taps in bank
channel 3 10 to 12 ps later. So the ECO stage's first round measures every tap on the routed
database's extracted parasitics and takes pads out of each tap's chain, or adds them, toward one
midpoint chosen for the most margin to both targets below, and moves clk_dac's and clk_reg's
chains to clk_core's new mean (flow/clock_tune.tcl). The round's repairs then time the new tree,
and a last shift round after the functional one repairs what the routed clock wires change.

SRAM clock pins on the register tree
------------------------------------

The nine bank ``clk`` pins are sinks of the clk_core tree like the controller flip-flops that
drive them, and the frame buffers' ``wclk`` and ``rclk`` are sinks of the clk_tx branch beside
the framer, encoder and mapper registers. No macro gets its own tree, so the address and control
paths into the SRAMs and the read path into the slices see only the skew of one tree. Each SRAM
clock pin is hung on its nearest leaf after the tree is built, with a buffer of its own, and
leaves over 60 ps of slew at SS are split, so that every clock net exists before routing
(flow/clock_split.tcl). Clock wires are routed on M4 to M7.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - crossing
     - direction
     - qualification
   * - register request
     - clk_reg to clk_core
     - ``txe_sync``
   * - held register address, write data and write flag
     - clk_reg to clk_core
     - held while the request is high, taken after the synchronised request
   * - register acknowledge
     - clk_core to clk_reg
     - ``txe_sync``
   * - held read data
     - clk_core to clk_reg
     - held while the acknowledge is high, taken after the synchronised acknowledge
   * - FIFO write pointer (Gray)
     - clk_core to clk_dac
     - ``txe_sync``
   * - FIFO read pointer (Gray)
     - clk_dac to clk_core
     - ``txe_sync``
   * - FIFO words into the output registers
     - clk_core to clk_dac
     - qualified by the synchronised write pointer
   * - expected epoch
     - clk_dac to clk_core
     - ``txe_sync``
   * - flush request (toggle)
     - clk_core to clk_dac
     - ``txe_sync``
   * - underflow event (toggle)
     - clk_dac to clk_core
     - ``txe_sync``
   * - TX_ENABLE
     - clk_core to clk_dac
     - ``txe_sync``
   * - read side state (WAIT, empty)
     - clk_dac to clk_core
     - ``txe_sync``
   * - transmitter idle
     - clk_core to clk_reg
     - ``txe_sync``, then the ``pmc_tx_idle`` register
   * - DAC_TEST transfer toggle
     - clk_reg to clk_dac
     - ``txe_sync``
   * - DAC_TEST transfer copy (FORCE, LEVEL)
     - clk_reg to clk_dac
     - held while a transfer is pending, copied after the synchronised toggle changes
   * - DAC_TEST taken toggle
     - clk_dac to clk_reg
     - ``txe_sync``
   * - ``rst_n``, ``pmc_tx_rst_n``
     - port to every clock
     - ``txe_rstsync``
   * - ``pmc_iso``
     - port (clk_reg) to clk_core
     - ``txe_sync``, whose output sets the core clamps and stops the transmitter. The port
       clamps of ``pcs_ready`` and ``scan_out[5:0]`` take the port directly.

Constraints by mode
-------------------

Every port budget is the delay outside the block, taken from the mean clock arrival at the
block's registers. Inside the block that leaves the following for one cycle, after the 3% setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - ports
     - clock
     - outside
     - inside
   * - ``pcs_*`` in and out
     - clk_core
     - 0.45 ns
     - 1.111 - 0.45 - 0.033 = 0.63 ns
   * - ``dac_sym``
     - clk_dac
     - 0.69 ns
     - 1.25 - 0.69 - 0.038 = 0.52 ns
   * - ``echo_sym``
     - clk_dac
     - 0.50 ns
     - 1.25 - 0.50 - 0.038 = 0.71 ns
   * - ``reg_*``, ``pmc_*``
     - clk_reg
     - 4.5 ns
     - 10 - 4.5 - 0.3 = 5.2 ns

Every output leaves a register of its own interface's clock. ``reg_*`` and ``pmc_tx_idle`` come
from clk_reg registers, ``pcs_ready`` from clk_core (through its clamp and the reset gating),
and ``dac_sym`` and ``echo_sym`` from clk_dac.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - constraints
   * - func
     - The three clocks at their periods, setup uncertainty 3% of the period, hold 8 ps. Each
       crossing has ``set_max_delay -ignore_clock_latency`` of the faster clock's period and
       ``set_false_path -hold``. That is 1.111 ns where clk_core is on one side, and 1.25 ns
       between clk_reg and clk_dac (the DAC_TEST handshake, from release 1.2, both ways), which
       the ECO's own constraints add beside the release 1.1 files in func and txoff. Every path from ``pmc_iso`` and ``pmc_tx_rst_n`` keeps the
       4.5 ns input delay and is bounded by ``set_max_delay`` 10 ns from the port, one clk_reg
       period, which leaves 5.5 ns inside. Both are asynchronous to clk_core and end at a
       synchroniser's first stage, except ``pmc_iso``'s paths through the port clamps to
       ``pcs_ready`` and ``scan_out[5:0]``. Their hold checks stay. ``rst_n`` reaches only the
       reset synchronisers' first stages and is bounded by 1.111 ns with
       ``set_false_path -hold``. ``scan_en`` and ``scan_mode`` are 0 by case analysis.
   * - txoff
     - func with ``pmc_iso`` and the core clamps' control at 1 by case analysis, with the same
       ECO constraints.
   * - shift
     - Its own SDC. The three clocks are one 10 ns clock source in phase, timed as synchronous,
       with no asynchronous grouping, so every path between chains is timed. ``scan_mode`` at
       1, ``pmc_iso`` at 0, resets inactive, by case analysis. ``scan_en`` is free, so shift and
       capture cycles are both timed, and it has the budget of every other shift input: 4.0 ns
       outside, from the mean clock arrival at the registers. A capture cycle pulses one clock
       only, so timing the paths between domains as one clock is conservative.

In shift the functional crossings are ordinary paths. Their hold is never seen by the
functional repair (the scan flip-flop's D arc is unconditional and those paths carry
``set_false_path -hold`` in func), so hold is also repaired under the shift constraints, with
``scan_en`` left free in that pass.

The multicycle path
-------------------

The main multicycle path runs from the staging register to the 2,304 ``wd_in`` pins of the
banks, with setup 2 and hold 2. Without it the nearest banks would need hold buffers on most of
those pins, and the far banks are a long run from the east block.

The rule that makes it true is that the staging register is never loaded at a bank-write edge or
at the edge before it. So for a load at edge L and a bank write at edge W, either L <= W - 2 or
L >= W + 1. The first case is the setup check at L + 2. The second case is the hold check,
which must then sit at L - 1, the edge before the launch, and that is what hold 2 gives (hold 1
would leave the check at L). The rule holds because a bank write waits at least two cycles
after its command, the command is acknowledged only after the write, staging writes wait while
a bank write is pending, and the BIST waits two cycles after each inversion of the staging
register. An assertion in ``txe_gen_bank`` checks the rule in every bench run. ``wd_in`` matters
to a bank only on a write. In the shift mode no bank writes, in shift or capture cycles
(``we_in`` is held at 0 by ``scan_mode``), so the shift SDC moves the hold check to the edge
before the launch with that reason and keeps setup at one cycle. ``make check-shift-write``
proves it: a SAT proof over ``txe_gen_bank``, its registers taken as free, that ``scan_mode`` at
1 gives the macro's write enable 0. A second proof over ``txe_aon`` shows the setup half of the
rule for every state: a staging load never meets a bank write issued for the next edge. The
hold half holds only in states reached from reset (a shifted-in state can hold a registered
bank write beside a staging write), which is why the shift mode needs the first proof. Each
proof fails on its planted fault in tests/faults (``make check-shift-write-fault``), and CI
runs both.

A second pair starts at the staging register: to its read-back register and to the bank BIST
comparators, setup 2 and hold 1, asserted in ``txe_csr`` and ``txe_gen_bist`` (see the
comments in the functional SDC).

Clock tree targets
------------------

The own skew check holds the plan's targets. clk_core's insertion is at most 300 ps and its
skew at most 50 ps. Its insertion sets the on-chip variation on every path that crosses the
bank row, 5% of each side's clock path, so 300 ps costs about 15 ps of a 1,111 ps cycle.

clk_dac and clk_reg have skew at most 30 ps, and their mean insertion is matched to clk_core's
within 30 ps, with the same 300 ps bound. The first estimate gave them 150 ps, the short tree
of a few hundred flip-flops. That estimate is replaced for the shift mode, where the tester
drives all three clock pins in phase, so the difference between the trees appears on every
crossing as skew. With the short trees, hold repair under the shift constraints added about
1,300 buffers; with the roots delayed to clk_core's mean, about 60 (runs/cts8.rst). In func the
three clocks are asynchronous, and their port budgets count from each clock's mean arrival at
its registers, so the longer roots cost nothing there.

Power
=====

Release 2.0 keeps the function, the clocks, the outline and the pins of release 1.4 and lowers
its power. The figures below come from the sign-off command's power check on the folded RTL's
first routed database (run base-fold, at 99981e6: the flow through detailed routing, 5_route.odb, without the ECO stage and without spare cells), whose RTL
and flow are release 1.4's with ECO 1 and ECO 2 in the RTL. Release 1.4's own database was not
kept, so the power report of a txe-eco2 run could not be read again. The check simulates the
workload run of the testbench on the netlist and reads its activity at TT. Like every SRAM
figure, the macro part is an estimate, since the SRAMs have typical-only views.

.. list-table:: Power by group at TT on the workload (mW, run base-fold, sign-off's power check)
   :header-rows: 1
   :widths: 22 12 12 12 14 12

   * - group
     - internal
     - switching
     - leakage
     - macro add
     - total
   * - clock network (637 cells)
     - 4.331
     - 2.022
     - 0.021
     -
     - 6.374
   * - sequential (4,291 flip-flops)
     - 4.958
     - 0.290
     - 0.011
     -
     - 5.260
   * - combinational
     - 2.687
     - 3.587
     - 0.022
     -
     - 6.295
   * - macros (11 SRAMs)
     - 31.480
     - 1.164
     - 1.418
     - 12.870
     - 46.932
   * - total
     - 43.456
     - 7.063
     - 1.472
     - 12.870
     - 64.861

Release 1.4 measured 64.989 mW (txe-eco2's recorded row); the run here has no spare cells and
no ECO stage, and its leakage (1.472 mW) and macro power equal release 1.4's. The standard
cells take 17.93 mW.

.. list-table:: Power by unit (mW, the same run, ``make power-units``)
   :header-rows: 1
   :widths: 40 15 15

   * - unit
     - cells
     - total
   * - generator banks (with 1.43 mW a bank added)
     - 2,055
     - 37.184
   * - frame buffers and their sequencer (the two SRAMs 4.977 and 4.976)
     - 906
     - 10.021
   * - clock trunk and branches
     - 643
     - 6.374
   * - precoders
     - 26,660
     - 5.010
   * - LDPC slices
     - 6,722
     - 1.951
   * - register port and CSR
     - 4,848
     - 0.941
   * - FIFO
     - 2,538
     - 0.857
   * - bank BIST
     - 5,998
     - 0.597
   * - mapper and the hop to the precoders
     - 1,896
     - 0.571
   * - framer
     - 2,677
     - 0.501
   * - output stage
     - 1,292
     - 0.422
   * - LDPC control
     - 1,161
     - 0.338
   * - clamps, resets and synchronisers
     - 192
     - 0.086
   * - scan, fill and other
     - 142,003
     - 0.009

A cell without a unit in its name (a repair buffer, say) takes the unit of the loads it drives.

Where the power goes
--------------------

Macros are most of the power. A ``fakeram7_256x256`` takes 1.345 pJ on each clock edge,
whatever its enables, and the view gives two edges a cycle. At 900 MHz that is 2.42 mW a bank,
and sign-off adds 1.43 mW a bank (power.macro_mw) so that each bank counts the 4.0 mW that the
specification states. A ``fakeregfile_128x64`` has two clock pins, ``rclk`` and ``wclk``, and
both run in every clk_tx cycle, so each frame buffer takes about 4.97 mW. The specification
takes 1.5 mW a buffer, which assumes that a port is clocked only when it is used.

Among the standard cells, the clock pins of the 4,290 flip-flops and the tree that drives them
take most of the power, because only the TX branch has a clock gate. A flip-flop is clocked in
every cycle whether its value changes or not. The table below gives, for each register group,
the share of workload cycles (steady state, clk_core cycles unless noted) in which its value
changes, from an RTL simulation of the workload run (``make register-activity``).

.. list-table:: Register groups (RTL workload, 4,320 clk_core cycles of steady state, ``make register-activity``)
   :header-rows: 1
   :widths: 46 14 20

   * - group
     - flip-flops
     - cycles in which it changes
   * - precoders (look-ahead, loop and output registers)
     - 784
     - 77.8%
   * - FIFO storage, 16 entries of 41 bits
     - 656
     - 88.9% for the whole, 5.6% an entry
   * - slices' accumulators (sums, spill, information delay)
     - 346
     - 84.3%
   * - slices' parity chain
     - 328
     - 16.2% (6 to 29% by slice)
   * - framer data path (block, CRC, history, scrambled bits, residue, write word)
     - 322
     - 17.6%
   * - CSR coefficients
     - 288
     - 0%
   * - CSR staging register
     - 256
     - 0%
   * - mapper word registers (coded and uncoded, current and next)
     - 256
     - 18.1% (8 to 45%)
   * - register port (held request, access copies, read data)
     - 183
     - 0%
   * - CSR read registers
     - 130
     - 0%
   * - LDPC control, current and collected words
     - 128
     - 9.4% and 34.0%
   * - bank controllers
     - 117
     - 52.8%
   * - output stage (clk_dac)
     - 95
     - 84.2%
   * - mapper control and the hop
     - 111
     - 33.7%
   * - CSR counters and control
     - 68
     - 0.2%
   * - LDPC control, other
     - 52
     - 52.9%
   * - bank and frame-buffer BIST engines
     - 45
     - 0%

The generator read bus toggles in 86.1% of the cycles and the banks are read in 85.8%. The
frame buffers' read data toggle in 14.4% and 15.1% of the cycles, exactly the read cycles.

Changes
-------

Every new clock gate is a ``txe_clkgate`` (an ICG of the kit), with its test enable on
``scan_en`` as the TX branch's gate has, so that every chain shifts through every flip-flop in
scan shift. An enable includes the domain's reset wherever the registers behind the gate have
a synchronous reset, so that a reset acts in its first cycle as before. The registers keep
their next-value logic, and the gate only removes the clock edges at which that logic would
load the same value. This is the rule that the gate assertions check (see Proof).

.. list-table::
   :header-rows: 1
   :widths: 17 8 6 27 9 9 24

   * - group
     - flip-flops
     - gates
     - gate on when
     - changes in
     - saving (mW)
     - covering test
   * - frame buffer ports (``txe_sram_fb``), u_tx
     - 2 SRAMs
     - 4
     - the port's read or write enable is 1 (one gate on ``rclk``, one on ``wclk``), or the
       TX-domain reset
     - reads 14.4 and 15.1%, writes about 10%
     - 6.96
     - every bench run, the frame-buffer BIST run with its planted cell fault
   * - FIFO storage, one gate an entry, u_aon
     - 656
     - 16
     - the write pointer points at that entry (a push can write it)
     - about 5.6% an entry
     - 1.40
     - workload, stalls, drain, txoff and resets runs
   * - CSR coefficients, one gate a coefficient
     - 288
     - 24
     - a register write to that coefficient, or reset
     - 0%
     - 0.70
     - registers and range runs
   * - CSR staging register, one gate a word
     - 256
     - 8
     - a staging write to that word or the bank BIST's inversion, or reset
     - 0%
     - 0.63
     - genwrite and bist runs, the bank BIST testbench
   * - CSR read registers, one gate a register
     - 124
     - 4
     - a register read steps its pipeline, or reset (the registers now load only then)
     - 0%
     - 0.30
     - registers run
   * - register port, clk_core side (access copy, read data)
     - 75
     - 2
     - the synchronised request is taken, the access completes, or reset
     - 0%
     - 0.18
     - registers run, resets run
   * - framer data path (block, CRC, scrambler history, scrambled bits, residue, word index,
       write address and data)
     - 317
     - 5
     - a block is accepted or an idle block inserted, a block or scrambled word is valid, or
       reset
     - 17 to 18%
     - 0.62
     - every run that carries frames, drain run (idle blocks)
   * - parity chain (each slice's chain, LDPC control's collected word)
     - 399
     - 10
     - the swap loads the chain or it shifts out (``parity_busy``, on which the chain and the
       collected word now shift), or reset
     - 6 to 34%
     - 0.66
     - workload, stalls
   * - LDPC control's current word
     - 64
     - 1
     - the next word is consumed
     - 9.4%
     - 0.14
     - workload
   * - mapper word registers (coded and uncoded, current and next)
     - 256
     - 4
     - the register's own load condition
     - 8 to 45%
     - 0.5
     - workload, stalls, range
   * - bank BIST and frame-buffer BIST engines
     - 54
     - 2
     - the BIST is started or running, or reset
     - 0%
     - 0.13
     - bist runs, the bank BIST testbench
   * - bank BIST comparators' read data, u_aon
     - none
     - none
     - isolation: each bank's read data passes an AND with the bank's own registered copy of
       the BIST's active flag before the comparator, so the comparators hold while the encoder
       reads
     - comparators switch in 86% of the cycles, used 0%
     - about 0.45
     - bist runs, the bank BIST testbench with a fault in each bank
   * - generator banks (``txe_sram_gen``), u_aon
     - 9 SRAMs
     - 9
     - the bank's registered chip enable is 1, or a clk_core register of the bank controller that
       holds the clock on while TX_ENABLE is 1 or the transmitter is not idle, a bank write is
       pending or the bank BIST runs (its inputs synchronised or registered in clk_core), or
       reset
     - always on in the workload
     - 0 at the workload; up to 21.8 with the transmitter idle
     - genwrite, bist, txoff and drain runs, the bank BIST testbench

The savings are estimates from the own estimate after the tree (4_1_cts of run base-fold): a
flip-flop whose clock edge is removed saves its clock pin, 1.13 uW at 900 MHz (the staging
register's flip-flops, which never change in the workload), and its share of the leaf buffers
below the gate, 1.37 uW a sink (553 BUFx12 leaves take 5.86 mW for 4,290 sinks). So a
flip-flop gated off in a share g of the cycles saves about 2.5 uW times g. A gate costs about
5 uW, the same as two gated flip-flops. The frame buffers' saving counts them at the
specification's 1.5 mW each (see Goals). A leaf gate in SLVT (ICGx8DC) takes about 9 uW with
its clock on and 1.6 uW off, against 11.9 uW for the BUFx12 leaf that it replaces, and about
0.1 uW of leakage, so even several hundred gates stay inside the leakage goal.

Each gate's timing cost is the setup of its enable at the gate's clock pin, which the clock
tree places a level above the registers, and the gate in place of a leaf buffer in the clock
path. On the first run of the power RTL through the tree (cts-gates, placement estimates) the
worst enable setup slack at SS was +0.8 ps for the framer's gates, +5.2 ps for the register
port's access copy and +6.7 ps for the staging words, each from a reset synchroniser through
the enable's reset term, then +25.9 ps for the frame buffers' read ports and +30.8 ps for the
mapper, and +72.9 ps or more for every other group. The worst enable hold slack at FF was +70.8
ps (banks). The comparators' isolation costs one AND level on the bank-to-comparator paths.
With one ``busy`` driving all 2,304 AND gates along the bank row, that net missed setup by 85.5
ps at SS on the routed database (run iso1), so each comparator takes its own copy of ``busy``,
a register with the same next state beside its bank that drives 256 gates.

The bank BIST's comparators take 0.60 mW, nearly all of it the XOR and OR trees switching with
the read bus in every encode cycle, while the BIST is idle. 2,304 AND gates at their inputs
(about 200 um2) stop the trees, so about 0.45 mW is saved after the gates' own input loads.

Together the standard cells save about 5.7 mW, and the frame buffers 6.96 mW as counted.

A gate costs about as much as the clock pins of two flip-flops when its registers stay on the
free tree around it. So a group gets gates only if it has at least 16 flip-flops and holds its
value in at least half of the workload's cycles. Smaller groups and busier ones stay on the free
tree. A group larger than a leaf (about 65 flip-flops) gets one gate per register, word or
entry, so that each gate can drive its registers directly (see Gates and the clock tree).

Left out
--------

- Precoder look-ahead registers (400 flip-flops), the output stage's DAC and echo registers
  (80, clk_dac) and the mapper's control: they change in 89% to 100% of the cycles, so a gate
  saves less than it costs.
- The slices' accumulators (sums, spill and the information bits' delay, about 470 flip-flops):
  they change in 85% of the cycles, so gating them in a frame's 41 idle cycles saves about
  0.12 mW after the gates' own cost. With the transmitter stopped, software clears
  CTRL.TX_CLK_EN and the TX branch's gate stops them with the rest of u_tx.
- The banks' clocks in a frame's idle cycles. The locked bank model drives its read data unknown
  after a cycle with ``ce_in`` low, so that any use of stale bank data shows in simulation; a
  clock stopped in those cycles would hold the data instead and hide such a use. The figure would
  not move either, since each bank is counted at the specification's 4.0 mW. The banks' gates
  therefore stop the clock only with the transmitter idle.
- Data isolation of the 2,304-bit generator read bus ahead of the slices: it toggles in 86.1%
  of the cycles and the banks are read in 85.8%, so it already holds outside the encode cycles,
  and the slices use it in every cycle in which it changes. Only the BIST comparators ignore it
  (see Changes). The frame buffers' read data toggles only on reads (14.4% and 15.1%).
- Groups under 16 flip-flops (the banks' controllers, the DAC_TEST settings, the CTRL fields,
  clk_reg registers at 100 MHz).
- Threshold voltage: the flow keeps LVT first for flip-flops, ties and clock buffers, since the
  900 MHz clock relies on them, and the leakage goal holds without a swap (leakage 1.47 mW). A
  swap of LVT logic to RVT where slack allows is left for the ECO stage once release 2.0 has
  routed figures; each swapped cell keeps its footprint, so it needs no new routing.

Timing of the gates
-------------------

An ICG takes its enable through a latch that is open while the clock is low, and the kit's
cell checks the enable at the rising edge of its own clock pin: ENA setup is 61.5 ps at SS and
27.7 ps at FF for ICGx1_ASAP7_75t_R, and its hold is negative (-12 to -50 ps). A gate's clock
pin sits one level above its registers, so an enable has about a cycle less that level's delay
and the setup. Every enable is formed from registers of the gate's own clock through at most a
decode and a multiplexer, with one exception: the framer's gate takes ``pcs_valid``, whose 450
ps input budget leaves about 1,111 - 450 - 33 - 62 - 30 = 536 ps inside the block. No enable
takes ``pmc_iso``, which can change at any phase of clk_core, because a latch that sees its
enable change inside the setup window can pass a runt pulse. The FIFO entries' gates follow the
write pointer (the entry it points at), not the clamped push, and the banks' gates follow the
bank controller's own registers.

The hold side matters where an enable launches from a leaf that is earlier than the gate's own
pin, for example an SRAM pin's gate beside a late leaf. Hold repair in the flow and the
sign-off command's gating checks cover every ENA pin, in func and shift at SS and FF.

Gates and the clock tree
------------------------

The TX branch keeps its one gate at the top of the branch (``u_aon/u_tx_clock_gate``, found by
name). Every other gate is a leaf gate and drives its registers or its SRAM clock pin directly,
where a leaf buffer of the free tree would stand. So a gate drives at most about 65 flip-flops,
and the groups above are split by register, word or entry. The clock stage (flow/clock_gates.tcl
with the trunk, split and balance scripts) does the following:

- It places each leaf gate at the centre of its registers, or in the channel beside its SRAM's
  clock pin, before the trunk is cut, and sizes it to its estimated load (pins and a spanning
  tree on M5) among the SLVT gates of one footprint: ICGx4DC up to 17 fF, ICGx5p33DC up to 23
  fF, ICGx6p67DC up to 27.5 fF and ICGx8DC above, each about 32 ps at SS or less, against 28 to
  35 ps for the BUFx12 leaf. The wrapper's ICGx1_R would take 212 ps on an SRAM clock pin.
- The gate's clock pin is a trunk sink like a flip-flop's, and an SRAM clock pin driven by a
  gate stays on it. A gate whose load is over 60 fF is copied before the tree: its registers
  are cut along the wider side of their box into parts of at most 40 fF and 80 um, and each
  part after the first gets a copy of the gate on the same clock, enable and test enable
  (``<gate>_copy<n>``). The bank BIST's gate (45 registers beside the banks, 78 fF over 212
  um) and the coefficient pair's (50 registers, 64 fF) take three parts each. Given to the tree
  builder, the bank BIST's net took an H-tree of three levels and wire repeaters below a gate
  that the trunk clocked like a flip-flop, and its registers came up to 196 ps after the rest
  of clk_core on the routed wires (run iso3), which set every other tap's padding. The builder
  runs with ``-no_insertion_delay``, or it would put the gates on a tree of their own ahead of
  the registers, as it does with macros.
- After the tree, a gate whose registers come more than 15 ps after its tap's free registers is
  moved up one level, to where a leaf buffer stands, at most three to a net, the rest in threes
  on buffers of their own beside the net's driver.
- A gated net over 45 ps of slew at SS on placement estimates is cut by a copy of its gate on
  the same enable and test enable, named ``<gate>_split<n>`` in the gate's module so that it
  keeps its domain. The copy takes its clock from the tree's nearest leaf of the same clock
  and branch: hung on its gate's own clock net, seven copies of the staging-word
  gates lay on one leaf across 45 um and saw 136 ps at their clock pins at TT (run iso3), which
  they passed on to their registers. Then every leaf of buffers over 45 ps is cut by a buffer
  of the same cell on the same input, a tree buffer counting as a sink; the trunk and the TX
  branch gate are never cut. The bar is 45 ps because the routed wires read slower than the
  estimate (76 ps estimated at SS on the leaf above).
  A net is cut only with four sinks or more.
- Each round of the ECO stage cuts again, in the same way, every clock net of two sinks or
  more with a register or SRAM clock pin over 55 ps at SS on the extracted wires of the round
  before it.
- Taps, and clk_dac's and clk_reg's roots, are balanced with their sinks measured through the
  gates, and an early gate gets a pad on its clock pin.

On the first run of release 2.0's RTL through the tree (run cts-gates, placement estimates),
the 89 leaf gates were sized to 40 ICGx8DC, 21 ICGx6p67DC (the 13 SRAM gates among them), 26
ICGx4DC and 2 ICGx5p33DC, 63 of them were raised, and 28 copies were added, so the tree holds
117 leaf gates; clk_core has 291 clock buffers where release 1.4's had 582. Its insertion is
251.8 to 299.4 ps at SS (skew 47.6 ps) and 174.1 to 221.1 ps at FF (skew 47.0 ps). The targets
stand: clk_core insertion at most 300 ps and skew at most 50 ps at SS and FF, clk_dac and
clk_reg within 30 ps of clk_core's mean, and every port register within the port skew bar. The
ECO stage's clock tune moves only the tap pads on the routed database; the raised gates, gate
pads and copies keep their placement-time balance.

With the wide gates copied and the copies on their nearest leaves, the tree balanced its taps
to 303.1 ps at SS on placement estimates (360.8 ps before, run iso2). On the routed database
of run iso4 the own check reads clk_core from 264.3 to 398.8 ps at SS (mean 293.2 ps, skew
134.5 ps) and 183.2 to 312.9 ps at FF, the latest registers those of the coefficient pair's
gate copies; the gated TX branch spans 264.3 to 327.9 ps. The targets are not met there. On the
routed wires, before the ECO stage's tune, the always-on taps read 289 to 481 ps at SS (with
the late derate) against 248 to 303 ps for the gated taps, all balanced to 303.1 ps on the
estimates; the tune moves whole taps by pads and cannot close a spread inside one tap, such
as that of the tap under the coefficient and staging registers (368 to 481 ps).

The worst setup path of release 1.4 runs from the coefficients to a precoder's look-ahead
registers (+30.2 ps at SS on the routed database). After the tree, on placement estimates, it
reads +11.7 ps, against +11.6 ps for the worst path of the folded RTL at the same point.

Scan, power-down and resets
---------------------------

In scan shift ``scan_en`` forces every gate on, so chain lengths and shift timing stay as in
release 1.4. In capture the gates act on their functional enables, as the TX branch gate does.
Gates in VDD_TX lose their latch state at power-down. The latch is transparent while the clock
is low, so it holds a known value within half a cycle of power-on with the clock running and
the domain in reset, and every VDD_TX gate's enable, the frame buffers' included, is on during
the TX-domain reset. Every enable is on during the synchronous reset of the registers behind
it. The power-state netlist simulation covers the restore with every VDD_TX flip-flop and
latch unknown.

Register changes that the gates need
------------------------------------

Three groups loaded a new value in every cycle whether they were used or not, so no enable
could cover them without staying on. Their RTL now holds them outside their strobe, which
changes no value seen at a port or a register:

- LDPC control's collected word shifts only while ``parity_busy`` is 1.
- Each slice's parity chain shifts only while ``parity_busy`` is 1 (the slices receive it) and
  loads at the swap, as before.
- The CSR read registers load only on a read step.

Proof
-----

For each gate a bound assertion file (tb/txe_gate_checks.sv) checks at every rising edge of the
gate's input clock that the enable is 1 whenever any register behind the gate would change (the
register's ungated next value differs from its value) and in every cycle of the registers'
synchronous reset. For an SRAM port the check is that the enable is 1 whenever the port's own
enable (``ren_in``, ``wen_in``, ``ce_in``) is 1. ``make gate-checks`` runs every run of the
testbench on RTL with the file bound. The sign-off command's bench check refuses a bench that
reaches inside the design, so the file is not one of design.json's bench files, and the
command's own bench, coverage and mutant runs do not carry it. The netlist simulations keep no
module boundary below u_tx and u_aon, so the checks run on RTL only, and the target fails
unless every bound checker reports itself once in the workload run, so that no bind is lost. A gate that is on too often costs only power,
so a mutant that forces an enable to 1 can survive every functional test. The sign-off command
replaces such a mutant only when its proof finishes, so it may stay a survivor, which the
mutant record then lists as a gate enable that costs only power. A fault that forces an enable
to 0 where a register must change fails the assertion, and each group's assertion is seen to
fail once on such a planted fault.

Goals
-----

The project's own goals in signoff/txe.toml, beside the locked limits:

- power_mw at most 57.0 mW at TT on the workload (release 1.4: 64.99).
- Standard cells (power_mw less macro_power_mw) at most 16.25 mW: release 1.4's power_mw of
  64.989 mW (txe-eco2's recorded row) less its macro power, 90% of the rest. Release 1.4's
  report is gone, and its macro power is taken as the folded RTL's run gives it (46.932 mW),
  the larger of that and release 1.1's 46.91 mW, so the bound is the tighter one: 0.9 x
  (64.989 - 46.932) = 16.25 mW. The command gives no such figure, so an own script holds it on
  the sign-off report.
- leakage_power_mw at most 1.501 mW, 2% above release 1.4's 1.472 mW.
- The macros count at no less than the specification's loads: 4.0 mW a bank (power.macro_mw of
  1.43 mW, as before) and 1.5 mW a frame buffer. A gated frame buffer's view gives 0.13 mW of
  leakage and 2.42 mW a clock pin times the share of cycles in which that pin runs, reads 14.8%
  and writes about 10%, so about 0.73 mW, and power.macro_mw adds 0.77 mW. An own script holds
  each frame buffer's row of the sign-off report at 1.5 mW or more, and each bank's at 4.0 mW or
  more.

Expected: the macros from 46.93 to about 39.97 mW, the standard cells from 17.93 to about
12.5 mW (spare cells add a little leakage), and power_mw about 52.5 mW. The static drop falls with the frame buffers' current,
and the sign-off check still counts every SRAM at the specification's load. On the same run
the static drop at these loads is 1.23% on VDD, 2.10% on VDD_TX (worst at frame buffer 1) and
2.17% on VSS, against the limit of 2.4% (3% at 1.25 times the peak load).

Verification
============

The self-checking top-level testbench compares every ``dac_sym`` and ``echo_sym`` word with the
reference model, which is exact to the bit at the ports. Release 1.1's ten runs are listed
first. Release 1.2's bench is the same file with the ECO's testbench patch, which adds two runs
and leaves the ten unchanged. Every run carries the staging
register assertion and checks that ``echo_sym`` equals ``dac_sym`` in every clk_dac cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it shows
   * - workload
     - Sustained full-rate traffic at the specified clocks. Every frame matches the model, the
       run prints ``FIGURE frame_cycles`` and the encoder's cycles per frame, and its activity
       is the input for power and drop.
   * - registers
     - Every register's reset value and access, unmapped addresses, taps above ``TAPS``,
       fields through a clamp reading 0 while the core clamps are set, and an access in the first
       clk_reg cycle after the reset ends.
   * - genwrite
     - Generator rows written during encoding, back to back, each of eight STAGE writes and a
       BANK_CMD. The acknowledge comes after the bank write, each frame uses the rows the
       model says, and a planted fault that breaks the staging rule fails the bench.
   * - range
     - Coefficients at both ends of their range, every DSQ point and wrap on every pair, and a
       coefficient written while precoding, against the model.
   * - bist
     - Both BISTs pass on clean memories and report a fault planted in a bank and in a frame
       buffer. A start during traffic is refused with BIST_REFUSED, and the bank BIST runs in
       txoff.
   * - drain
     - TX_ENABLE cleared after 20 blocks with the PCS stopped. The frame is completed with idle
       blocks and matches the model, and ``pmc_tx_idle`` rises within the bound.
   * - resets
     - ``rst_n`` and ``pmc_tx_rst_n`` each alone, in mid-traffic and with words in the FIFO.
       ``pcs_ready`` and ``reg_ack`` are 0 in every reset cycle, no block is lost or repeated
       after the restart, and an access in the first cycle after each reset ends is served.
   * - txoff
     - The power-down and restore sequence with traffic before and after. Underflows are not
       counted during TX-off, the first symbols after restore come from cleared history, and
       the frames after restore match the model.
   * - stalls
     - Random gaps in ``pcs_valid``, FIFO full back-pressure and PCS starvation that causes
       underflows and restarts. The output matches the model's restarts.
   * - dactest
     - From release 1.2. DAC_TEST's reset value, read-back and unused bits; each pair forced
       alone and all four, at LEVEL -512, 0 and 511, with TX_ENABLE 0 and 1 and in txoff;
       writes during a run that change LEVEL and FORCE together; clk_dac stopped across two
       writes. At every clk_dac edge after a write each port must show the old setting up to
       edge 2, either whole setting from edge 3 to 5 (switching once) and the new one from edge
       6, and unforced pairs must match the model. UNDERFLOWS, FRAMES, STATUS, ``pmc_tx_idle``
       and the 288-cycle frame rate are as without forcing.
   * - dacreset
     - From release 1.2. ``pmc_tx_rst_n`` and ``rst_n`` each alone in mid-traffic with a pair
       forced, and a DAC_TEST access in the first cycle after each reset ends.

Besides ``txe_tb``, two benches of the same top run the bank BIST alone and count for coverage
and mutants (the sign-off command runs them for those checks, not for its bench check).
``txe_gen_bist_tb`` runs it once with a stuck cell in each bank in turn, and with none, and
checks BIST_STATUS, the BIST's length and the staging register. ``txe_gen_bist_restart_tb``
runs it twice with a stuck cell in bank 0, 4 or 8: the second, accepted start must clear the
fail bits before the first compare, a start during traffic is refused, a start during the run
is ignored, and the second run ends with the same fail bit. ``make gate-checks`` runs every run
of ``txe_tb`` on RTL with the clock gate checks bound (the plan, Power, Proof).

The project's own checks, each seen to fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it holds
   * - domain check
     - On each placed and final database, a net driven from inside the TX region reaches only
       cells inside it and clamp data pins, and only ``u_tx`` cells and the TX clock branch are
       inside. A netlist simulation cannot see a buffer on the wrong rail.
   * - power-state simulation
     - Four-state simulation of power-down and restore on the final netlist, with VDD_TX
       flip-flops and frame-buffer outputs unknown while off. No always-on flip-flop, bank
       control pin or block output goes unknown, and frames match the model after the domain
       reset.
   * - reset simulation
     - Short four-state simulation in which no control output is unknown after reset.
   * - scan flush
     - A pattern shifted through every chain on the final netlist.
   * - floorplan check
     - Utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the
       placed design against this plan.
   * - SLVT share
     - At most 25% of cells.
   * - clock tree
     - Skew and insertion per clock against the targets above.
   * - bumps
     - Pitch and rail of every bump against its region.
   * - gate checks bound
     - Every run of the testbench on RTL with the checks bound, every checker reporting itself
       once, and each gate group's check failing on its planted enable fault (``make
       gate-checks``, ``make gate-checks-faults``).
   * - power goals
     - The standard cells' power (power less macro power) and each SRAM's counted power on the
       sign-off report (scripts/check_power_goals.py).

ECO 1: DAC test level
=====================

From release 2.0 on, DAC_TEST is part of the RTL, the constraints (constraints/func.sdc) and the
testbench. This section records how release 1.2 built it as an ECO; its files stay in commit
ce40a0b and later release commits.

Release 1.2 adds DAC_TEST (see Output FIFO and output stage, DAC test level) as a functional ECO
on release 1.1's signed final database. Release 1.1's RTL, constraints, flow scripts, Makefile
rules and sign-off configuration stay as they are, so that make still rebuilds its database.
The change lives in eco/: the RTL patch, the patched testbench, the ECO's scripts, its extra
constraints (the DAC_TEST crossing, beside the release 1.1 files) and its own sign-off
configuration, signoff/txe-eco1.toml.

The patch
---------

The RTL patch changes three modules (129 lines added and 26 removed, comments included).
``txe_regif`` gains the register, its transfer copy and toggle, and the return synchroniser,
and ``txe_outstage`` the toggle synchroniser, the taken toggle, the setting register and the
per-pair choice of the next symbol. ``txe_aon`` wires them. ``make eco1-src`` applies it, with
the testbench patch, to a copy of rtl/ and tb/, and ``make eco1-synth`` synthesises that copy
with release 1.1's settings. Its netlist is the ECO's ``files.synth``.

The patched synthesis has 48 flip-flops more than release 1.1's, 31 on clk_reg and 17 on
clk_dac, and changes the next value of 112 registers: the 40 ``dac_sym`` and 40 ``echo_sym``
registers and the 32 ``reg_rdata`` registers (bits outside FORCE and LEVEL read 0 for
DAC_TEST, so their function changes too). No output port, macro pin or other register changes.

The ECO stage
-------------

No tool computes a functional patch here, so the ECO copies cones (``make eco1``):

#. Both netlists are dumped flat from the start database and from the patched synthesis
   (eco/dump_netlist.tcl).
#. eco/cone_patch.py simulates both with the same 8,192 random patterns on every register
   output, macro output and input port (register names match, gate and net names do not).
   Every register, macro pin and output port whose next value differs must be one of the
   patch's registers (eco/changed_registers.txt), or the script stops.
#. For each changed register it copies the fan-in cone from the patched synthesis, cut at
   every net whose value equals that of an always-on signal net of the database (that net is
   then reused) or its complement (reused through one new inverter). Nets with nearly constant
   values, where random patterns cannot tell two functions apart, are not reused. New
   flip-flops become the scan twin of their synthesised cell. The result is a list of plain
   edit commands.
#. eco/eco1_edit.tcl applies them to the start database with fill removed, sweeps the gates
   left without loads (not those that drove nothing before, such as the clock tree's dummy
   loads), places each new cell at the mean of its neighbours' pins, lifted above the TX
   region, hangs each new flip-flop on the clock leaf and scan enable of the nearest
   flip-flop of its clock, and puts the new flip-flops of each clock between the two links of
   chain 10 (clk_dac) or chain 11 (clk_reg) where the detour is shortest, never after the
   last. Every other cell is locked while the new ones are legalised on VDD outside the TX
   region. Only the nets whose pins changed or moved lose their wires and are routed again,
   after an incremental global route. The script writes the new chains for the scan flush.
#. Release 1.1's ECO rounds (flow/eco.tcl, unchanged) then repair what the change broke on the
   extracted parasitics: a round under the shift constraints, one under the functional
   constraints with the DAC_TEST crossing (eco/flow.sdc), a shift check round, and the hold
   swap. Each routes only what it touched, and a round with nothing to repair copies its input.
   The rounds read release 1.1's flow scripts through build/eco1/flow, where every script is
   linked except slew_repeaters.tcl. Release 1.1's version connects a repeater's loads in the
   order of their object handles, which are memory addresses, so the order of the net's pins,
   and with it everything that follows, changes from run to run. eco/slew_repeaters.tcl reads
   release 1.1's procedures and reconnects each new repeater's loads in name order.
#. ``make eco1-final`` fills, reports and streams the result as the flow variant ``eco1``.

``make eco1-repeat`` runs the whole stage again from the same start in the variant
``eco1_repeat`` and compares every database that the two runs wrote by md5
(eco/compare_runs.sh).

eco/eco1_edit.tcl reads these variables: ``TXE_ECO1_IN`` (start database), ``TXE_ECO1_SDC``
(constraints for its timing report), ``TXE_ECO1_PATCH`` (edit commands), ``TXE_ECO1_CHAINS_IN``
and ``TXE_ECO1_CHAINS_OUT`` (scan chains before and after), ``TXE_ECO1_OUT`` and
``TXE_ECO1_OUT_SPEF`` (database and parasitics written). Its counts, step times and the names
of the cells added and removed go to reports/asap7/txe/eco1/eco1_edit.txt.

Goals
-----

The ECO's own goals in signoff/txe-eco1.toml come from the patch, computed by
eco/cone_patch.py on release 1.1's clock-tree database (4_1_cts.odb of the rebuild at f6357c5)
before the ECO with the fixed patcher was run. A first run with a patcher that reused nets on
random-simulation equality alone copied 606 cells and failed equivalence (runs/eco1-first.rst).
Since then a net is reused only if it also depends on the same leaves, so more of each cone is
copied:

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - figure
     - derivation
     - patch
     - goal
   * - cells_added
     - 48 flip-flops, 553 copied gates and 158 inverters for reused complements, and room for
       about 100 hold and slew buffers in the repair rounds (the first run's rounds added 96)
     - 759
     - at most 860
   * - cells_removed
     - gates of the old next-value cones of the 160 changed endpoints left without loads (172
       synthesised gates and 42 placement buffers), and room for a few hold pads that a repair
       round takes out
     - 214
     - at most 230
   * - cells_moved
     - every cell of the start is locked while the new ones are placed, and a repair round
       moves only cells that it resizes, which keep their places when the pins match
     - 0
     - at most 10
   * - nets_rerouted
     - about 1,250 nets with new or changed pins (759 new nets, 305 reused nets with new loads,
       the clock leaves, scan enables and scan links of the new flip-flops, and the nets that
       lose the loads of removed gates), and room for the repair rounds (the first run's
       rerouted 380 nets)
     - about 1,250
     - at most 1,700

The [frozen] table keeps ports, pins, pin order, outline, placement and clock tree of the start
database. Its exceptions are the 214 cells that the sweep removes (placement), written into
the table by eco/frozen_except.py from the patch's summary, and the 48 new flip-flops (clock
tree, whose sinks they join).

Spare cells
===========

The block carries spare cells, so that a later functional fix can be made by changing metal
and via layers only. Release 1.3 added them as a base-layer ECO on release 1.2's final
database. The flow now places them itself, after the clock tree and its route repair and
before global routing: the spare stage (flow/spares.tcl, with flow/spare_groups.py and
spares.mk) reads 4_3_route_repair.odb and writes 4_4_spares.odb, which it also copies to
4_cts.odb, where the flow's global route starts. No RTL changes, so the netlist gains the
spares and their ties and nothing else.

A group
-------

Every group holds the same set of cells, chosen for the fixes that this block could need in
metal. The gates are RVT, the flavour of most of the logic (38,520 of the 58,408 logic cells of
release 1.2's final database, against 19,247 LVT and 641 SLVT). The flip-flop is the registers'
own cell after the scan swap, which is LVT. No spare is SLVT.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 56

   * - type
     - cell
     - count
     - typical use
   * - dff
     - SDFHx1_ASAP7_75t_L
     - 4
     - A missing pipeline stage, a status or sticky bit, a delayed enable. Four cover a small
       field. It needs a clock leaf and a chain link (see Later use).
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 4 each
     - A wrong or missing term in a condition. With the group's TIEHI on one input, either is
       also an inverter.
   * - inv
     - INVx1_ASAP7_75t_R
     - 4
     - A wrong polarity, the select of a mux, or the enable of a new clamp.
   * - buf
     - BUFx2_ASAP7_75t_R
     - 4
     - A net that a fix lengthens or loads further, and hold delay for a new flip-flop, since
       a metal-only change cannot add a buffer.
   * - aoi22, oai22
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 2 each
     - A two-term condition in one cell, the usual shape of the control's next-state logic.
   * - xor2, xnor2
     - XOR2x2_ASAP7_75t_R, XNOR2x2_ASAP7_75t_R
     - 1 each
     - A wrong tap or parity bit in the CRC, scrambler or parity chain. The precoder's paths
       into its look-ahead registers have about 30 ps of setup slack at SS, too little for an
       RVT gate and its detour, so a fix there needs more than a spare.
   * - ao22
     - AO22x1_ASAP7_75t_R
     - 2
     - A 2:1 mux, with one of the inverters on the select, since the kit has no mux cell.
   * - and2
     - AND2x2_ASAP7_75t_R
     - 2
     - Only in always-on groups within 25 um of the TX region: the clamp cell of
       ``txe_clamp``, for a new signal from ``u_tx`` into always-on logic.
   * - tielo, tiehi
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - The TIELO holds every spare input of the group at 0. The TIEHI is left free as the
       group's constant 1.

An always-on group has 28 spares and two ties, and one beside the TX region two clamps more.
The TX region holds two thirds of the logic (39,937 of the 58,408 cells) under seven groups,
so its groups carry the set twice, 56 spares and two ties. Every input of a spare, the
flip-flop's D, SI, SE and CLK included, is on its group's TIELO net (70 pins in an always-on
group, 74 with clamps and 140 in a TX group), and every output is left unconnected. So no spare
is a clock sink or a chain link, none switches, and each draws leakage only. The TIEHI drives a
net of its own with no load, so that the netlist view and the sign-off's netlist keep it. Each
spare is named ``spare_<group>_<type>_<n>`` and the tie nets ``spare_<group>_tielo`` and
``spare_<group>_tiehi``. Every spare and tie net is dont_touch, so that no later repair resizes
or buffers them.

Where the groups go
-------------------

Every placed standard cell must lie within 50 um (Manhattan, from its centre to the mean of a
group's cell centres) of a group on its own supply. Groups inside the TX region are on VDD_TX;
those in the bank channels, the always-on band under the banks and the east block are on VDD.

flow/spare_groups.py derives the groups from the layout. It takes the end sites of every row and a point every
2 um along every fourth row (1.08 um apart), each on the supply of its place, and candidate
centres every 4 um among the points. It sweeps the rows column by column, and the westmost column with points not yet
reached takes the candidate that reaches most of that column, then most points overall. Groups
that others make redundant are dropped. The sweep runs from the west and from the east, and
the one with fewer groups is kept. The plan gives each group a reach of 46 um, which leaves
4 um for the spread of a group's cells around its centre. On release 1.2's final database, with the
spares placed and every other cell locked, the farthest cell lay 45.6 um from a VDD_TX group and
47.4 um from a VDD group. The spare stage on the flow's 4_3_route_repair.odb of the current RTL
gives the same groups and centres, and there the farthest cell lies 46.0 um from a VDD_TX group
and 47.5 um from a VDD group.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - groups
     - supply
     - centres (x, y in um)
   * - tx1 to tx7
     - VDD_TX
     - tx1 at (24, 13.1) west of the frame buffers, tx2 at (64, 19.6) east of them, and tx3
       to tx7 on the TX region's centre line (y = 18.5) at a pitch of 56 um, x = 120 to 344
   * - aon1 to aon8
     - VDD
     - Two in each of bank channels 0 to 3, at x = 40, 120, 200 and 280 to 288: one at the
       foot (y = 44.4 to 46.6) and one at y = 87.6 to 89.8
   * - aon9, aon10
     - VDD
     - Channel 4 (332, 86.5), and the foot of bank 8 at the east block's corner (364, 40.1)
   * - aon11 to aon17
     - VDD
     - The east block, x = 392 to 492

This gives 7 groups on VDD_TX and 17 on VDD. Five always-on groups, the four channel feet and
the foot of bank 8, lie within 25 um of the TX region and carry clamps, so every point of the
region's north and east edges is within about 45 um of one. The stage adds 878 spares and 48
ties, 926 cells in all, 1.6% of the logic cells. That is 10 spares for every 1,000 logic cells
on VDD_TX and 27 on VDD, where the rule asks for groups over the sparse east block and the
channels. Groups by type:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14

   * - type
     - VDD_TX
     - VDD
     - total
   * - dff
     - 56
     - 68
     - 124
   * - nand2, nor2, inv, buf (each)
     - 56
     - 68
     - 124
   * - aoi22, oai22, ao22 (each)
     - 28
     - 34
     - 62
   * - xor2, xnor2 (each)
     - 14
     - 17
     - 31
   * - and2
     - 0
     - 10
     - 10
   * - tielo, tiehi (each)
     - 7
     - 17
     - 24
   * - all
     - 406
     - 520
     - 926

runs/spare-plan.png (drawn at a226662 from release 1.2's handed-off final database with the
spares placed) shows the spares, green, and each group's 50 um reach against the layout.

The stage
---------

``make grt`` builds 4_4_spares.odb first, and the spare stage runs flow/spares.tcl on
4_3_route_repair.odb:

#. The groups are planned as above.
#. The instances and the pins of every net are recorded.
#. Each group's spares and ties are created at its centre and tied. VDD_TX groups join the TX
   region's group, so that the legaliser keeps them inside the region, and the others stay
   outside it.
#. Every other cell is locked while the spares are legalised into free sites (at most 40 um
   away in x and 20 um in y).
#. The supply pins follow the place (flow/supplies.tcl). The stage then holds each spare to its
   group's rail and counts them.
#. The spares are fixed, and they and their tie nets are set dont_touch. The stage stops if any
   other cell moved or if a net other than the tie nets has new pins.
#. The database is written as 4_4_spares.odb and copied to 4_cts.odb.

The stage routes nothing. The flow's global route lays the tie nets with every other net, and
detailed routing, fill and extraction follow as for any cell. Since the spares are fixed, no
later legalisation (flow/grt_repair.tcl and the ECO rounds) moves them, and
flow/place_domains.tcl keeps every ``spare_tx`` cell in the TX region's group and every
``spare_aon`` cell out of it. The dont_touch keeps the repairs from resizing, removing or
buffering them. The tree builder stops on a dont_touch flip-flop (ODB-0370), so the stage
must stay after the clock tree. ``TXE_SPARES_IN`` names another start database. The stage's
counts, step times and the names of the cells it added go to
reports/asap7/txe/base/4_4_spares.txt, and the groups to spare_groups.txt beside it.

On the current RTL, with four threads, the stage took 100 s, 79 s of it in legalisation. It
placed 926 cells in 24 groups, moved no other cell and changed no other net. The flow's global
route from its database, with flow/grt_repair.tcl, ended with no overflow, and every spare
kept its place, master, status, group, ties and rail (``make check-spares`` passes on
5_1_grt.odb). Setup slack at SS after that stage's repair was -8.5 ps (TNS -126.6 ps, at the
look-ahead registers of precoder 0), against +3.5 ps from the same 4_3_route_repair.odb without
spares, so the ECO stage's repair on routed parasitics has that much more to do. Detailed
routing and the ECO stage have not yet been run with the spares.

Power intent and checks
-----------------------

scripts/write_upf.tcl puts every cell whose power pin is on VDD_TX into PD_TX by instance, so
the VDD_TX spares and ties are in PD_TX without a change to the writer. The hierarchical power
intent (upf/txe.upf) describes the RTL, which has no spares, so release 1.3's UPF check reads
the flat file. Four own scripts learn the spares, each by name and by the tie on the clock
pin: scripts/check_domains.tcl counts a spare inside the TX region as switched logic,
scripts/check_floorplan.tcl and scripts/check_clocks.tcl leave out a spare flip-flop whose
clock pin is on its own group's TIELO net (any other flip-flop off a chain or a tree still
fails them), and scripts/sim/netlist_probes.py leaves such flip-flops out of the power-state
testbench's lists and counts a used ``spare_tx`` flip-flop with VDD_TX.
scripts/check_spares.tcl holds every spare to the rules above, and a committed spare map
(name, cell, supply, group, place) joins the hand-off views. In spares.mk, ``make
check-spares`` runs the check on ``SPARE_CHECK_DB`` (the final database by default), ``make
check-spares-fault`` plants each fault of tests/faults/spare_*.tcl in a copy and expects its
check to fail, and expects the spare check to fail on 4_3_route_repair.odb, which has no
spares. CI builds no database past placement, so ``make spare-ci`` runs the stage on
3_place.odb in the flow variant ``spare_ci`` and runs both targets on its result.

Goals
-----

Release 2.0 places the spares in its own flow, so its sign-off has no [frozen] table for them,
and the spare check holds every rule above on the final database. Release 1.3's goals follow.
The goals in signoff/txe-spare.toml (commit 11ab61c) come from a routed dry run of the stage (``make
spare-final`` at 149e31c) on release 1.2's handed-off final database, before the stage's first
run in a release. The dry run's router ended with no violation, the stage's timing on its
extracted result was +30.2 ps of setup and +9.0 ps of hold at worst, and ``signoff run --only
frozen`` gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - figure
     - derivation
     - dry run
     - goal
   * - cells_added
     - 878 spares and 48 ties, each counted (every TIEHI has a net)
     - 926
     - at most 926
   * - cells_removed
     - nothing is removed
     - 0
     - at most 0
   * - cells_moved
     - every cell of the start is locked while the spares are placed
     - 0
     - at most 0
   * - cells_resized
     - nothing is resized
     - 0
     - at most 0
   * - nets_rerouted
     - the 48 tie nets and the neighbours that the router moves for the new pins (224 in the
       dry run), with room for a start that a rebuild of release 1.1 makes slightly different
     - 272
     - at most 400

The [frozen] table keeps ports, pins, pin order, outline, placement, clock tree and netlist of
the start database, except the cells and nets named ``spare_*``.

Later use
---------

A later fix uses the spares in a metal-only change (doc/handoff.rst gives the same rules to
the integrator):

- It may change routing and vias from M1 to M7 and the fill's wires, never a cell, its place
  or orientation. M8 and M9 carry power only and stay as they are.
- A spare's inputs are cut from the TIELO net and joined to functional nets, and its output
  to its loads. The database refuses to edit a dont_touch cell or net, so the change clears
  dont_touch on the spares that it uses and on their groups' tie nets, makes its edits and
  sets it again.
- A spare flip-flop takes its CLK from the nearest leaf net of its clock (clk_tx inside the
  TX region), never a new clock buffer, and its SE from the scan enable of the nearest
  flip-flop of that leaf. It joins the chain of its clock and supply between two links, never
  after the last, as ECO 1 did, and the flush's chain file gains it. The link is chosen where
  the shift hold slack at FF is largest, and a spare buffer of the group can add hold delay.
  A leaf takes one more SDFHx1 clock pin (about 0.5 fF), so the change's sign-off reads that
  leaf's slew and skew.
- A VDD spare may drive VDD_TX logic freely. A VDD_TX spare may drive only VDD_TX logic or the
  data input of a clamp. A new signal from VDD_TX into always-on logic passes a spare AND2 of
  a nearby always-on group, whose B input joins the enable net of the core clamps (the inverted
  synchronised ``pmc_iso``), or of the port clamps for a signal that reaches only a port. The
  flat UPF then names it among that strategy's clamps, and the domain check, which knows clamps
  by their place in ``u_aon/u_clamp_*``, must be taught the new clamp's name.
- Its sign-off configuration starts from the released final database that it changes and keeps ports, pins,
  pin order, outline and base_layers (the same cells in the same places, fill too), and the
  layers V7, M8, V8 and M9 of the power grid. Its goals hold cells_added, cells_removed,
  cells_moved and cells_resized at 0. Its [frozen] except names the spares it uses, a new
  clock sink among them, since base_layers and clock_tree compare cells, places and sinks and
  not the connections of other cells. scripts/check_spares.tcl must be given the spares in
  use, which it then holds as logic.

ECO 2: one-shot CRC error
=========================

From release 2.0 on, CTRL.CRC_ERR is part of the RTL and the testbench. This section records
how release 1.4 built it as a metal-only change; its files stay in commit 0a57410.

Release 1.4 adds CRC_ERR (see the interface, CRC error) as a metal-only change on release
1.3's final database. No cell is added, removed, moved, resized or re-oriented, so the base
layers stay as they are and the function is built from release 1.3's spares. The files that
build releases 1.1 to 1.3 stay as they are. The change lives in eco/: the RTL patch
(eco/crc_error_rtl.patch, applied after ECO 1's), the testbench patch (eco/crc_error_tb.patch),
the stage (eco/eco2_nets.py, eco/eco2_edit.tcl, eco/eco2_route.py, eco/eco2.mk) and its own
sign-off configuration, signoff/txe-eco2.toml.

The patch
---------

``txe_csr`` gains the armed bit ``crc_error`` on clk_core. A CTRL write with bit 3 at 1 sets it,
the clamped ``crc_inserted`` from the framer clears it, the set wins, and ``rst_n`` clears it.
CTRL reads it in bit 3. ``txe_framer`` sends the CRC's least significant bit XORed with
``crc_error`` (``crc_sent``) and reports ``crc_inserted`` (block_valid and block_tail, the cycle
in which the tail enters the scrambler). ``txe_aon`` clamps ``crc_inserted`` as bit 63 of
``u_clamp`` and ``txe`` wires the two signals between ``u_aon`` and ``u_tx``. ``make eco2-synth``
synthesises the patched copy with release 1.1's settings, and its netlist is the ECO's
``files.synth``. The armed bit is one flip-flop, always-on, so it survives TX_ENABLE at 0, the
TX-domain reset and a power-down. The framer's side is combinational, so nothing new on VDD_TX
needs a clock or a reset.

The logic in spares
-------------------

The netlist of release 1.3 already carries every input that the new logic needs, and
eco/eco2_nets.py finds them on the start database by function. It simulates the netlist as
eco/cone_patch.py does, with every combination of the address, valid, write and data registers
of the register interface, and random values elsewhere, and names the nets below. In the
database the CTRL write strobe and the first read stage sit in bank channel 4 (x = 324 to 338 um,
about y = 60 um), beside aon9, and the framer at the west end of the TX region (about x = 17 um,
y = 28 um). The foot groups aon1, aon3, aon5 and aon7 lie at y = 45 um in channels 0 to 3, so
the two new signals run about 400 um each along the foot of the bank row.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 44

   * - function
     - spare
     - group
     - inputs
   * - armed bit (D takes its next value, QN gives ``crc_error`` inverted)
     - SDFHx1 ``spare_aon9_dff_0``
     - aon9
     - D from the next-state gate, CLK from the nearest clk_core leaf, SE and SI from the chain
   * - next state: reset and (write or held)
     - AO22 ``spare_aon9_ao22_0``
     - aon9
     - the core reset (true polarity) on A1 and B1, write term on A2, held term on B2
   * - write term: CTRL write with bit 3
     - NOR2 ``spare_aon9_nor2_0``
     - aon9
     - the inverted CTRL write strobe (write_access and select_ctrl) and the inverted write data
       bit 3
   * - held term: armed and not inserted
     - NOR2 ``spare_aon9_nor2_1``
     - aon9
     - the armed bit inverted, the clamped insertion report
   * - address 0x004 decode
     - NAND2 ``spare_aon9_nand2_0``
     - aon9
     - the existing partial decodes of access_address[9:4] = 0 and access_address[3:0] = 1
   * - CTRL bit 3 read term
     - NOR2 ``spare_aon9_nor2_2``
     - aon9
     - the decode inverted, the armed bit inverted
   * - status_read[3] next value
     - AO22 ``spare_aon9_ao22_1``
     - aon9
     - the core reset and the read term on A1 and A2, the old next value and the group's TIEHI
       on B1 and B2
   * - clamp of ``crc_inserted``
     - AND2 ``spare_aon1_and2_0``
     - aon1
     - the framer's existing block_valid and block_tail net (A), the nearest clamp enable net
       of ``txe_clamp`` (B, the one of ``pcs_ready``'s clamp)
   * - CRC bit 3,258
     - XNOR2 ``spare_tx1_xnor2_0``
     - tx1
     - the framer's existing CRC and AUX term (crc[7] XOR aux_bit) and the armed bit inverted.
       Its output takes over pin A1 of the AO21 that selects frame bit 3,258 at the tail, the
       only load of that term that carries bit 8
   * - armed bit to the framer
     - BUFx2 ``spare_aon9_buf_0``, ``spare_aon7_buf_0``, ``spare_aon5_buf_0``,
       ``spare_aon3_buf_0``, ``spare_aon1_buf_0``
     - aon9, foot groups
     - the first beside the flip-flop, since an x1 output should not drive the 90 um to aon7,
       then one every 80 um along the foot of the bank row
   * - insertion report to the CSR
     - BUFx2 ``spare_aon3_buf_1``, ``spare_aon5_buf_1``, ``spare_aon7_buf_1``
     - foot groups
     - the same row of groups, eastward

That is 17 spares (1 flip-flop, 6 gates, the XNOR2, the clamp and 8 buffers) in aon9, aon7,
aon5, aon3, aon1 and tx1, and the TIEHI of aon9. Only spare_tx1_xnor2_0 is on VDD_TX. It reads a VDD_TX net and the armed
bit from VDD, and drives VDD_TX logic. The clamp is the only new path from VDD_TX into VDD, so
``crc_inserted`` reads 0 on VDD while ``pmc_iso`` is 1.

The AO22 of the next state holds the reset on both products because the kit has no AND3
spare, so (reset and write) or (reset and held) stands for reset and (write or held).

Clock, scan and timing
----------------------

The armed flip-flop takes its CLK from the clk_core leaf net of the nearest always-on
flip-flop on clk_core, and its SE from that flip-flop's scan enable net. No clock buffer is
added. It joins that flip-flop's chain between two links, never after the last, where the
detour is shortest, as ECO 1 chose its links, and the scan flush's chain file gains it. The
stage times the two new links in shift at FF after routing.
A leaf takes one more SDFHx1 clock pin (about 0.5 fF), so the leaf's slew and clk_core's skew
are read after the change against the plan's bars: skew at most 50 ps, insertion at most 300
ps, and 60 ps of slew at the leaf's pins, the rule by which the flow splits leaves and the
sign-off bar on clock pins. The branch wire to the new pin adds about 1.5 fF per 10 um to its
0.5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - plan
   * - armed bit to the framer's scrambled_bits[8] and history[57]
     - about 400 um through five buffers, then the XNOR2, the AO21 and the scrambler's XOR
       tree. An estimate from the Liberty tables and the platform's average wire RC gives about
       910 ps at SS, 955 ps with derate, against about 1,000 ps after uncertainty, skew and clock
       OCV, so this is the change's critical path. Hold is not at risk on this length.
   * - crc[7] and ``aux_bit`` to the same flip-flops
     - existing paths that now detour through the XNOR2 in tx1 (about 20 um each way), about
       +75 ps at SS.
   * - status_read[3]'s old next value
     - passes the AO22 now, about +50 ps on the read mux path.
   * - the framer's block_valid and block_tail net
     - gains a branch of about 40 um to the clamp in aon1, about +45 ps on the tail select.
   * - framer's block_valid and block_tail to the armed bit
     - the NOR2 that exists, the clamp, three buffers, the NOR2 and the AO22, about 330 um.
       Setup as above, hold not at risk.
   * - CTRL write strobe and data to the armed bit
     - two gates inside the CSR, launched and captured on clk_core leaves a few um apart.
       Hold is read at FF after the change.
   * - armed bit to status_read[3]
     - two gates inside the CSR. Hold is read at FF after the change.
   * - scan links into and out of the armed flip-flop
     - a few um each, between flip-flops on one leaf, so hold in shift rests on the cells'
       own clock-to-output delay. A spare buffer of aon9 can add hold delay if the stage's
       shift timing shows a miss.

The stage times its result under the functional and the shift flow constraints at both
corners after routing, lists the worst paths through the new nets, and stops if any setup or
hold slack is negative, since a metal-only change has no repair after it.

Routing
-------

The ECO router of every earlier release rerouted clock pieces and neighbours that no edit
touched, so this stage routes the change in a scratch database in which every other net is
held in place. eco/eco2_edit.tcl makes the edits on release 1.3's final database, destroys the
wires of the nets whose pins changed, and writes that database and a DEF of it.
eco/eco2_route.py then reads the DEF into a scratch database and turns every other signal
net's wiring into obstructions of the same rectangles: each wire segment, each via's boxes on
its three layers, and each patch that the router once added. The held net itself is marked
special with no wiring left, so neither router touches it. The stage then routes the changed
nets globally and in detail, and copies each changed net's new wiring back into the edited
database opcode by opcode, with the same layers, vias, extensions and patches, and stops
unless each copy's whole wire stream equals the routed one.

Obstructions, and not held special wiring as `signoff help closing` describes, because the
router's checker does not apply corner spacing or the end-of-line keep-out against the shapes
of a net that has no routed shape of its own. A trial on the second release run's final
database showed it: with the neighbours made special nets, ``drt::check_drc`` found no marker
around two of sign-off's corner-spacing sites, and with the same shapes as obstructions it
found both. Obstructions are checked one rectangle at a time, so a rectangle's corner that
lies inside its net's merged shape also counts as a corner; that errs on the safe side for the
new wires and costs them a little room.

The history: a first release run copied the new wires by paths and shapes, whose iterator
leaves the router's patches out, and sign-off found min-area and enclosure markers on them.
The second held the neighbours as special wiring, so the router did not see corner spacing
and end-of-line rules against them, and sign-off's routing check found 24 such markers
between new wires and held ones (19 after the held patches were added as well).

After the copy, eco/eco2_drc.py runs the router's checker on the routed database, in which
every net is a net again, over a box around every tile of 10 um that a changed net's wiring
touches. A marker between a changed net and another net fails the stage; markers of one
changed net alone (the router checks those in its own session) and of held nets alone are
listed.

Clock nets are held like
any other, and the changed clock leaf keeps the flow's clock layers, M4 to M7. A net that only
gains a pin is routed again whole, its old sinks included, so the stage reads the leaf's slew
and the timing of every path through the changed nets afterwards. The nets rerouted are the
changed nets and no other:

- the new nets between spares (the chains of buffers included), about 17;
- the existing nets that gain or lose a pin: the CTRL write strobe, data bit 3, the core reset,
  the two address decodes, the old status_read[3] next value, the CRC and AUX term, the
  block_valid and block_tail net, the clamp enable net, the clk_core leaf, the scan enable net
  and the scan link that the flip-flop splits, about 12;
- the TIELO nets of the six groups that give spares and the TIEHI net of aon9, 7.

One neighbour must move: in the dry run the router's last marker was a short on M2 at (332.2,
85.2) um between the new connection of spare_aon9_tiehi_0 and u_aon/net8727, a held net that
crosses that TIEHI's pin, which was unconnected in release 1.3. eco/eco2_release.txt names it,
and the stage routes it again with the changed nets. A marker that a later run leaves fails the
stage with the held nets that it names.

The masks that change are the routing and via layers that these nets use, from M1 to M7 and V1
to V6. Every base layer, and V7, M8, V8 and M9, must stay as it is, which the mask list in
doc/handoff.rst shows by a comparison of the two releases' GDS files layer by layer.

Checks and tests
----------------

The own checks learn the change by name. The domain check is given the new clamp
(``TXE_DOMAIN_CLAMPS``) and must fail without it, and the spare check is given the 17 spares in
use (``TXE_SPARES_USED``, from the stage's report), which it holds as logic: every input on a
functional net or its group's TIEHI, every output driving a load. scripts/write_upf.tcl finds
clamps by structure (an always-on cell that reads a VDD_TX net), so the flat power intent names
spare_aon1_and2_0 without a change to the writer. Equivalence pairs ``crc_error`` with
spare_aon9_dff_0 by function, as it pairs renamed registers. The testbench patch adds the run
crcerr (the cases of the interface's CRC error section, with a receiver that descrambles and
checks every frame's CRC), the power-state netlist simulation arms an error before the
power-down and compares the first frames after the restore with the model's stream with the
error (tests/cases/sym_crcerr_t6.hex to t10.hex), and the scan flush runs on the chains that
the stage writes.

Goals
-----

signoff/txe-eco2.toml keeps ports, pins, pin order, outline, base layers and the clock tree of
release 1.3's final database, and the layers V7, M8, V8 and M9. Its [frozen] except names the
armed flip-flop, the one new clock sink. The other spares in use keep their cells and places,
which is all that base_layers compares, and sign-off fails an except name that matches no
change.
Its goals hold cells_added, cells_removed, cells_moved and cells_resized at 0, and
nets_rerouted comes from a dry run of the stage on the rebuilt release 1.3 database before its
first run in a release. The dry run's edit changed 36 nets (17 new, 12 existing nets that gain
or lose a pin, 6 TIELO nets and the TIEHI net of aon9) and its router named the one neighbour
above, so 37 nets are rerouted, and the goal is at most 40. The dry run stopped there: its
second routing attempt within one session found no guides for its pins, so the stage now
routes once, with the named neighbour released from the start.

RTL freeze
==========

The RTL is frozen at the sources of 1f209fd. The first pass through routing and the whole
sign-off run (runs/route6.rst, runs/signoff.rst) asked for no further RTL change: what misses
there is of the layout (hold after routing, slew on long nets, the clock tree over the bank
row, the VSS drop at a frame buffer, the port buffers of the scan outputs). The bank BIST
compare, the one setup miss (21.9 ps at SS), is clocked from a bank whose clock arrives over
100 ps after the compare register's, and is left to the tree. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The ECO stage then closed every
timing item of the whole sign-off run on the layout alone (runs/eco7.rst, runs/eco8.rst,
signoff-eco8); no RTL change was asked for. One change came after: with ``scan_en`` free in the
shift mode, so that its paths are timed, a capture cycle could write a bank from a shifted-in
state, where the staging rule is not proved. The banks' write enable is now gated by
``scan_mode`` instead of ``scan_en`` (``txe_gen_bank``), which the shift write proof covers. The
RTL with that change is the one that the clean run clean12 built and signed off (SIGNOFF PASS,
runs/clean12.rst).
