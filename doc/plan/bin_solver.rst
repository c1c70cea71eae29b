Solver and refit
~~~~~~~~~~~~~~~~

``bin_solver`` turns the 26 accumulator entries of each bin into the solution words of that bin,
and ``tap_refit`` turns the solution words of the valid bins into the ``4 * TAPS`` shadow taps.
The solver does all its arithmetic in one fixed-point format on one pipelined complex
multiply-accumulate (CMAC) and one reciprocal unit.
Bins 2 to 63 are solved, and each bin goes through three stages:

- the loader reads the 26 entries twice from the accumulator, first to find the block exponents,
  the diagonal load and the pivot order, then to write the normalised entries into the register file
- the head factorises ``A`` and solves for ``C`` (84 operations)
- the tail removes the common response and forms the ``4 * TAPS`` entries of ``E``
  (``52 + 16 * TAPS`` operations), which are packed into four solution words

A period issues the head of bin ``k`` and the tail of bin ``k - 1`` from one table, interleaved by a
list schedule, so the two dependence chains hide each other's latency.
A scoreboard with one ready bit per register orders every access, so the table order sets only
the speed, never the result.
The loader fills the register banks of the next bins while a period runs.

Solver arithmetic
^^^^^^^^^^^^^^^^^

Every rounding below is half up (add half an LSB, then shift right arithmetically), and every
saturation clamps to the two's-complement range of the stated width.
``model/solve.py`` is the bit-exact reference, and it holds the operation table from which
``rtl/solver_program.v`` is written.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - register values
     - complex, 20-bit real and imaginary parts, 16 fraction bits (range -8 to 8)
   * - CMAC product
     - exact, 41 bits, 32 fraction bits
   * - reciprocal
     - 18-bit mantissa ``Q`` and right shift ``s``, value ``Q * 2^-s`` in units of 2^-16
   * - solution-word entry
     - ``W = floor(64 / (2 * TAPS))`` bits, LSB ``2^-(W+1)`` (10 bits and 2^-11 for ``TAPS = 3``)

Block normalisation.
``S_yy`` (entries 0 to 9) and ``S_xy`` (entries 10 to 25) get separate exponents.
For each group we OR together ``|v|`` of every real and imaginary part, where ``|v|`` is ``v`` for
``v >= 0`` and ``-v - 1`` otherwise, and take the position ``m`` of the highest set bit (0 for an
all-zero group).
Each part is then multiplied by ``2^(15 - m)`` and rounded, so the largest part of the group lies
in ``[0.5, 1]``.
A separate exponent for ``S_xy`` scales ``B`` and ``C`` by a power of two, which the removal of the
common response takes out again, and it keeps ``C`` near unit size whatever the ratio of the
transmit and loopback scales.

Diagonal load.
The raw traces (sums of the 32-bit diagonal entries, 34 bits) are scaled like their group and by
``2^-10`` (``lambda / 4``) with one rounding, and added to the normalised diagonal of ``S_yy``
(real part only) and of ``S_xy`` (real and imaginary parts).
The imaginary part of every ``S_yy`` diagonal entry is set to zero.

Flagged bins.
A bin is flagged when the raw trace of ``S_yy`` (34-bit signed sum of the real parts of entries
0, 4, 7 and 9) is below ``excite_threshold`` taken as an unsigned number, or when one of its four
pivots falls to the floor.
After normalisation the largest part of ``S_yy`` is at least 0.5, and it is bounded by a diagonal
entry, so the load is at least 2^-11 and every pivot of a positive semidefinite ``S_yy`` is at
least twice the floor.
A pivot at the floor therefore means that the rounded entries are no longer positive semidefinite
(a single carrier at low loopback level does this), and the bin's ``E`` would be meaningless.

Pivot order.
Without pivoting, a single-carrier bin whose first phase carries little power gives
``|L| > 8`` and overflows the format.
The loader therefore ranks the four diagonal entries of ``S_yy`` by a 9-bit key, larger key first
and lower index first on a tie, and stores ``A`` and the columns of ``B`` in that order.
The key holds the bit position of the leading one plus one in its upper five bits and the next four
bits of the value below them, and it is zero for a value that is not positive.
This is a symmetric permutation ``P^T A P``, so the factorisation is still ``LDL^H`` and ``C``
is unchanged.
The tail reads ``C[p][q]`` through the same order.

Factorisation and substitution.
For ``k = 0 .. 3`` the head takes the reciprocal of the pivot ``D_k``, forms
``L_ik = conj(A_ki) * r_k`` and updates the trailing entries
``A_ij -= conj(A_ki) * conj(L_jk)``.
It solves ``A^T c_p = b_p^T`` for every row ``p`` of ``B`` (the conjugate of ``A C^H = B^H``), so
the right-hand sides are the rows of ``B`` as stored and the results are the rows of ``C``:

.. code-block:: text

   forward   X[p][i] -= conj(L_ik) * X[p][k]     i > k, then X[p][k] *= r_k
   back      X[p][i] -= L_ki * X[p][k]           i < k, k = 3 .. 1

Every CMAC operation computes ``saturate20(c +- round(P * 2^-shift))``, where ``P`` is the exact
product of the two operands with either of them conjugated, ``c`` is a register, zero or -1.0, and
``shift`` is 16 for a register or constant operand and ``s`` for a reciprocal.
A rounded product beyond ``+-2^20`` is clamped to ``+-2^20`` before the addition, which leaves
the saturated result unchanged.

Reciprocal.
The input is an exact product in units of 2^-32 (a pivot times 1.0, or ``|lambda|^2``).
Values below 2^-12, negative pivots included, are replaced by 2^-12, which is the pivot floor.
With ``n`` the position of the leading one and ``M`` the 18 bits from there down,
``Q = floor((2^35 - 1) / M)`` and ``s = n - 14``, or ``s = n - 12`` for the quarter reciprocal of
the tail.
The unit takes two quotient bits per cycle, trying the three multiples of ``M`` at once.

Common response.
The tail follows the specification's formulas with ``mu = exp(2*pi*i*k/512)`` and
``w = mu^4 = exp(2*pi*i*k/128)``, in this order:

.. code-block:: text

   mu^2 = mu * mu,  mu^3 = mu^2 * mu,  w = mu^2 * mu^2
   c[d]    = sum over p of C[p][(p+d) mod 4] * (p + d >= 4 ? conj(w/4) : 1/4)
   g[d]    = c[d] * mu^d
   lambda  = four-point transform of g, lambda[m] = sum over d of g[d] * i^(m*d)
   h[m]    = conj(lambda[m]) * (1 / 4|lambda[m]|^2)
   f[d]    = four-point transform of h with i^(-m*d)
   e[d]    = f[d] * conj(mu^d),   ew[d] = e[d] * w
   E[p][i] = sum over r of C[p][r] * (r + d >= 4 ? ew[d] : e[d]) - delta(j(i), 0),
             q = (p + j(i)) mod 4, d = (q - r) mod 4

``mu`` and ``w/4`` of each bin are constants (``rtl/solver_twiddle.v``), each part rounded half up
at 16 fraction bits, and they enter the tail registers when the bin enters the tail.
The quarter in ``h`` absorbs the 1/4 of the inverse transform.
Each four-point transform takes eight operations (two butterfly stages), and each entry of ``E``
four, ending with the operation that sends it to the solution word.

Solution words.
Each entry of ``E`` is rounded to the word LSB and saturated to ``W`` bits.
The word of (bin ``k``, phase ``p``) holds ``E[p][i]`` real part in bits ``2Wi + W - 1 .. 2Wi``
and imaginary part in the ``W`` bits above. The bits above ``2 * W * TAPS`` are zero.
At 2^-11 per LSB the entries span -0.25 to 0.25, twice the tap range.

Solver operation
^^^^^^^^^^^^^^^^

``start`` is accepted while ``busy`` is low.
It clears every valid bit, ``valid_count`` and ``flagged_count``.
``busy`` stays high until the last word of bin 63 is written, and ``done`` pulses in the cycle
``busy`` falls, when both counts are final.

.. list-table::
   :header-rows: 1

   * - Bin
     - Valid bit
     - Counted in
   * - 0 and 1
     - never set
     - neither count
   * - 2 to 63, trace below the threshold
     - stays clear
     - ``flagged_count``
   * - 2 to 63, a pivot at the floor
     - stays clear
     - ``flagged_count``, when the bin leaves the tail
   * - 2 to 63, neither
     - set
     - ``valid_count``

A flagged bin still runs through the CMAC and its words are written, which keeps the timing
independent of the data, but its valid bit keeps it out of the refit.
A read of a word whose bin is not valid returns zero.
A solve that the core reset cuts leaves no bin valid.

The accumulator port is used as follows.
The solver issues at most one ``rd_en`` per cycle and expects exactly one ``rd_valid`` per
request, in request order, after any fixed or varying latency.
``rd_en`` is low while ``busy`` is low.

The refit reads the memory through ``sol_re``, ``sol_raddr`` and ``sol_rdata`` (data three
cycles after the request).
A read while ``busy`` is high is not allowed. When it meets a solver write, the write is done and
the read returns stale data.

Registers.
The register file has 64 complex entries: ``A`` (0 to 9), the ``X`` bank of even bins (10 to 25,
``B`` on entry and ``C`` at the end), ``L`` (26 to 31), the tail registers (32 to 47) and the ``X``
bank of odd bins (48 to 63), plus eight reciprocals (four for the head, four for the tail).
The table names the ``X`` bank as 10 to 25 and the sequencer places it by the bin's parity.
The ``A`` bank goes back to the loader once the head has taken its last pivot and no write to the
bank is pending.
An ``X`` bank goes back at the end of the period in which its bin was in the tail, since the tail
only reads it.

Refit
^^^^^

``tap_refit`` runs ``2 * TAPS`` inverse transforms, each carrying two frames in tap order
(frames ``2n`` and ``2n + 1`` of ``f = p * TAPS + i``).
For each of the 64 load words it reads the solution words of the two frames at the bins of the
word's two points, one read per bin when both frames lie in the same phase word and two otherwise,
and sends the word when the last read returns.
With ``F1`` and ``F2`` the two frames in word units (zero for a bin that is not valid), the points
are

.. code-block:: text

   F(k)       = F1(k) + i F2(k)                        k = 2 .. 63
   F(128 - k) = conj(F1(k)) + i conj(F2(k))            k = 2 .. 63
   F(0) = F(1) = F(64) = F(127) = 0

and each part is scaled from 2^-(W+1) to 2^-15 (a left shift by 4 for ``TAPS = 3`` and by 6
for ``TAPS = 4``, and for ``TAPS = 2`` a right shift by 2, rounded half up).
The engine's value at time ``t`` is ``mantissa * 2^inv_exp`` in units of 2^-15, without the 1/128.
The tap takes the real part for the first frame and the imaginary part for the second, at time
-1 when ``p + j(i) >= 4``, +1 when ``p + j(i) < 0`` and 0 otherwise, and with ``N = valid_count``

.. code-block:: text

   tap = saturate8(floor((mantissa * 2^(inv_exp + 1) + 64 N) / (128 N)))

which is ``round(1024 * f(t) / (2 * N))`` with the rounding half up.
The division is a restoring division of eight quotient bits, and a larger quotient saturates.
With ``N = 0`` every tap is zero.
``saturated`` is cleared by ``start`` and set at ``done`` if any tap was clamped.
After the last transform the taps are written at ``tap_index = p * TAPS + i`` in index order, one
per cycle, and ``done`` pulses with the last write.
``ld_data``, ``tap_index`` and ``tap_wdata`` are zero whenever their strobe is low.
The refit takes the three points whenever ``inv_valid`` is high after its last load word and
converts on ``fft_done``, which must not come before the third point.
The conversion of a transform's two taps (24 cycles) runs while the next transform loads and runs,
since that transform's first point comes more than 500 cycles after its launch.
Only the last transform's conversion is waited for before the writes.

Performance and size
^^^^^^^^^^^^^^^^^^^^

The cycle counts come from the unit testbench, with its stand-in engine, except where the block's
throughput test is named, and the cell counts from a Yosys mapping to the LVT slow-corner
libraries, with the memory macro as a black box.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit or target
   * - solve, bins 2 to 63
     - 13,654 to 13,664 cycles (accumulator latency 2 to 7)
     - about 12,000
   * - refit, ``TAPS = 3``
     - 3,515 cycles with an engine that answers 400 cycles after the last load word,
       plus 6 cycles for every further cycle of engine time
     -
   * - solve and refit, ``TAPS = 3``
     - 17,179 cycles with that engine
     - 20,000, met for an engine time up to about 870 cycles per transform
   * - solve and refit in the block, from ``sv_start`` to ``rf_done``
     - 15,258, 17,812 and 19,854 cycles at ``TAPS`` = 2, 3 and 4 (the throughput test at a69a57c)
     - 20,000
   * - ``E`` error against the floating-point reference, white traffic
     - below 2^-13.3 (300 bins, smallest normalised pivot 0.27 or more)
     - about 2^-14
   * - ``E`` error, any bin with smallest normalised pivot ``d``
     - below 2^-14 / ``d`` (1,500 bins from white traffic to a single carrier)
     -
   * - ``E`` error, single-carrier bins
     - below 2^-5.2 in the unit bench's 100 bins, 2^-4.7 in the sweep's 150
     -
   * - cells, ``bin_solver`` with its memory wrapper
     - 34,023
     - about 14,000 for solver and refit together
   * - cells, ``tap_refit``
     - 2,460
     -

The smallest normalised pivot ``d`` of a bin is the smallest ``D_k`` of the factorisation of its
normalised and loaded ``S_yy`` (largest part between 0.5 and 1), so it is at most 1 and a single
carrier drives it towards the floor.
The error grows about as ``1 / d``, and the bound for white traffic covers bins with ``d`` of
0.27 or more that carry white traffic.
A blend of a carrier and white traffic at the same ``d`` can reach 2^-12.9, inside the general
bound.
The general bound and the blended figures come from ``tests/unit/bin_solver/conditioning.py``
(ten levels of white traffic against one carrier, 150 bins each), which is run by hand and not in
CI.

The CMAC latency is 7 cycles issue to issue, that of the reciprocal unit 18 cycles, and the unit
accepts a new operand every 11 cycles.
A period takes about 216 cycles.
The tail's chain (mean diagonals, transform, four reciprocals, inverse transform, entries of
``E``) sets that length, and the head's chain of four pivots fits beside it.

Accuracy
^^^^^^^^

We compare the taps of the model chain with the floating-point adaptation on the windows of the
top-level runs.
The first column takes the accumulator's entries as they are.
The second feeds the solver alone with the reference's cross-spectra, rounded to 32-bit entries
with a peak of 2^30.

.. list-table::
   :header-rows: 1

   * - Run
     - Largest tap difference, accumulator entries
     - Largest tap difference, solver alone
   * - ``matched``
     - 11 LSB
     - 0
   * - ``repeat``, three adaptations
     - 6, 7 and 8 LSB
     - 0
   * - ``workload``
     - 3 LSB
     - 0
   * - ``narrowband``
     - taps saturate, no swap
     - 7 LSB (one valid bin)

On wideband traffic the solver adds well under one LSB, so the difference comes from the entries.
At the accumulator's common scale (``S = 21``) the diagonal ``S_yy`` entries of these runs are 30 to
2,400 LSB after eight pairs, and the rounding of every pair is comparable to the diagonal load (the trace times 2^-10,
about one LSB per pair).
No format inside the solver can recover that.
With an LSB 2^9 times finer (``S = 12``, which 64 pairs of 14-bit transmit and 12-bit loopback
windows cannot overflow), the same model chain is within one LSB on ``matched``,
``repeat`` and ``workload`` and within four LSB on ``narrowband``.
In the ``narrowband`` run the rounding leaves ``S_yy`` indefinite in bins 31 and 33, whose pivots
then fall to the floor and are flagged.
Bin 32 stays valid, but its ``E`` is off by about 0.5, and the taps saturate.

A single-carrier bin is also limited by the solver itself.
Its pivots after the first are about the load alone, near 2^-9, which leaves about seven
significant bits in the 16 fraction bits of the registers.
This is the ``E`` error of 2^-5.2 on the unit cases, and 2^-7 on the ``narrowband`` windows.

Unit testbench
^^^^^^^^^^^^^^

``tests/unit/bin_solver/run.sh`` checks the model's ``E`` against the floating-point reference
(``model/reference.py``), generates the cases with the model, and runs the testbench under Icarus
at accumulator latencies 4, 2 and 7.
It fails on any mismatch.
Each run does five solves and refits in a row, then a core reset in the middle of a solve and a
new solve.
It compares every solution word as read (zero for a bin that is not valid), ``flagged_count``,
``valid_count``, every tap and ``saturated`` with the model, and checks that ``ld_data`` and the
tap bus are zero while idle and that no accumulator read happens while the solver is idle.

.. list-table::
   :header-rows: 1

   * - Solve
     - Bins
     - Covers
   * - 1
     - mismatch, single carrier, zero, below threshold, repeating
     - flagged bins left out
   * - 2
     - mismatch, every eighth below threshold
     - mean over a partial set of bins
   * - 3
     - single carrier, full-scale entries, random Hermitian, mismatch, indefinite ``S_yy`` in
       bins 15, 31, 47 and 63
     - pivot order, 32-bit range, pivot floor
   * - 4
     - mismatch of 20% gain and skew, threshold zero, one zero bin
     - saturated taps, pivot floor with the trace above the threshold
   * - 5
     - every bin below the threshold
     - ``valid_count = 0``, zero taps
   * - 6
     - as solve 1, after a core reset cut solve 2
     - solve after reset

The inverse transform in the testbench is a stand-in (``engine_standin.v`` and
``engine_standin.py``, exact integer sums with the 14-bit twiddles and one block exponent), so the
refit is verified on its own and not yet against the FFT engine.
``model/refit.py`` with the engine's own model (``model/fft.py``) gives the same taps as the
stand-in on one tried case, which is no substitute for the integrated run.
