Correction filter unit
~~~~~~~~~~~~~~~~~~~~~~

``correction_filter`` computes the eight output samples of a word in eight identical lanes.
Lane ``l`` corrects sample ``8W + l`` of word ``W`` with the taps of phase ``p = l mod 4``, so lanes
``l`` and ``l + 4`` share their taps.
A lane needs the samples at offsets -1 to +2 around its own, so the unit holds each word for one
cycle until the next word has arrived and then multiplies a window of eleven samples, from lane 7
of word ``W - 1`` to lane 1 of word ``W + 1``.
Which of these samples are used depends on ``TAPS`` (2, 3 or 4), and the synthesis removes the
registers of the unused ones.

Arithmetic
^^^^^^^^^^

Every product ``t[p][i] * u`` is formed from four radix-4 Booth rows of the tap.
Digit ``k`` (0 to 3) is ``d = -2 b[2k+1] + b[2k] + b[2k-1]``, with ``b[-1] = 0``, and selects 0,
``u`` or ``2u`` as a 17-bit row at weight ``4^k``.
A digit with ``b[2k+1]`` set is negative and inverts the row and adds one at the row's least
significant bit.
This also holds for the digit ``-0`` (bits 111), whose inverted zero row and added one cancel.
The digits depend on the taps alone, so they are decoded once per phase from the active bank.

All rows are added modulo ``2^27``.
This is exact because ``|v[n]| <= 2^25 + 4 * 2^22 < 2^26`` for every tap set, so bits 26 to 12 of
``v[n] + 2048`` are the 15-bit value ``r = (v[n] + 2048) >> 12`` without loss.
Sign extension is avoided in the usual way: the sign bit of each row is inverted, and the
row's offset (``-2^(16+2k)`` for a Booth row, ``-2^25`` for the row ``1024 * u[n]``) goes into one
constant row together with the rounding term.

.. code-block:: text

   K = 2048 - 2^25 - TAPS * (2^16 + 2^18 + 2^20 + 2^22)   (mod 2^27)

The rows of one lane are:

- ``4 * TAPS`` Booth rows, where row ``k + 1`` of a tap also carries the add-one bit of digit ``k``
  at bit ``2k``, in a position that the row does not use;
- the row ``1024 * u[n]``, which also carries the add-one bit of digit 3 of tap 0 at bit 6;
- the constant row ``K``, which also carries the count of the remaining digit-3 add-one bits at
  bits 6 and 7.

A tree of 3:2 carry-save adders on whole rows reduces them to two, and one carry-select adder
forms ``r``.
The low twelve bits of the two rows give only the carry into bit 12, which selects between the two
precomputed high sums.
``saturate14`` is applied when bits 14 and 13 of ``r`` differ.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Rows
     - Rows after stage 3
     - 3:2 levels in stage 4
   * - 2
     - 10
     - 4
     - 2
   * - 3
     - 14
     - 5
     - 3
   * - 4
     - 18
     - 6
     - 3

Pipeline
^^^^^^^^

A word on the transmit pins in cycle ``c`` is on the DAC pins in cycle ``c + 7``.
Every stage is one register, and none of them stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded on edge
     - Contents
   * - 1 input
     - ``c + 1``
     - ``tx_data``, or zeros when ``tx_valid`` is low
   * - 2 look-ahead
     - ``c + 2``
     - word ``W``, while stage 1 holds ``W + 1``, and lane 7 of ``W - 1``
   * - 3 multiply 1
     - ``c + 3``
     - Booth rows after three carry-save levels
   * - 4 multiply 2
     - ``c + 4``
     - two carry-save rows per lane
   * - 5 sum
     - ``c + 5``
     - ``r`` per lane, rounding included
   * - 6 saturate
     - ``c + 6``
     - the 14-bit codes
   * - 7 output
     - ``c + 7``
     - ``dac_code`` and ``dac_valid``, zero codes when the word was not valid

The valid bit travels through the same seven stages and is cleared by the core reset in each.
The output register clears the codes of a word whose valid bit is low.
This matters at the edges of a gap, because a zero input word next to a valid word still gets
nonzero products from its neighbours.

The taps are read only in the cycle in which a word sits in stage 2.
That word reaches the DAC pins five cycles later, so in any cycle the word being multiplied has the
count ``word_count + 5``.

Word counter and sent word
^^^^^^^^^^^^^^^^^^^^^^^^^^

``word_count`` is zero in the first cycle after the core reset and increments every cycle,
whatever ``tx_valid`` does.
The zero word on the DAC pins in that first cycle is word 0, and the first transmit word accepted
after the reset (the one on the pins in that same cycle) is word 7.
The counter is split into two 16-bit halves, with the carry between them registered one cycle
ahead, to keep the incrementers short.

``sent_word`` is ``dac_code`` with each code sign-extended to 16 bits.
It comes straight from the output register, so it is zero whenever ``dac_valid`` is low.

Tap banks and swap
^^^^^^^^^^^^^^^^^^

Both banks hold ``4 * TAPS`` taps at index ``k = p * TAPS + i``.
A write with ``tap_we`` high loads ``tap_wdata`` into shadow tap ``tap_index`` on the next edge.
An index of ``4 * TAPS`` or above is ignored.
Each shadow tap and the whole active bank sit behind their own clock gate, because they load
rarely.

The active bank is loaded from the shadow bank on the edge that ends the cycle in which
``word_count mod 64 = 58`` and a swap request is waiting or arrives.
The next word to be multiplied is then word ``word_count + 6``, a multiple of 64, and it is the
first word whose samples all use the new bank.
The preceding word was multiplied entirely with the old bank, including its lane 7, which reads
lane 0 of the swap word.
A request in a cycle with ``word_count mod 64`` from 59 to 63 is too late for the coming boundary,
because the boundary word has already been multiplied, and it is served at the one after.
In general a request in a cycle with count ``C`` swaps at word ``64 * ceil((C + 6) / 64)``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Behaviour
   * - ``swap_pending``
     - high from the cycle after ``swap_req`` until the cycle before the swap word is on the DAC
       pins, low in that word's cycle unless another request is waiting
   * - ``swap_word``
     - the count of the last swap word, taking its new value in the swap word's own cycle, zero
       after reset
   * - ``active_taps``, ``shadow_taps``
     - the two banks, tap ``k`` in bits ``8k + 7 .. 8k``

A write in the copy cycle reaches the shadow bank after the copy and is not carried into the
active bank.
Requests while a swap is pending are merged into it, except in the five cycles between the copy
and the swap word, where a request waits for the next boundary.
The control unit refuses tap writes and swap requests while ``swap_pending`` is high, so neither
case arises in normal operation.

Reset
^^^^^

``rst`` comes from the last flop of the core ``reset_sync`` pipeline, through the ``test_mode``
gate, and is used without further registers.
It rises after the second ``clk`` edge after ``rst_n`` falls, so the third edge clears the output
register, the valid bits, the counter, both banks and the swap state.
``rst`` is a full-cycle path to every one of these flops.
``tx_valid`` is ignored during the reset because every valid bit is held clear.
The data registers are not reset.
The cleared valid bits keep their contents off the DAC pins, and the cleared banks read no
neighbour samples until the first swap, which comes at word 64 at the earliest.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, synchronous reset, clock-gate test enable
   * - ``tx_valid``, ``tx_data``
     - in
     - 1, 128
     - transmit word, lane ``i`` in bits ``16i + 15 .. 16i``
   * - ``dac_valid``, ``dac_code``
     - out
     - 1, 112
     - DAC word, lane ``i`` in bits ``14i + 13 .. 14i``, registered
   * - ``sent_word``
     - out
     - 128
     - the DAC word sign-extended to 16 bits per lane
   * - ``word_count``
     - out
     - 32
     - count of the word on the DAC pins
   * - ``tap_we``, ``tap_index``, ``tap_wdata``
     - in
     - 1, ``clog2(4 * TAPS)``, 8
     - shadow tap write
   * - ``swap_req``
     - in
     - 1
     - swap request pulse
   * - ``swap_pending``, ``swap_word``
     - out
     - 1, 32
     - swap state
   * - ``active_taps``, ``shadow_taps``
     - out
     - ``32 * TAPS`` each
     - the two tap banks

Size and timing
^^^^^^^^^^^^^^^

The multiply-add is the timing risk named in the specification's requirements (Known risks).
The first multiply stage carries the Booth selection and three carry-save levels, the second the
remaining two or three levels, and the carry-select adder has a stage of its own.

We synthesized the unit alone with Yosys and ABC on the LVT cells at the slow corner.
Each tap adds about 4,150 cells, most of them in the eight multipliers and their rows of the
carry-save tree.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Flops
     - Clock gates
   * - 2
     - 10,075
     - 1,695
     - 9
   * - 3
     - 14,207
     - 1,998
     - 13
   * - 4
     - 18,396
     - 2,411
     - 17

OpenSTA on the ``TAPS = 3`` netlist, with 30 ps uncertainty, a 5% late derate and no wires or
buffering, puts the worst register-to-register path at 705 ps, in multiply stage 1.
This is an estimate before placement, and high-fanout nets such as the Booth digits and the
window samples still have to be buffered.

Verification
^^^^^^^^^^^^

The unit testbench replays a stimulus through ``reset_sync`` and the unit in Icarus Verilog and
compares every output at every cycle with a cycle model built on the bit-exact model of the
arithmetic.
It runs for ``TAPS`` = 2, 3 and 4 and covers:

- random samples and taps, with ``tx_valid`` low on 20% of the words and in a stretch at 50%;
- full-scale samples and taps (-32768, 32767, -128, 127), which drive the codes into saturation;
- a swap request at each block position from 50 to 63 and from 0 to 5, requests while a swap is
  pending or in flight, shadow writes in the cycle before the copy and in the copy cycle, and
  writes to indices above ``4 * TAPS``;
- the core reset at its minimum length in mid-traffic, once with a swap pending, with
  ``tx_valid`` high in the first cycle after it;
- a quiet stretch past word 65,536, then a swap, for the carry between the counter halves.

The fixed latency, the clear on the third edge and the absence of unknown bits after the first
reset are checked on every cycle.
The 32-bit wrap of ``word_count`` is not simulated.
