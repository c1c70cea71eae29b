Integration notes
=================

The SoC holds eight copies of ``precorrector``, one per interleaved DAC.
Each copy is a flat hard block with its own three clocks, three resets and an APB4 slave port.
These notes give what the chip has to provide around it.
Ports, registers and their behaviour are specified in the interface document.
Each figure names the run that made it. Run r38 is the signed-off layout of the current RTL
(a69a57c), and every figure below is from it: run r35's databases from synthesis to the timing
ECO, made by ``make signoff`` from a clean checkout with an empty build folder, run r37's
post-route patch, then the routing mend, the final stage, the views and the whole sign-off run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - DAC word clock, the DAC's 8 GS/s sample clock divided by eight
     - 1.0 GHz
     - 100 MHz
     - core clock
   * - ``obs_clk``
     - observation ADC word clock
     - 1.0 GHz
     - 100 MHz
     - asynchronous in phase to ``clk``, but frequency-locked to it
   * - ``pclk``
     - APB clock
     - 250 MHz
     - 100 MHz
     - asynchronous to both

In ``shift`` all three clock ports are driven from the tester at 100 MHz, with ``test_mode`` and
``scan_en`` high.
In ``func`` both test pins must be held low.

The block supports a ``pclk`` period of 4 ns only.
The bridge's wait states, the minimum reset lengths and the core reset's clear of the event
toggles are derived for that period, and the crossings are constrained and signed off at it.

``obs_clk`` must be derived from the same reference as ``clk``.
The adaptation aligns each capture pair to a whole sample only, so a frequency offset moves the
residual fractional delay from pair to pair and the accumulated cross-spectra lose coherence.
At 10 ppm the residual moves by about 0.8 sample between pairs and the correction gets worse, not
better.
This is a known limitation of the design, not fixed (design review, findings S2-4 and R3-2).

The block's clock trees add the following insertion delay from the clock port to the mean arrival
at the registers (sign-off figures of run r38, extracted).
The chip must allow for it when it balances the block against its own registers.
The timing models include it in their arcs, which count from the block's clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 381.9
     - 296.5
     - 248.0
   * - ``obs_clk``
     - 110.1
     - 82.3
     - 66.4
   * - ``pclk``
     - 73.4
     - 54.9
     - 44.3

Resets
------

The three resets are active low and may be asserted asynchronously.
Each enters a reset synchronizer in its own domain and must be held for its minimum length
(Precorrector specification, section Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - At the nominal clock
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles
     - 64 ns
   * - ``obs_rst_n``
     - ``obs_clk``
     - 64 ``obs_clk`` cycles
     - 64 ns
   * - ``presetn``
     - ``pclk``
     - 16 ``pclk`` cycles
     - 64 ns

The clock of a domain must run while its reset is asserted, because the reset is synchronous
behind the synchronizer.
A domain is in reset from the third edge of its clock after the fall until the fourth edge after
the rise.
A reset of one domain leaves the others running, so the chip may reset the APB side without
disturbing the transmit path.
The DAC codes are zero with ``dac_valid`` low from the third or fourth ``clk`` edge after
``rst_n`` falls.
In ``shift``, ``test_mode`` holds every synchronizer output inactive.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's registers and are held in
``func`` at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - Transmit
     - ``tx_valid``, ``tx_data``
     - ``clk``
     - 400 / 0
     -
   * - DAC
     - ``dac_valid``, ``dac_code``
     - ``clk``
     -
     - 500 / 0
   * - Loopback
     - ``obs_valid``, ``obs_data``
     - ``obs_clk``
     - 550 / 0
     -
   * - APB
     - inputs ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``, ``pprot``,
       outputs ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 1,800 / 0
     - 1,800 / 0
   * - Interrupt
     - ``irq``
     - ``pclk``
     -
     - 1,800 / 0
   * - Resets
     - ``rst_n``, ``obs_rst_n``, ``presetn``
     - own domain
     - at most one period of the domain's clock to the synchronizer, no hold check
     -
   * - Test pins in ``func``
     - ``test_mode``, ``scan_en``
     - ``clk``
     - 100 / 0 (static, timed for the flow's hold repair only)
     -
   * - Scan in ``func``
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 400 / 0
     - 400 / 0
   * - Scan in ``shift``
     - ``scan_in``, ``scan_out`` (``test_mode`` and ``scan_en`` held high)
     - the chain's clock at 10 ns
     - 4,000 / 0
     - 4,000 / 0

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
The clock uncertainty is 30 ps of setup for ``clk`` and ``obs_clk``, 120 ps for ``pclk`` and
300 ps in ``shift``, and 8 ps of hold for every clock, with 5% on-chip variation (10% on the
macros).
The registers on port paths are clocked within 50 ps of their clock's mean arrival (run r38:
38.2 ps for ``clk`` at SS, 37.7 at TT and 37.1 at FF, at most 14.3 ps for ``obs_clk``).

The block meets these budgets in both modes (run r38, extracted parasitics).
The worst setup slack is +23.8 ps at SS in ``func``, and the worst hold slack is +1.5 ps at FF in
both modes (+9.2 ps at TT, +7.7 ps at SS).
The block's hold margin is therefore 1.5 ps at FF, short of the flow's aim of 5 ps.
The flow's final stage aims at 5 ps of hold at FF and 10 ps of setup at SS, and repairs both
without moving a wire, by threshold-voltage swaps (design review CL-10, CL-18).
The worst hold endpoint is the scan input of an accumulator holding register,
``u_accumulator.g_slice[3].u_slice.g_held[0].held[25]``, launched by the memory write register
``u_accumulator.g_slice[3].u_slice.u_memory.wdata_q[42]``.
Hold inside a block can read a few picoseconds worse when the chip times it flat than when the
block is timed alone, because the clock arrives at the block pin through the chip's own tree and
wires, so the chip should check this margin in its own flat timing.
The chip should therefore keep its own hold margin and count on no more than the block's signed-off
figure.

Port timing
-----------

The table below is generated from the timing models and port reports of the views
(``make port-timing``).

.. include:: integration/port_timing.rst

Latency
-------

The transmit-to-DAC latency is 7 ``clk`` cycles for every word, whatever the taps or
``tx_valid``, so the channel-to-channel alignment of the array does not depend on the block's
state.

Loop delay
----------

The loop delay from the DAC pins through the analog path and the observation ADC back to
``obs_data`` must stay under about 1,450 samples (about 181 ns).
A longer loop makes every capture pair fail alignment, and the adaptation never finishes.
The reject count in the status registers shows it.

Power
-----

The sign-off run measures power on the final netlist with extracted parasitics, at TT, with the
activity of the testbench's workload run (one adaptation in traffic, 93,377.5 ns at the
signed-off periods).

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Mode
     - Total
     - Macros
     - Clock network
     - Registers
     - Combinational
     - Of it leakage
   * - ``func`` (run r38)
     - 160.0
     - 115.5
     - 19.1
     - 18.6
     - 6.8
     - 2.5
   * - ``shift``
     - not measured
     -
     -
     -
     -
     -

The macro figure is an estimate.
It holds the 61.5 mW that the macros' typical-only Liberty gives, plus 3 mW for each of the 18
SRAMs, which the sign-off configuration adds because the IR-drop target takes each SRAM at 3 mW
(the specification's requirements, requirement 8).
The activity comes from a simulation without cell delays, so glitch power is left out.
Power in ``shift`` was not measured, since no workload runs the scan chains.

Static IR drop is signed off at 2.5% per rail at this power, and run r38 reads 2.45% on VDD and
2.33% on VSS (total power 160.0 mW, 19.1 mW of it in the clock network).
The chip's own grid and bumps drop in series with the block, so the chip's budget must leave the
block this share.

Bump plan
---------

The block's supply is fed from the SoC's bumps over the block, on the M9 straps.
The drop was judged with the bump plan below, in block coordinates from the die's lower-left
corner (``flow/precorrector/bumps.tcl`` writes the feed points into the sign-off configuration).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump grid
     - First bump
     - Bumps that feed the block
     - Feed points
   * - VSS
     - 50 um
     - (0, 0)
     - 30, at x = 50 to 300 um and y = 0 to 200 um
     - 444
   * - VDD
     - 50 um
     - (25, 25)
     - 24, at x = 25 to 275 um and y = 25 to 175 um
     - 432

Each bump is a 16 um pad that feeds the M9 straps under it every 2 um.
A bump counts where its centre lies over the die, so the VSS bumps on the north and south edges
feed the straps under the part of their pads over the core, and the VSS column at x = 0 feeds
none.
A bump plan placed differently over the block needs the drop judged again.

PLL keep-out
------------

The DAC sampling-clock PLL is placed by the chip in the block's south-east corner.
The keep-out is one fifth of the core's width by one third of its height, snapped to the site
and row grid.
In block coordinates it spans x = 246.294 to 307.368 um and y = 2.16 to 69.93 um (61.074 x
67.77 um), flush with the core's east and south edges, and the die edge lies 2.16 um beyond both.
The block has no rows, cells, pins or wires on M1 to M7 there, and the LEF leaves the keep-out open
on M1 to M7, so the chip can place the PLL there and route to it.
The block's M8 and M9 power straps pass over the keep-out, so the chip cannot use M8 and M9 there.
The DAC pins leave the south edge west of the keep-out, and the loopback pins enter the east edge
above it.

Scan chains
-----------

The block has 30 scan chains.
Chains 0 to 27 shift on ``clk``, chain 28 on ``obs_clk`` and chain 29 on ``pclk``, and no chain
mixes clocks, so no lockup latches are needed.
The reset synchronizers' flops are off the chains.
In run r38 the chains hold 16,487 flops, at most 583 in a chain, so a full load or unload takes
583 shift clocks, and the scan shift simulation of its routed netlist shifted all 30 chains with
647 shift clocks.
An inverting chain gives at ``scan_out`` the complement of the bit shifted in at ``scan_in``.

.. include:: integration/scan_chains.rst

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``precorrector.gds``
     - layout, streamed with the kit's cell layouts
   * - ``precorrector.lef``
     - abstract with pins on their edges and obstructions on the used layers. The keep-out is open
       on M1 to M7, widened to the block's south and east edges, and covered on M8 and M9, where
       the supply straps cross it (``make check-lef``)
   * - ``precorrector_func_ss.lib``, ``precorrector_func_tt.lib``, ``precorrector_func_ff.lib``
     - timing models of ``func`` at SS, TT and FF
   * - ``precorrector_shift_ss.lib``, ``precorrector_shift_tt.lib``, ``precorrector_shift_ff.lib``
     - timing models of ``shift`` at SS, TT and FF
   * - ``precorrector_ss.spef``, ``precorrector_tt.spef``, ``precorrector_ff.spef``
     - extracted parasitics. The kit has one set of extraction rules, so the three files hold the
       same values.
   * - ``precorrector.v``
     - the routed netlist without fill and tap cells
   * - ``precorrector_func.sdc``, ``precorrector_shift.sdc``
     - the constraints of each mode as the timer holds them after the tree

Each timing model is written in a session with one corner and one mode loaded, since a second
corner leaks its delays into the first.
The timing models leave out the input drivers, so that the chip's own drivers are not counted
twice.
The ``shift`` models are written with the scan enable held at the scan flops rather than at
``scan_en``, because the timer passes no rising edge through the kit's clock gate once its ``SE``
pin is held at 1, and the registers behind the 42 clock gates would go untimed. In these models
``scan_en`` therefore carries the clock gates' test-enable setup and hold checks against ``clk``
(run r38 at SS: a setup time of 346.8 ps and a hold time of 100.6 ps), while the ``shift``
constraints still hold it at 1. ``make views`` checks that every port of every model has an arc,
except the supplies, the ports that the mode holds and the unread ``paddr[1:0]`` and ``pprot``.
Port timing in the models counts from the block's clock pins, and the block's budgets count from
the mean clock arrival at its registers (Precorrector specification, section Clocks, resets and
modes), so the chip's clock tree must deliver each clock to the block pin with the latency that the
models state.

The GDS lacks the layouts of the 18 macros.
The kit has none, so each macro stands in the GDS as an empty cell named after its master
(``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeram7_128x64``, ``fakeram7_64x28``,
``fakeram_256x64``, ``fakeram7_64x256``), and the chip's own macro layouts must be merged in.
The block's DRC took each macro as its LEF pins, so the merged layout must be checked again.
The macros also have only a typical timing view, which is used at every corner with a 10% derate,
so every figure on an SRAM path is an estimate.
