fft_engine
~~~~~~~~~~

``fft_engine`` computes every 128-point transform of the block: the eight forward transforms of a
capture pair and the inverse transforms of the refit.
It is a constant-geometry radix-2 decimation-in-time FFT, so every stage reads and writes the frame
in the same address order and one sequencer serves all seven stages.
One butterfly completes per cycle.
Two working memories (``fakeram7_128x64`` behind ``sram_128x64``) alternate as source and
destination, and the 64 twiddles sit in one ``fakeram7_64x28`` behind ``sram_64x28``.
The unit has two modules: ``fft_engine`` holds the sequencer, the memories and the peak detector,
and ``fft_butterfly`` holds the arithmetic.

Ports
^^^^^

All ports are in the ``clk`` domain and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``start``, ``inverse``, ``sel``, ``phase[1:0]``, ``wrap``
     - in
     - start a transform, taken only while ``busy`` is low; the other four are sampled with it
   * - ``busy``
     - out
     - high from the cycle after ``start`` until ``done``, low in the ``done`` cycle
   * - ``done``
     - out
     - one pulse per transform, the cycle after the last ``spec_we`` or ``inv_valid``
   * - ``ld_valid``, ``ld_data[63:0]``
     - in
     - 64 load words, taken from the ``start`` cycle on, with gaps allowed
   * - ``spec_we``, ``spec_sel``, ``spec_addr[7:0]``, ``spec_wdata[63:0]``
     - out
     - bins 0 to 63 of a forward transform, in bin order, one per cycle
   * - ``inv_valid``, ``inv_index[1:0]``, ``inv_data[31:0]``, ``inv_exp[5:0]``
     - out
     - times -1, 0 and +1 of an inverse transform, in that order, one per cycle
   * - ``tw_we``, ``tw_addr[5:0]``, ``tw_wdata[27:0]``
     - in
     - twiddle write, taken only while ``busy`` is low
   * - ``scan_en``
     - in
     - test enable of the datapath clock gate

A ``start`` while ``busy`` is high, a load word outside a load and a twiddle write while ``busy``
is high are ignored.
``wrap`` has no effect on an inverse transform.

Frame layout
^^^^^^^^^^^^

Each stage's frame is kept in position order.
Word ``p`` (0 to 63) of a working memory holds position ``p`` in bits 31..0 and position ``p + 64``
in bits 63..32, each point as ``{im, re}``.

Stage 0 needs input point ``bitrev7(p)`` at position ``p``.
Because ``bitrev7(p) = 2 * bitrev6(p)`` and ``bitrev7(p + 64) = 2 * bitrev6(p) + 1``, load word
``w`` (points ``2w`` and ``2w + 1``) lands whole in word ``bitrev6(w)`` of memory A.
The last stage leaves the frame in natural order, so word ``k`` holds bins ``k`` and ``k + 64``.

Butterfly ``j`` (0 to 63) of stage ``s`` (0 to 6) reads ``a`` at position ``2j`` and ``b`` at
position ``2j + 1``, and writes ``a + W*b`` to position ``j`` and ``a - W*b`` to position ``j + 64``,
which is one whole word.
Its twiddle is entry ``e = (j >> (6 - s)) << (6 - s)``.
Even stages read A and write B, odd stages read B and write A, and the unload reads B.

Arithmetic
^^^^^^^^^^

Every stage, and the unload when it rotates, first takes a shift ``sh`` from the frame that it reads.
The peak is the largest ``|re|`` or ``|im|`` over all 128 points, found as the previous stage (or
the load) wrote them.

.. code-block:: text

   sh        = 2 if peak > 27144, else 1 if peak > 13572, else 0
   scale(x)  = x if sh = 0, else (x + 2^(sh-1)) >> sh              (arithmetic shift)
   a', b'    = scale of each component of a and b
   forward:  P_re = b'_re*cos + b'_im*sin      P_im = b'_im*cos - b'_re*sin
   inverse:  P_re = b'_re*cos - b'_im*sin      P_im = b'_im*cos + b'_re*sin
   t         = (P + 4096) >> 13                                    (each component)
   upper     = sat16(a' + t)                    lower = sat16(a' - t)
   exponent  = sum of sh over the seven stages and the unload

Here ``cos`` and ``sin`` are the signed 14-bit fields of entry ``e``, so the forward twiddle is
``cos - i*sin`` and the inverse one ``cos + i*sin``.
Both roundings are half up.
``sat16`` clamps to -32768 .. 32767.
With the default table the shift rule keeps ``|a'|`` and ``|b'|`` at or below 13,572 and ``|t|`` at
or below 19,195, so nothing saturates.
A loaded table whose ``|cos| + |sin|`` exceeds 11,586 can saturate, and the clamp then keeps the
sign.

The unload of a forward transform with ``wrap`` multiplies bin ``k`` by ``W^k = cos - i*sin`` of
entry ``k``.
It is a butterfly with ``a = 0``, so it takes its own shift from the whole final frame with the
rule above, and the result is ``sat16(t)``.
Without ``wrap``, and for the inverse points, the unload applies no shift and no product, and the
points leave exactly as the last stage wrote them.

``model/fft.py`` is the bit-exact reference.
``transform(points, twiddles, inverse)`` returns the final frame in natural order with its
exponent, ``spectra_words(points, twiddles, wrap)`` the 64 words written to the spectra port,
``inverse_outputs(points, twiddles)`` the three inverse points, and ``twiddle_table()`` the
default table.

Schedule
^^^^^^^^

A pass counter ``c`` runs from 0 in every stage and in the unload.
A stage reads words 0 to 63 in order.
Words ``2i`` and ``2i + 1`` arrive three cycles after their reads, and butterfly ``i`` is formed
from their lower points and butterfly ``i + 32`` from their upper points.
The upper point of the odd word is parked for one cycle, so both butterflies of the pair need only
the two reads.

.. list-table::
   :header-rows: 1

   * - Step
     - Stage pass
     - Forward unload
     - Inverse unload
   * - working memory read
     - ``c`` = 0 to 63, word ``c``
     - ``c`` = 0 to 63, word ``c``
     - ``c`` = 0, 1, 2, words 63, 0, 1
   * - twiddle read
     - ``c`` = 2 to 65
     - ``c`` = 2 to 65, entry ``c - 2``
     - not used
   * - shift taken
     - ``c`` = 0
     - ``c`` = 0
     - ``c`` = 0 (always 0)
   * - result
     - ``c`` = 7 to 70, written to word ``{x[0], x[5:1]}``, ``x = c - 7``
     - ``c`` = 7 to 70, bin ``c - 7``
     - ``c`` = 7, 8, 9, index 0, 1, 2
   * - pass length
     - 71 cycles
     - 72 cycles, ``done`` in the next
     - 11 cycles, ``done`` in the next

The butterfly takes three register stages: the scaled operands, the eight partial products, and the
rounded rotation ``t``.
The final add and clamp feed the memory wrapper's input register directly.
Each twiddle is split into a signed upper and an unsigned lower 7-bit half, so a product spans two
register stages.

A stage cannot start before the previous one has written its last word, because its source memory
is single-ported and its shift depends on every point written.
The seven cycles of pipeline are therefore paid once per stage.

.. list-table::
   :header-rows: 1

   * - Transform
     - Cycles from ``start`` to ``done``
   * - forward, load words in the ``start`` cycle and the 63 after it
     - 633
   * - inverse, same load
     - 572
   * - forward, gaps in the load
     - 570 plus the cycle of the last load word

Eight forward transforms take about 5,070 cycles of the 10,000 allowed for a capture pair.

The datapath registers (the operand staging and ``fft_butterfly``) sit behind one clock gate that
is enabled while the engine runs.
Control registers and outputs clear on ``rst``, so a reset in any cycle of a transform abandons it
and leaves the engine idle.
The working memories are not cleared, because the next load overwrites every word before it is read.

Verification
^^^^^^^^^^^^

``tests/unit/fft_engine/run.sh`` lints the unit with Verilator, builds the cases from the model and
runs the self-checking testbench in Icarus.
The testbench loads each case's twiddle table over the twiddle port, runs the transform, and
compares every spectra word, address and ``spec_sel``, or every inverse point, index and exponent,
with the model.
It also checks ``busy``, a single ``done`` and the number of outputs.

.. list-table::
   :header-rows: 1

   * - Cases
     - Content
   * - impulses
     - at 0, 37 and 127, forward, with wrap, inverse
   * - full scale
     - DC at -32768 and 32767, alternating signs, random signs, forward and inverse
   * - tones
     - complex bins 5 and 63, real bin 17, between bins 10 and 11, with and without wrap
   * - shift boundaries
     - peaks of exactly 13,572, 13,573, 27,144 and 27,145
   * - small and zero
     - random within 50, all zero
   * - random
     - 24 frames of mixed amplitude, mixing inverse, wrap, ``sel`` and ``phase``
   * - loaded tables
     - six random tables, four with every entry at ``-8192 - 8192i`` that saturate both signs
   * - handshake
     - load gaps of four kinds, stray load words while idle, ``start``, load words and twiddle
       writes while busy
   * - reset
     - ``rst`` during the load, a middle stage and the unload, then a clean run started in the
       first cycle after the reset

All 54 cases pass.
Mutants of the rounding, saturation, thresholds, peak flags, address and twiddle sequences,
operand selection and the idle-only twiddle write were run by hand against the testbench, and each
fails it.
