spectral_accumulator
~~~~~~~~~~~~~~~~~~~~

``spectral_accumulator`` adds the cross-spectra of one capture pair into the bin accumulators.
It holds the two per-bin spectra memories, eight operand registers, the pass sequencer and one
pipelined complex multiply-accumulate (``accumulator_mac``).
Each of the seven bin accumulator macros sits in its own ``accumulator_slice``, placed against the
macro's pin edge, so the 1,792-bit word of a bin stays local to the macros.
The slices hang on one 64-bit read bus and one 64-bit write bus around the multiply-accumulate.
Each slice drives the read bus from its own register, so only the seven-way OR of the bus and its
wires lie between two registers.

The unit has five modules:

- ``spectral_accumulator``: sequencer, spectra memories, operand registers, read port;
- ``accumulator_slice``: one ``sram_64x256``, its working register and its read register;
- ``accumulator_mac``: pre-add, the three real products and their sums;
- ``accumulator_align``: rounding and saturation of one product component;
- ``accumulator_add``: the saturating 32-bit accumulate.

Ports
^^^^^

All ports are in the ``clk`` domain and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``spec_we``, ``spec_sel``, ``spec_addr[7:0]``, ``spec_wdata[63:0]``
     - in
     - one spectrum value from the FFT engine, ``spec_sel`` 0 for transmit and 1 for loopback,
       address ``{bin, phase}``, word ``{26'b0, exp[5:0], im[15:0], re[15:0]}``
   * - ``acc_start``, ``acc_first``
     - in
     - start a pass over all 64 bins, taken only while ``acc_busy`` is low; ``acc_first`` is
       sampled with it
   * - ``acc_busy``
     - out
     - high from the cycle after ``acc_start`` until ``acc_done``, low in the ``acc_done`` cycle
   * - ``acc_done``
     - out
     - one pulse per pass, the cycle after the last accumulator write
   * - ``rd_en``, ``rd_bin[5:0]``, ``rd_entry[4:0]``
     - in
     - read one entry, one request per cycle, ignored while ``acc_busy`` is high
   * - ``rd_valid``, ``rd_data[63:0]``
     - out
     - the entry as ``{im[31:0], re[31:0]}``, exactly five cycles after ``rd_en``

``spec_we`` must stay low while ``acc_busy`` is high, because the pass reads the spectra memories
in fixed slots and a write would displace an operand read.

Accumulator layout
^^^^^^^^^^^^^^^^^^

Entry ``n`` of bin ``k`` is held in macro ``n / 4`` (integer division) at word address ``k``, in bits
``64*(n mod 4) + 63`` down to ``64*(n mod 4)``, as ``{im, re}``.
The seventh macro holds entries 24 and 25 in bits 127..0 and writes zeros above them.

.. list-table::
   :header-rows: 1

   * - Entries
     - Quantity
     - Operands
   * - 0 to 9
     - ``S_yy[a][b]``, a <= b, in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3),
       (2,2), (2,3), (3,3)
     - ``Y_a * conj(Y_b)``
   * - 10 to 25
     - ``S_xy[a][b]`` at entry ``10 + 4a + b``
     - ``X_a * conj(Y_b)``

Arithmetic
^^^^^^^^^^

For an entry with left operand ``L`` (``Y_a`` or ``X_a``) and right operand ``R = Y_b``, with
mantissas ``(Lre, Lim)``, ``(Rre, Rim)`` and exponents ``eL``, ``eR``:

.. code-block:: text

   Pre = Lre*Rre + Lim*Rim
   Pim = Lim*Rre - Lre*Rim
   e   = eL + eR
   A   = clamp(floor(P * 2^(e - 13) + 1/2), -2^31, 2^31 - 1)     if e <= 28
   A   = 2^31 - 1, 0 or -2^31 for P > 0, P = 0, P < 0             if e > 28
   entry = clamp(old + A, -2^31, 2^31 - 1)

This is done for each component separately.
``old`` is the stored entry, or zero on a pass started with ``acc_first``, so the first pair
overwrites whatever the macros held and no clearing pass is needed.
The common scale is therefore ``S = 13``, the same for every entry, bin and pair, and an entry
equals the sum over the pairs of ``round(P * 2^(e - 13))``.
The solver normalises each bin by its largest entry, so only this common scale matters to it.

The scale is set by the largest spectrum that the engine can write from the samples it is given,
because the rounding of each pair must stay well below the solver's diagonal load:

- The transmit samples are 14-bit codes and the loopback samples 12-bit, both multiplied by the
  window taper, whose sum over the 128 samples of a phase is about 64. So a transmit component is
  at most 8192 * 64 = 2^19 and a loopback component at most 2^17.
- One pair then adds at most 2 * 2^19 * 2^17 * 2^-13 = 2^24 to an ``S_xy`` component and 2^22 to an
  ``S_yy`` component, and 64 pairs at most 2^30, half the range.
- A first scale of ``S = 21``, sized for any 16-bit input to the transform, left the diagonal of
  ``S_yy`` at 30 to 2,400 LSB after eight pairs of ordinary traffic. Its rounding was then as large
  as the diagonal load and made single-carrier bins indefinite, and a matched DAC got taps of up to
  11 LSB in the top-level testbench (``matched``). With ``S = 13`` the model chain agrees with the
  floating-point reference on those windows.

Exponent sums from 14 to 28 are shifted left exactly and saturate only when the result does not fit.
Sums above 28 and the saturating adds can only be reached by spectra that the engine cannot write.
They are defined so that a corrupt input pins an entry at a limit rather than wrapping its sign.
The rounding error is at most half an LSB per pair.

Pipeline
^^^^^^^^

A pass runs 26 issue slots per bin, one entry per slot in entry order.
The product ``L * conj(R)`` is formed from three real multipliers: with ``L = a + jb`` and
``R = c + jd``, ``Pre = c(a + b) - b(c - d)`` and ``Pim = c(a + b) - a(c + d)``.
Each 16 x 17 product is split at bit 9 of its 17-bit factor over two register stages.

.. list-table::
   :header-rows: 1

   * - Cycle after the slot
     - Work
   * - 0
     - one-hot operand selects and entry tag registered; slice ``s`` reads its word in slot ``4s``
   * - 1
     - operand multiplexers, pre-adds ``a + b``, ``c + d``, ``c - d``, exponent sum
   * - 2
     - six partial products, and the slice's one-hot entry select is registered
   * - 3
     - product sums ``Pre`` and ``Pim`` (33 bits), and the slice takes the entry from its memory
       output into its read register
   * - 4
     - alignment and saturation, and the OR of the seven read registers is taken into ``rd_data``
       as the old entry
   * - 5
     - accumulate with a carry select at bit 16, then saturation
   * - 6
     - the write bus is taken by the slice's working register, or for the slice's last entry is
       written to the macro together with the held entries

The working register of a slice holds only its first three entries (the seventh slice, one),
because the last entry goes from the write bus straight into the macro's write data.
Its entries and the eight operand registers are clock gated (``clock_gate``, test enable on
``scan_en``), 27 gates in all.

The operands of the next bin are read from both spectra memories in slots 20 to 23 and loaded three
cycles later, phase ``p`` at the end of slot ``23 + p``.
Every register is loaded after its last use in the current bin (``Y_p`` last serves entry
``22 + p``, ``X_a`` entry ``13 + 4a``) and before its first use in the next one, so the operands
need no second bank and bins follow each other without a gap.
A pass starts with six prologue slots (20 to 25) that fetch bin 0.

Slice ``s`` reads bin ``k`` in slot ``4s`` and its memory output holds that word for the next 26
slots, which covers its four entries.
The word arrives three cycles after the read, in time for the first entry's select in cycle 3.
We register the selected entry inside the slice, next to its macro, before the OR of the slices.
Six of the macros stand along the south edge and the seventh in the north row, so the OR gathers
wires from across the core.
With the select and the OR in one cycle, the read bus was the worst setup path of the block at
global route, 80 ps short at the slow corner after repair (run r11).
The write of a bin falls six slots after the slice's last entry, and never in the slot of the
slice's next read.

Read port
^^^^^^^^^

An accepted request reads the macro of the slice that holds the entry in the request cycle, with
the address taken straight from ``rd_bin``.
Three cycles later the word is on the memory output and the slice registers the entry, and in the
next cycle the read bus takes it into ``rd_data``.
The macro address follows ``running`` rather than the request, because ``acc_busy`` covers the
whole pass and no request can meet a pass read.
Note that ``rd_en``, ``rd_bin`` and ``rd_entry`` reach the input registers of the seven memory
wrappers without a register in the accumulator, so the solver must drive them from flops or a
shallow decode of its state.
``rd_data`` is the register that also holds the old entry for the adder, so it changes during a pass.
Requests must not meet a pass, so any request while ``acc_busy`` is high is ignored and gets no
``rd_valid``.
A request in the ``acc_done`` cycle or later sees the whole pass.

Throughput and size
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``acc_start`` to ``acc_done``
     - 1,677 cycles (6 prologue slots, 64 x 26 slots, pipeline and write), measured
   * - Read latency
     - 5 cycles
   * - Cells, whole unit, macros as black boxes
     - 19,235, of which 5,799 flops and 27 clock gates
   * - Cells, ``accumulator_mac`` with its align and add instances
     - 5,474
   * - Cells, seven ``accumulator_slice`` without their wrappers
     - 3,013
   * - Cells, ``spectral_accumulator`` itself
     - 1,274
   * - Cells, nine memory wrappers
     - about 9,700

The cell counts come from a generic Yosys synthesis with ABC mapping to the ASAP7 LVT cells.
The memory wrappers alone exceed the unit's planned 8,000 cells, because each ``sram_64x256``
registers its 256-bit write data and read data (about 1,290 cells).
A synthesis with the flow's Kogge-Stone adders and ABC area script puts the longest register to
register path at about 640 ps at the slow corner, before wires and clock skew, in the partial
products.
The read bus from the slice read registers to ``rd_data`` is two gates (about 110 ps), which leaves
most of the cycle for the wires along the macro row.
The slice's select and AND-OR into its read register take about 190 ps.

Verification
^^^^^^^^^^^^

``model/accumulate.py`` is the bit-exact model: ``accumulate(state, tx_words, loop_words, first)``
returns the new 64 x 26 state of ``(re, im)`` pairs, and ``entry_index(kind, a, b)`` gives the entry
of ``"yy"`` or ``"xy"``.
The unit testbench (``tests/unit/spectral_accumulator/run.sh``) drives the spectra port as the
engine does, runs 69 passes and reads back every entry after six of them in a scrambled order,
with gaps, comparing each against the model and checking the latency.

.. list-table::
   :header-rows: 1

   * - Case
     - Passes
     - Result
   * - random mantissas, exponents 0 to 14, first pass over uninitialised macros
     - 1
     - pass, saturates
   * - the same, added to the previous pass, with a second ``acc_start`` and 40 read requests
       during the pass
     - 1
     - pass, both ignored
   * - exponents 0 to 63, one word in eight with zero mantissas
     - 1
     - pass
   * - mixed exponents 0 to 14 with values inside 2^22, first pass over written data, then added
     - 2
     - pass
   * - full scale, mantissas at -32768 or 32767 and exponent 4 (transmit) and 2 (loopback), 64 pairs
     - 64
     - pass, largest entry 2^30, none saturated
   * - ``acc_busy`` from the cycle after ``acc_start`` to ``acc_done``, constant pass length
     - 69
     - pass
   * - a request in the ``acc_start`` cycle, answered from the previous pass
     - 1
     - pass
   * - the first request of every readback in the ``acc_done`` cycle
     - 6
     - pass

Not covered here: resets in the middle of a pass, ``spec_we`` during a pass, and timing with wires.
