Run r05: cell count of the full RTL
===================================

All eight units were in their own RTL for the first time.
Flat synthesis at TAPS = 3 (LVT, SS, 1,000 ps target, no adder map) gave 109,750 cells and
14,064.5 um2, of which 16,031 flops (4,674.6 um2) and 6,640 BUFx2 from ABC.
That is more than twice the planned 50,000 instances and 8,000 um2, so the outline grows to
305.21 x 203.58 um at 52% utilization.

The report run keeps the hierarchy, which stops optimization across unit boundaries, so its totals
are higher than the flat netlist's.
It was run for each allowed TAPS value with ``make synth-units TAPS=N``.

.. list-table::
   :header-rows: 1

   * - Unit
     - TAPS = 2 cells
     - TAPS = 3 cells
     - TAPS = 3 um2
     - TAPS = 4 cells
   * - bin_solver
     - 48,976
     - 49,316
     - 5,805.4
     - 49,280
   * - spectral_accumulator
     - 33,620
     - 33,626
     - 4,413.9
     - 33,618
   * - correction_filter
     - 24,094
     - 30,326
     - 3,733.1
     - 41,387
   * - capture_align
     - 20,119
     - 20,127
     - 2,484.2
     - 20,127
   * - fft_engine
     - 14,928
     - 14,928
     - 1,680.2
     - 14,928
   * - tap_refit
     - 4,651
     - 3,416
     - 405.6
     - 3,306
   * - adapt_control
     - 1,590
     - 1,697
     - 202.9
     - 1,726
   * - apb_regs
     - 499
     - 499
     - 66.6
     - 499
   * - reset_sync (each of three)
     - 8
     - 8
     - 1.6
     - 8
   * - top level
     - 256
     - 259
     - 20.9
     - 259
   * - Total
     - 148,757
     - 154,218
     - 18,817.8
     - 165,154

TAPS only moves the filter (about 6,000 cells a tap), so no allowed value comes near 50,000.
The solver's complex multiply-accumulate (``solver_cmac``, 14,802 cells), the accumulator's
``accumulator_mac`` (11,491) and the FFT butterfly (12,093) are the largest blocks.
The flat count stays under the sign-off size bar of 150,000 logic cells (1.5 times the locked 100,000).
