APB port and sequencing
~~~~~~~~~~~~~~~~~~~~~~~

Two modules make up this unit.
``apb_regs`` is the APB4 slave in the ``pclk`` domain with the interrupt registers, plus the core
side of the bridge that reaches every other register.
``adapt_control`` holds the core-domain registers and runs the adaptation.
The register map, the access rules and the collision outcomes are specified in the Precorrector
interface document, sections Register map and Collisions.

Register port
^^^^^^^^^^^^^

The slave has two states, idle and waiting for the bridge.
``pready``, ``prdata`` and ``pslverr`` are flops, and an access phase is taken in the first
``pclk`` edge at which ``psel`` and ``penable`` are high and ``pready`` is low.
The slave never needs the setup phase, which is why an access phase that was already present when
the APB reset ended is served normally.
Addresses 0x000 to 0x00F are decoded in the ``pclk`` domain and answered at once.
Every other address goes over the bridge, and ``adapt_control`` decides whether it is mapped.

The bridge carries one request at a time:

- the APB side loads ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``reg_strb`` and flips
  ``req_toggle`` on the same edge, and the fields stay stable until the acknowledge returns;
- the core side sees the toggle through ``sync_bit`` and pulses ``reg_req``;
- ``adapt_control`` answers on the next edge with ``reg_ack``, ``reg_rdata`` and ``reg_err``,
  and the bridge flips ``ack_toggle`` one edge later;
- the APB side sees ``ack_toggle`` through ``sync_bit``, samples ``reg_rdata`` and ``reg_err``
  (stable for at least one ``clk`` cycle by then) and raises ``pready``.

A new request is issued only when the synchronized acknowledge equals the request toggle, so a
request is never withdrawn and never overtaken.
The request fields and the response registers have no reset.
The request fields must stay stable for a request that the core side can still serve while the APB
domain is being reset, and the response must stay stable while the APB side samples it even if a
core reset begins in between.

``evt_done`` and ``evt_fail`` flip a toggle each in the core domain, and the APB side sets the
``IRQ_STATUS`` bit on every edge of the synchronized toggle.
When a set and a write of 1 meet in one ``pclk`` cycle, the set wins.
``irq`` is registered from the next values of ``IRQ_STATUS`` and ``IRQ_ENABLE``, so it equals the
OR of the enabled status bits in every cycle.

Resets and the bridge
^^^^^^^^^^^^^^^^^^^^^

Each side resets only its own flops, and neither toggle may change without a request or an answer
behind it.
We keep that with the following rules:

- The APB reset clears ``req_toggle``.
  While the core side sees the APB domain in reset, it answers any pending request by copying the
  request toggle into ``ack_toggle`` without an access.
  The APB logic clears the toggle one ``pclk`` cycle after ``apb_rst`` rises, so the core side
  always sees the reset before the cleared toggle and never takes it for a new request.
  When the reset ends, the first new request also comes one ``pclk`` cycle after ``apb_rst``
  falls, after the core side has stopped answering.
  Both arguments need the ``pclk`` period to exceed a ``clk`` period, which holds with 4 ns
  against 1 ns.
- A request that reached the core side before the APB reset is carried out once, and its answer
  is dropped.
- The core reset never clears ``ack_toggle``.
  While ``core_rst`` is high the bridge answers every pending request with ``abort`` set, which
  the APB side returns as ``pslverr`` with zero data, and ``adapt_control`` does not answer.
  An answer that ``adapt_control`` gave in the cycle before the reset is still passed on.
- The APB side sees ``core_rst`` through ``sync_bit`` and answers a core-domain access with
  ``pslverr`` at once while that flag is high.
- The core reset clears the event toggles only once ``core_rst`` has been high for 16 ``clk``
  cycles in a row, counted by an age line of 16 flops without reset that fills during the reset.
  The APB side ignores toggle edges while its synchronized in-reset flag is high.
  The flag is set within one ``pclk`` period of wire and two ``pclk`` edges, and the cleared
  toggle leaves 16 ns after ``core_rst`` rises, four ``pclk`` periods, so no pair of wire delays
  within the crossing bounds (one ``pclk`` period each) lets the APB side take the cleared toggle
  as an event.
  The cleared toggle then has 48 ``clk`` cycles of the minimum reset to settle before the flag
  falls.
  A reset shorter than 16 cycles leaves the toggles as they were and raises no event, but one of
  16 to about 28 cycles, below the minimum, can.
- The toggle synchronizers, the in-reset flag's synchronizer and the last-seen copies of the
  toggles have no reset, and the copies follow the synchronized toggles in every ``pclk`` cycle,
  APB reset included, so an APB reset alone raises no event.
- An adaptation whose event comes within about 8 ``clk`` cycles before the core domain enters
  reset may or may not set its bit, because its toggle edge and the in-reset flag can reach the
  APB side in either order.

The handshakes that the minimum reset lengths must cover take at most the following times, with a
synchronizer counted as three cycles of its destination clock.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Longest time
   * - Bridged access, request toggle to ``pready``
     - 6 ``clk`` + 4 ``pclk`` (22 ns)
   * - Core reset seen by the APB side
     - 3 ``pclk`` (12 ns)
   * - APB reset seen by the core side, with a pending request answered
     - 5 ``clk`` (5 ns)
   * - Answer returned to the APB side after an APB reset
     - 3 ``pclk`` (12 ns)
   * - Adaptation event to ``IRQ_STATUS``
     - 1 ``clk`` + 4 ``pclk`` (17 ns)
   * - Event toggles cleared by the core reset and settled on the APB side
     - 16 ``clk`` + 4 ``pclk`` (32 ns)

The core reset must clear a bridged access and be seen by the APB side, 34 ns together, and its
minimum of 64 ``clk`` cycles is nearly twice that.
The cleared event toggles settle within 32 ns of the reset's start, half the minimum.
The APB reset must clear 17 ns of bridge activity, and its minimum of 16 ``pclk`` cycles is 64 ns.

Sequencer
^^^^^^^^^

A write of ``CONTROL.start`` in the idle state samples ``CAPTURE_COUNT`` as M, clears the result
bits in ``STATUS`` and starts the first pair.
Each pair runs as follows:

1. ``cap_start``, then wait for ``cap_done``.
   With ``cap_ok`` low the capture is started again at once.
   The capture unit counts discards and rejects.
2. Every ``cap_done`` keeps the number of pairs accepted so far as the pair index of
   ``PAIR_INFO``.
   With ``cap_ok`` high eight frames follow.
   Frame ``n`` streams source ``s = n / 4`` (0 transmit, 1 loopback) at window phase
   ``q = n mod 4``.
   ``frame_start`` and ``fft_start`` are pulsed in the same cycle with ``fft_sel = s``,
   ``fft_phase = (q + r) mod 4`` and ``fft_wrap`` set when ``q + r >= 4``, ``r`` being
   ``rec_offset``.
   The next frame starts after ``fft_done``.
3. ``acc_start`` with ``acc_first`` set on the first pair, then wait for ``acc_done``.

After M pairs the sequencer pulses ``sv_start`` and waits for ``sv_done``, then pulses
``rf_start`` and waits for ``rf_done``.
If ``flagged_count`` is at most ``FLAG_LIMIT``, ``rf_saturated`` is low and ``valid_count`` is
not zero, it pulses ``swap_req``, waits until ``swap_pending`` has risen and fallen again, and
pulses ``evt_done``.
Otherwise it pulses ``evt_fail`` and sets the reason bits in ``STATUS``.
The sequencing adds about 20 cycles per pair to the time of the units it drives.

The filter's tap port and the FFT engine's command inputs are shared with the refit through ORs
in the top level.
``adapt_control`` therefore drives ``tap_we``, ``tap_index`` and ``tap_wdata`` to zero except in
the cycle of a manual tap write, pulses ``fft_start`` only in the transform state, and ties
``fft_inverse`` low because the refit's start also drives the inverse input.

The sequencer relies on the following behaviour of the other units:

- the pair record outputs (``rec_*``) and ``cap_ok`` change only with ``cap_done`` and are valid
  from the cycle after it;
- ``swap_pending`` rises in the cycle after ``swap_req``;
- ``flagged_count`` is valid from ``sv_done`` and ``rf_saturated`` with ``rf_done``;
- each forward transform ends with one ``fft_done`` pulse.

Cells
^^^^^

A quick synthesis for ASAP7 (Yosys and ABC with the LVT slow-corner libraries, 1 ns target) gives
the counts below, against a budget of about 3,000 cells.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
   * - ``apb_regs``
     - 430
     - 110
   * - ``adapt_control``
     - 1,088
     - 182
   * - Total
     - 1,518
     - 292

Unit testbench
^^^^^^^^^^^^^^

``tests/unit/apb_control/run.sh`` runs ``apb_regs`` and ``adapt_control`` with the real reset
synchronizers and small stand-ins for the filter, the capture unit, the FFT engine, the
accumulator, the solver and the refit.
``pclk`` runs at 4.002 ns against 1 ns, so the clock phases drift through every alignment.
The testbench is self-checking and covers:

- the reset value of every register, with the first transfer in the first ``pclk`` cycle after
  ``presetn`` rises;
- every refusal rule, partial writes with ``pstrb`` and the ``CAPTURE_COUNT`` range;
- twiddle loading and its refusal while the engine runs;
- manual taps, sign extension, the manual swap and the refusals while a swap is pending;
- adaptations with M of 8, 12 and 64, retaken captures, a change of ``CAPTURE_COUNT`` during an
  adaptation, and all three results;
- every sequencer command against the stand-ins (frame order, DAC phase and wrap for each
  ``r``, ``acc_first``, pair count, no FFT start during the refit, no swap request while a swap
  is pending, no ``evt_done`` before the swap);
- ``irq`` against status and enable in every cycle, and a set and a clear in the same cycle;
- the core reset in an adaptation and in every ``clk`` phase of a bridged read, the APB reset in
  every ``clk`` phase of a bridged write (carried out at most once), both resets together, all
  at their minimum lengths, and no event raised by a core reset.

Icarus runs it in four states from power-up, and Verilator runs it again from four random start
states.
All five runs pass with 1,568 checks each.
Twenty-five hand-made mutants of the two modules were all detected.

The stand-ins only model the handshakes, so the sequencing against the real units is left to the
top-level testbench.
No static timing or formal check of the crossings has been run on this unit yet.
