Kingpost-PIC interface
======================

Kingpost-PIC refines the 16-tap channel estimates of up to four cells of a TD-SCDMA slot by parallel interference
cancellation. It takes the received slot on the sample stream, the joint detector's QPSK decisions and its own
configuration on the decision stream, and returns the refined taps on the tap stream. A 128-bit soft-bit bus passes
through the block with two cycles of latency. This note gives everything that can be seen at the ports, and is the
reference for the model and the testbench.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================
``clk``                in     1      Core clock, 115 MHz in functional mode
``rst_n``              in     1      Reset, active low, asynchronous at the port
``smp_tdata``          in     24     Received sample: I in [23:12], Q in [11:0], two's complement
``smp_tvalid``         in     1      Sample stream valid
``smp_tlast``          in     1      Marks chip 863, the last sample of a slot
``smp_tready``         out    1      Sample stream ready
``dec_tdata``          in     32     Decision and configuration packets
``dec_tvalid``         in     1      Decision stream valid
``dec_tlast``          in     1      Last word of a packet
``dec_tready``         out    1      Decision stream ready
``tap_tdata``          out    32     Tap packets
``tap_tvalid``         out    1      Tap stream valid
``tap_tlast``          out    1      Last word of a tap packet
``tap_tready``         in     1      Tap stream ready
``soft_in_data``       in     128    Soft bits from the detector
``soft_in_valid``      in     1      Soft-bit word valid
``soft_out_data``      out    128    Soft bits to the channel decoder
``soft_out_valid``     out    1      Soft-bit word valid
``scan_en``            in     1      Scan shift enable, 0 in functional mode
``test_mode``          in     1      Test mode, 0 in functional mode
``scan_in``            in     8      Scan chain inputs
``scan_out``           out    8      Scan chain outputs
=====================  =====  =====  ==========================================================

The three streams follow AXI4-Stream. A word moves in a cycle in which both ``tvalid`` and ``tready`` are high at the
rising edge of ``clk``. A source that raises ``tvalid`` keeps it high, with ``tdata`` and ``tlast`` unchanged, until the
word moves. The block's own tap stream keeps that rule. The block's ``tready`` outputs may rise and fall in any cycle,
and never depend combinationally on ``tvalid``.

Number formats and rounding
---------------------------

Samples, chips, taps, replicas, residuals and sums are two's complement integers, and complex values have an I and a Q
part of the same width. Gains, shifts, weights and masks in the registers are unsigned.

==================  ======  ==================  =========================================================
Quantity            Bits    Range               Scale
==================  ======  ==================  =========================================================
Sample y            12      -2048 to 2047       One sample LSB
Chip x              6       -31 to 31           Integer chip units
Tap h               12      -2048 to 2047       h/64 sample LSBs per chip unit
Replica z           16      -32768 to 32767     One sample LSB
Residual r          12      -2048 to 2047       One sample LSB
Stage weight w      9       0 to 511            w/256
Correlation sum C   28      no overflow         Sample LSB times chip unit
==================  ======  ==================  =========================================================

Two operations are used for every narrowing.

* ``rnd(v, s)`` divides by 2^s and rounds to nearest, with ties away from zero. For s = 0 it returns v. For s > 0 it
  returns sign(v) * floor((\|v\| + 2^(s-1)) / 2^s).
* ``sat(v, lo, hi)`` clamps v to the range [lo, hi].

We write ``sat12`` for sat(v, -2048, 2047), ``sat16`` for sat(v, -32768, 32767) and ``sat31`` for the symmetric
sat(v, -31, 31). Chips saturate symmetrically, so that a conjugated chip stays in range. Products of complex values
are formed exactly, with (a + jb)(c + jd) = (ac - bd) + j(ad + bc), and conj(c + jd) = c - jd.

Decision stream
---------------

The decision stream carries packets. The first word of a packet is its header, and bits [31:28] of the header give the
packet type. Every packet ends with ``dec_tlast``.

=====  =====================  ==================================================================
Type   Packet                 Words after the header
=====  =====================  ==================================================================
1      Configuration          Any number of register writes, including none
2      Decisions              44 words for each active cell, cells in ascending order
3      Initial taps           16 tap words for the cell in header bits [1:0], taps 0 to 15
other  Unknown                Consumed up to ``dec_tlast`` and discarded
=====  =====================  ==================================================================

Header bits other than [31:28] are ignored, except the cell number of an initial-taps packet.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Each word after the header writes one register: bits [31:24] give the address and bits [23:0] the value. A write takes
effect when its word is accepted. A write to an address that is not in the table below is ignored, and so are the
value bits that a register does not have. Every register is 0 after reset. The registers cannot be read back.

=================  ================  =======================================================================
Address            Register          Fields of the value
=================  ================  =======================================================================
0x00               ``SLOT``          [3:0] active-cell mask A (bit c for cell c); [5:4] stage count S
0x01, 0x02, 0x03   ``WEIGHT1..3``    [8:0] stage weight w of stage 1, 2, 3
0x10 + 16c         ``MID``           [4:0] midamble gain a; [15:8] active midamble shifts (bit k for shift k)
0x11 + 16c + i     ``CODE0..7``      [15:0] bits 16i to 16i+15 of the 128-bit basic midamble code, i = 0 to 7
0x19 + 16c         ``SCRAMBLE``      [15:0] scrambling code, bit q for chip q of a symbol
0x1A + 16c         ``NORM``          [15:0] normalizer gain G; [20:16] normalizer shift N (a gain that clips a
                                     final tap raises SAT in the tap header)
0x1B + 16c + i     ``GAIN0..3``      [15:0] gains of codes 4i to 4i+3, four bits each, code 4i in [3:0]
=================  ================  =======================================================================

Here c is the cell number, 0 to 3. A stage count of 0 acts as 1.

Initial-taps packets
~~~~~~~~~~~~~~~~~~~~

A tap word holds I in bits [23:12] and Q in bits [11:0]; bits [31:24] are ignored. The header clears the load flag of
its cell. A packet that ends with ``dec_tlast`` on its 17th word stores the 16 taps as the cell's loaded taps and sets
the load flag. A packet of any other length is consumed up to ``dec_tlast`` and leaves the flag clear. Words after the
17th are discarded.

Decision packets
~~~~~~~~~~~~~~~~

Each data word holds the QPSK decisions of one symbol of one cell for codes 0 to 15. Bit 2m is the I decision of code
m and bit 2m+1 its Q decision, where a 0 stands for +1 and a 1 for -1. The words of a cell are symbols 0 to 43 in order:
symbols 0 to 21 are the first data field and 22 to 43 the second. The packet has 1 + 44 P words, where P is the number
of active cells in ``SLOT`` when the header is accepted.

A decision packet is paired, when its header is accepted, with the oldest complete slot that has no decisions yet
(see `Sample stream`_). Where no such slot exists, the packet is consumed up to ``dec_tlast`` and discarded. A paired
packet that ends on its last word starts the processing of its slot. A paired packet that ends early or runs late is
consumed up to ``dec_tlast``, starts nothing, and leaves its slot waiting for decisions.

Lock
~~~~

From the acceptance of the last word of a decision packet that starts a slot until the end of that slot's last phase,
``dec_tready`` is low. Configuration, initial taps and decisions sent meanwhile therefore wait, and apply to the next
slot. A slot is processed only with the configuration, loaded taps and decisions that preceded the end of its decision
packet. Outside the lock and outside reset, ``dec_tready`` is high.

Sample stream
-------------

A slot is 864 samples, chips 0 to 863, with ``smp_tlast`` on chip 863. The block holds two slot buffers. The sample
writer fills one buffer at a time. A slot whose ``smp_tlast`` comes on its 864th sample is complete and waits for its
decisions. A slot whose ``smp_tlast`` comes earlier, or which reaches 864 samples without ``smp_tlast``, is discarded;
in the second case the samples that follow are discarded up to and including the next ``smp_tlast``. Either way the next
sample starts a new slot in the same buffer.

A buffer is busy from the first sample written into it until the end of the last phase of its slot, or until the slot is
discarded. When a complete slot ends and the other buffer is busy, ``smp_tready`` is low until that buffer is free.
Outside reset, ``smp_tready`` is high whenever the writer has a buffer to fill. Samples are never dropped while
``smp_tready`` is high, except as this section states.

After reset, the writer discards every sample up to and including the first ``smp_tlast``. The first slot kept is the
one that starts after it.

Processing
----------

A slot starts when its decision packet ends. At that moment the block takes the active-cell mask A, the stage count S,
the weights, every cell's configuration, the load flags and the decisions as they stand, and nothing that arrives later
changes the slot. An inactive cell takes no part in the slot. A slot with no active cell has no phases; its end frees
its buffer and ends the lock, and its one-word packet follows the previous packet.

The end of a slot's last phase is one clock edge, after which ``dec_tready`` is high, the slot's buffer is free and its
tap header is offered. A slot with no active cell ends at the second edge after the last word of its decision packet
moved, and its header is offered a cycle later, once the previous packet has left. While the packet of an empty slot
waits behind another packet, up to and including the edge at which that packet's last word moves, the next slot waits
too, with the lock and its buffer held, and then goes on as if its decision packet had ended at the edge after that
one.

Chips
~~~~~

The chips x_c[n] of cell c, for n = 0 to 863, follow the burst structure: data field 1 (chips 0 to 351), midamble (352
to 495), data field 2 (496 to 847) and guard (848 to 863). For n < 0, x_c[n] = 0. First a real or complex value u is
formed.

* Data chip, in field 1 or 2: the symbol is s = n / 16 in field 1 and s = 22 + (n - 496) / 16 in field 2, with integer
  division, and q = n mod 16. With D the decision word of symbol s, b(bit) = 1 - 2 bit, g_m the gain of code m and
  W_m[q] = (-1)^popcount(m AND q), the entry of row m of the 16 by 16 Sylvester Hadamard matrix,

  u_I = sat31(sum over m of g_m b(D[2m]) W_m[q]) v_q and u_Q = sat31(sum over m of g_m b(D[2m+1]) W_m[q]) v_q,

  where v_q = 1 - 2 SCRAMBLE[q].
* Midamble chip: with i = n - 352 and the basic code bits B[0] to B[127],
  u_I = sat31(a M) and u_Q = 0, where a is the midamble gain and M is the sum over the active shifts k of
  b(B[(i + 16k) mod 128]).
* Guard chip: u = 0.

The chip is u rotated by j^(n mod 4): (u_I, u_Q) for n mod 4 = 0, (-u_Q, u_I) for 1, (-u_I, -u_Q) for 2 and
(u_Q, -u_I) for 3.

Phases
~~~~~~

Processing runs in phases of one cell each, in this order:

#. The initial convolution of every active cell, in ascending cell order, from the cell's seed taps.
#. For stage s = 1 to S: the correlation of every active cell, in ascending order, and then, if s < S, the convolution of
   every active cell, in ascending order, from the taps of stage s.

A convolution of cell c from taps h writes its replica:

  z_c[n] = sat16(rnd(sum over k = 0 to 15 of h[k] x_c[n - k], 6)), for n = 0 to 863, I and Q apart.

A correlation of cell c in stage s uses the replicas as the previous convolutions left them. For every chip n its
residual is

  r_c[n] = sat12(y[n] - rnd(w_s (Z[n] - z_c[n]), 8)), I and Q apart,

where y[n] is the received sample, w_s the weight of stage s and Z[n] the sum of z_a[n] over the active cells a. The
correlation sums and the new taps are

  C_c[k] = sum over n = k to 863 of r_c[n] conj(x_c[n - k]) and h_c[k] = sat12(rnd(C_c[k] G_c, N_c)), for k = 0 to 15,

with G_c and N_c from the cell's ``NORM`` register, I and Q apart. C_c[k] never exceeds 864 x 2 x 2048 x 31 in
magnitude, which fits 28 bits. The correlations of stage s all read the replicas of the previous convolutions, since no
replica is written between them.

Note that the normalizer gain sets the tap scale. With a chip energy E_c, the sum of \|x_c[n]\|^2 over the slot, a
gain G_c of 64 x 2^N_c / E_c, rounded to the nearest integer, gives taps in the scale of the table above. The model
computes G_c and N_c so for every slot that it writes, rounding halves up, with the largest N_c for which G_c is below
65,536, and writes G_c = N_c = 0 for a cell whose chips are all zero. The cases that test SAT (see `Tap stream`_) are
the exception, since they choose G_c and N_c to place a tap at or beyond the edge of the range.

Seeds and final taps
~~~~~~~~~~~~~~~~~~~~

Each cell keeps its latest final taps, the taps of the last stage of the last slot in which it was active. The seed of
an active cell is its loaded taps when its load flag is set, and the load flag is then cleared. Otherwise the seed is
its latest final taps, or zero taps when the cell has none since reset. A cell that sits out a slot keeps its latest
final taps and its loaded taps.

Tap stream
----------

After the last phase of a slot, the block sends one tap packet: a header and then the final taps of every active cell,
cells in ascending order, taps 0 to 15. ``tap_tlast`` marks the last word, which is the header itself for a slot with
no active cell.

==============  ===========================================================================
Word            Bits
==============  ===========================================================================
Header          [31:28] 0xA; [27:24] active-cell mask A; [22] SAT; [21:20] stage count (1 to 3);
                [15:0] slot number; other bits 0
Tap word        [31:30] cell c; [29:26] tap k; [25:24] 0; [23:12] I of h_c[k]; [11:0] Q of h_c[k]
==============  ===========================================================================

The slot number counts the slots started since reset, from 0, modulo 2^16.

SAT tells firmware that a normalizer gain is too large. It is 1 when, in the last stage of the slot, saturation changed
the I or the Q part of at least one final tap of an active cell, that is, when rnd(C_c[k] G_c, N_c) lay outside -2048
to 2047 for some active cell c and tap k. Because the range is not symmetric, a part that rounds to -2048 leaves SAT at
0 while one that rounds to 2048 sets it. Clipping in earlier stages does not count, and a slot with no active cell
sends SAT = 0. The taps are the same with or without the flag. Release 1.1 sends 0 in bit 22.

Under back pressure a packet waits word by word. The last stage of a slot does not start until the previous slot's
packet has been sent to its last word, so a stall of the tap stream delays the next slot and loses nothing. A longer
stall keeps the next slot's buffer busy and reaches ``smp_tready`` once both buffers are busy.

Through bus
-----------

The through bus has two register stages. ``soft_out_valid`` in cycle t equals ``soft_in_valid`` in cycle t - 2. Each
stage loads data only with its valid, so ``soft_out_data`` shows the data of the last valid input word, two cycles after
it arrived, and holds it while ``soft_out_valid`` is low. The through bus runs independently of the rest of the block.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer for both assertion and release. The internal reset asserts at the
second rising edge of ``clk`` at which ``rst_n`` has been sampled low, and releases at the second rising edge at which
it has been sampled high. Every handshake output therefore changes on a clock edge. The minimum reset length is 4 cycles
of ``clk`` with the clock running.

While the internal reset is asserted, ``smp_tready``, ``dec_tready``, ``tap_tvalid``, ``tap_tlast`` and ``soft_out_valid``
are low, and ``tap_tdata`` and ``soft_out_data`` are 0. The reset clears the configuration registers, the load flags and
the latest final taps of every cell, both slot buffers, the slot number, the SAT flag and both through-bus stages. A
slot in progress is abandoned. A tap packet that is cut off ends without ``tap_tlast``. Words that moved in the two
cycles between the fall of ``rst_n`` and the internal reset are lost with it.

From the first rising edge after release, the ports work as in normal operation. The sample writer discards samples up
to and including the first ``smp_tlast`` (see `Sample stream`_). A decision packet that begins before the first complete
slot exists is discarded, since no slot is waiting for it.

In test mode (``test_mode`` = 1) the synchronizer is bypassed, and ``rst_n`` acts directly, so that the reset can be
controlled by the tester.

Test modes
----------

With ``test_mode`` = 1 and ``scan_en`` = 1 the registers form eight scan chains from ``scan_in[i]`` to ``scan_out[i]``,
shifted at up to 25 MHz. In functional mode both inputs must be 0, and ``scan_out`` carries no function.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration or initial taps sent while a slot runs
     - Wait under the lock and apply to the next slot
   * - Decisions for the next slot while a slot runs
     - Wait under the lock
   * - Decision packet with no complete slot waiting
     - Consumed and discarded
   * - Decision packet with two complete slots waiting
     - Paired with the older slot
   * - Slot completes while the other buffer is busy
     - ``smp_tready`` low until that buffer is free; no sample is lost
   * - Tap stream stalled when the next slot's last stage is due
     - That stage waits for the last word of the previous packet
   * - Tap header waiting while the next slot's first phases run
     - The header keeps the SAT of its own slot, whatever the next slot's earlier stages clip
   * - Malformed packet (wrong length or unknown type)
     - Consumed up to ``dec_tlast``; see each packet type
   * - Initial taps for a cell that is inactive
     - Stored; they seed the cell's next active slot
   * - Memory read and write in one cycle
     - Never on one address: the schedule and the lock keep every writer and reader of a memory apart in time,
       except reads of the tap memory by the tap stream and by the next slot, whose order is free and has no visible
       effect
   * - Decision header accepted at the edge at which a slot's last sample moves
     - The slot is complete only from the next edge, so the packet pairs with an older waiting slot or is discarded
   * - Reset during a packet or a slot
     - See `Reset`_

Throughput
----------

A slot with A active cells and S stages has 2AS phases. When the previous slot's packet has left by the time a slot
starts, the slot's tap header is offered at most 1,800 x 2AS + 400 cycles after the last word of its decision packet
moved. A phase covers the 864 chips twice at 8 lanes, 1,728 cycles, plus its fill and drain.

At full load, four active cells and three stages, with a slot's decision packet sent 20,000 cycles after its last
sample and no back pressure on the tap stream, the last word of a slot's tap packet leaves at most 77,600 cycles after
the slot's last sample moved. Slots arrive at the air rate of 864 chips in 675 us, one sample every 89.84 cycles on
average.

These figures are for 8 lanes. With L lanes the bound is 900 P x 2AS + 400 cycles, with P = ceil(16 / L), and with
fewer than 8 lanes only two stages fit the 77,600 cycles at full load.
