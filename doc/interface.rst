Precorrector interface
======================

The precorrector has three clock domains at its ports.
The core domain (``clk``) carries the transmit words in and the DAC codes out, the observation
domain (``obs_clk``) carries the loopback capture in, and the APB domain (``pclk``) carries the
register port and the interrupt.
Software sets up the block, starts an adaptation and reads its result through the registers below.
The data path behaviour (sample numbering, latency, the correction filter and the adaptation) is
given in the Precorrector specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - transmit word valid
   * - ``tx_data``
     - in
     - 128
     - ``clk``
     - eight 16-bit samples, lane i in bits 16i+15..16i, lane 0 oldest
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - ``tx_valid`` after the filter latency
   * - ``dac_code``
     - out
     - 112
     - ``clk``
     - eight 14-bit codes, lane i in bits 14i+13..14i
   * - ``obs_clk``
     - in
     - 1
     -
     - observation ADC clock
   * - ``obs_rst_n``
     - in
     - 1
     - async
     - observation reset, active low
   * - ``obs_valid``
     - in
     - 1
     - ``obs_clk``
     - loopback word valid
   * - ``obs_data``
     - in
     - 96
     - ``obs_clk``
     - eight 12-bit loopback samples, lane i in bits 12i+11..12i
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 transfer control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1..0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - write byte strobes, ignored on reads
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - accepted and ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, zero for writes and for refused accesses
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer refused, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active-high level
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the reset synchronizers inactive for scan
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - shift
     - scan chains

APB transfers
-------------

The slave follows APB4 with registered ``pready``, ``prdata`` and ``pslverr``, so every transfer
has at least one wait state.
The ID and interrupt registers are held in the ``pclk`` domain and complete with one wait state.
Every other register is held in the core domain and is reached over a bridge between the clocks.
With ``clk`` at 1 ns and ``pclk`` at 4 ns a bridged transfer has 4 to 7 wait states, depending on
the phase of the two clocks.

A transfer is refused with ``pslverr`` in the following cases, and a refused transfer has no
effect:

- the address is not in the register map;
- a write to a read-only register, or a read of a write-only register;
- a core-domain register is accessed while the APB side sees the core domain in reset;
- a collision rule below refuses it;
- ``CAPTURE_COUNT`` is written with a merged word outside 8 to 64.

``pstrb`` applies to writes of the read-write registers.
A byte lane whose strobe is low keeps its bits, and the register takes the merged word.
A field that lies in one byte is written only when that byte's strobe is set, and ``IRQ_STATUS``
clears only bits whose byte strobe is set.
The write-only registers (``CONTROL``, ``TWIDDLE``) take the whole word and ignore ``pstrb``.
Register bits that are not listed read as zero and ignore writes.

Resets at the APB port
----------------------

The reset lengths and the point at which each domain counts as in reset are given in the
Precorrector specification, section Resets.
At the APB port they show as follows:

- ``pready`` is low from the third ``pclk`` edge after ``presetn`` falls until the APB domain
  leaves reset.
  An access phase that is present when the APB domain leaves reset is accepted then, so a transfer
  whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises completes normally.
- The APB reset clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``.
  Core-domain registers keep their values.
- A transfer that ``presetn`` cuts is abandoned by the master.
  Its access to a core-domain register is carried out once or not at all.
- The core reset clears every core-domain register to its reset value and stops an adaptation
  without an event.
  The twiddle table is kept.
  ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values.
- The APB side sees the core reset through a two-flop synchronizer.
  From at most three ``pclk`` cycles after the core domain enters reset until at most three
  ``pclk`` cycles after it leaves reset, a core-domain access completes at once with ``pslverr``.
  The ``pclk``-domain registers stay accessible.
- A core-domain access whose handshake the core reset cuts completes with ``pslverr``, or with its
  normal response if the core domain answered before the reset.
- An event that reaches the APB side while the APB domain is in reset is lost.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_0001
     - ``pclk``
   * - 0x004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``pclk``
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``pclk``
   * - 0x010
     - ``CONTROL``
     - WO
     - 
     - ``clk``
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - ``clk``
   * - 0x018
     - ``CAPTURE_COUNT``
     - RW
     - 8
     - ``clk``
   * - 0x01C
     - ``FLAG_LIMIT``
     - RW
     - 62
     - ``clk``
   * - 0x020
     - ``EXCITE_THRESHOLD``
     - RW
     - 0
     - ``clk``
   * - 0x024
     - ``CORR_THRESHOLD``
     - RW
     - 0
     - ``clk``
   * - 0x028
     - ``CAPTURE_ERRORS``
     - RO
     - 0
     - ``clk``
   * - 0x02C
     - ``FLAGGED_BINS``
     - RO
     - 0
     - ``clk``
   * - 0x030
     - ``SWAP_WORD``
     - RO
     - 0
     - ``clk``
   * - 0x040
     - ``PAIR_INFO``
     - RO
     - 0
     - ``clk``
   * - 0x044
     - ``PAIR_CAPTURE_WORD``
     - RO
     - 0
     - ``clk``
   * - 0x048
     - ``PAIR_WINDOW_START``
     - RO
     - 0
     - ``clk``
   * - 0x100 + 4k
     - ``SHADOW_TAP[k]``
     - RW
     - 0
     - ``clk``
   * - 0x200 + 4k
     - ``ACTIVE_TAP[k]``
     - RO
     - 0
     - ``clk``
   * - 0x400 + 4k
     - ``TWIDDLE[k]``
     - WO
     -
     - ``clk``

The tap windows hold ``4 * TAPS`` registers, ``k = p * TAPS + i`` for DAC phase ``p`` and tap
``i`` (12 registers, 0x100 to 0x12C and 0x200 to 0x22C, with ``TAPS = 3``).
The rest of each window is unmapped.
The twiddle window holds 64 registers, 0x400 to 0x4FC.
Every address that is not listed is unmapped.

Register fields
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Description
   * - ``ID``
     - 31..0
     - ``id``
     - block identifier 0x5043_0001
   * - ``IRQ_STATUS``
     - 0
     - ``done``
     - an adaptation ended with a swap
   * -
     - 1
     - ``fail``
     - an adaptation ended without a swap
   * - ``IRQ_ENABLE``
     - 0, 1
     - ``done``, ``fail``
     - enable of the ``IRQ_STATUS`` bit
   * - ``CONTROL``
     - 0
     - ``start``
     - write 1 to start an adaptation
   * -
     - 1
     - ``swap``
     - write 1 to request a swap of the shadow bank at the next block boundary
   * - ``STATUS``
     - 0
     - ``busy``
     - an adaptation is running
   * -
     - 1
     - ``refit_pending``
     - an adaptation is running and its refit has not finished
   * -
     - 2
     - ``swap_pending``
     - a swap (manual or from an adaptation) waits for its block boundary
   * -
     - 6..4
     - ``state``
     - sequencer state, see below
   * -
     - 8
     - ``swapped``
     - the last adaptation ended with a swap
   * -
     - 9
     - ``too_many_flagged``
     - the last adaptation flagged more bins than ``FLAG_LIMIT``, or left no bin valid
   * -
     - 10
     - ``tap_saturated``
     - the last adaptation's refit saturated a tap
   * - ``CAPTURE_COUNT``
     - 6..0
     - ``pairs``
     - capture pairs per adaptation, 8 to 64, sampled at the start
   * - ``FLAG_LIMIT``
     - 6..0
     - ``limit``
     - most flagged bins that still allow the swap, 0 to 127; the reset value of 62 lets a single
       carrier (one excited bin of 63) adapt, and any value from 62 up lets every flagged count pass
   * - ``EXCITE_THRESHOLD``
     - 31..0
     - ``threshold``
     - excitation threshold of the solver, in the units of ``trace(S_yy)``
   * - ``CORR_THRESHOLD``
     - 7..0
     - ``threshold``
     - lowest accepted correlation peak of the alignment
   * - ``CAPTURE_ERRORS``
     - 15..0
     - ``discarded``
     - captures discarded for an ``obs_valid`` gap, since the core reset
   * -
     - 31..16
     - ``rejected``
     - pairs rejected by the alignment, since the core reset
   * - ``FLAGGED_BINS``
     - 6..0
     - ``count``
     - bins flagged by the last solve
   * - ``SWAP_WORD``
     - 31..0
     - ``word``
     - word count of the last swap
   * - ``PAIR_INFO``
     - 6..0
     - ``pair``
     - index of the pair in its adaptation, from 0
   * -
     - 7
     - ``accepted``
     - the alignment accepted the pair
   * -
     - 8
     - ``bank``
     - capture bank of the pair
   * -
     - 13..12
     - ``offset``
     - window offset ``r``
   * -
     - 31..16
     - ``delay``
     - loop delay found by the alignment
   * - ``PAIR_CAPTURE_WORD``
     - 31..0
     - ``word``
     - word count at the capture start
   * - ``PAIR_WINDOW_START``
     - 31..0
     - ``sample``
     - sample number ``s0`` of the transmit window
   * - ``SHADOW_TAP[k]``
     - 7..0
     - ``tap``
     - shadow tap ``k``, sign-extended to 32 bits on read
   * - ``ACTIVE_TAP[k]``
     - 7..0
     - ``tap``
     - active tap ``k``, sign-extended to 32 bits on read
   * - ``TWIDDLE[k]``
     - 13..0
     - ``cos``
     - ``round(8192 cos(2*pi*k/128))``, at most 8,191
   * -
     - 27..14
     - ``sin``
     - ``round(8192 sin(2*pi*k/128))``, at most 8,191

The pair record fields and the loop delay are defined in the Precorrector specification, section
Capture and alignment.
The record describes the last pair whose correlation ended, accepted or rejected, and stays until
the next one ends.
A rejected pair keeps the index of the pair it was taken for.
A pair abandoned for an observation reset updates only ``pair`` and ``accepted``.

.. list-table:: ``STATUS.state``
   :header-rows: 1

   * - Value
     - State
     - The sequencer waits for
   * - 0
     - idle
     - a start
   * - 1
     - capture
     - a capture pair, taken again until the alignment accepts it
   * - 2
     - transform
     - the eight forward transforms of the pair
   * - 3
     - accumulate
     - the accumulation of the pair
   * - 4
     - solve
     - the solver
   * - 5
     - refit
     - the refit
   * - 6
     - swap
     - the swap at the block boundary

Interrupt
---------

``irq`` is a flop output equal in every ``pclk`` cycle to the OR of the ``IRQ_STATUS`` bits
whose enables are set.
An adaptation that ends with a swap sets ``IRQ_STATUS.done``, one that ends without a swap sets
``IRQ_STATUS.fail``, and ``STATUS`` gives the reason.
A status bit is set within five ``pclk`` cycles of the end of the adaptation and stays set until
software writes 1 to it.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``CONTROL.start`` while an adaptation runs
     - ``pslverr``, the running adaptation goes on
   * - ``CONTROL`` with ``start`` and ``swap`` both set
     - ``pslverr``, neither is carried out
   * - ``CONTROL.start`` while a manual swap is pending
     - accepted, the swap lands long before the refit writes the shadow bank
   * - ``SHADOW_TAP`` write or ``CONTROL.swap`` while an adaptation runs (``STATUS.busy``)
     - ``pslverr``, shadow bank and swap state unchanged
   * - ``SHADOW_TAP`` write or ``CONTROL.swap`` while a swap is pending (``STATUS.swap_pending``)
     - ``pslverr``, shadow bank and swap state unchanged
   * - ``TWIDDLE`` write while the FFT engine runs or an adaptation runs
     - ``pslverr``, twiddle memory unchanged
   * - ``CAPTURE_COUNT`` write while an adaptation runs
     - accepted, the running adaptation keeps the count sampled at its start
   * - ``FLAG_LIMIT`` or ``EXCITE_THRESHOLD`` write while an adaptation runs
     - accepted and used from the next cycle, so the order against the adaptation is free
   * - ``CORR_THRESHOLD`` write while an adaptation runs
     - accepted and used from the next capture pair that starts, a retake after a rejected pair
       included. The pair in progress keeps the threshold sampled at its start, also when its
       capture is taken again after an ``obs_valid`` gap.
   * - Read of a pair record register while a pair ends
     - each read returns the old or the new record, and a series of reads can mix them
   * - Read of ``ACTIVE_TAP`` or ``SWAP_WORD`` at the swap word
     - the order is free
   * - Adaptation event in the ``pclk`` cycle of a write of 1 to its ``IRQ_STATUS`` bit
     - the bit stays set
   * - Read of ``IRQ_STATUS`` in the ``pclk`` cycle in which an event sets a bit
     - returns the bit as it was before the event
   * - Core reset within about 8 ``clk`` cycles after an adaptation ends
     - the adaptation's ``IRQ_STATUS`` bit may or may not be set
   * - Any access while the core domain is in reset
     - see Resets at the APB port

Manual taps and swaps are refused while a swap is pending because a tap written in the up to 63
cycles before the block boundary would land in the bank waiting to be swapped.
To read a consistent pair record, software reads ``PAIR_INFO`` before and after the other record
registers and repeats while the pair index differs.
An adaptation can only be stopped by the core reset.
