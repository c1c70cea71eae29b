Sizes
~~~~~

The first synthesis of the full RTL (run r05) gave about 109,700 cells and 14,056 um2 of standard
cells at ``TAPS = 3``, with 16,036 flops, against the architects' estimate of about 45,500 cells and
8,000 um2.
We correct the estimate to these figures.
The sizing parameter cannot bring the design near 50,000 instances: flat synthesis gave 105,154,
108,046 and 113,366 cells at ``TAPS`` of 2, 3 and 4, a step of about 3%.
We keep ``TAPS = 3``, the planned value, because ``TAPS = 2`` has no tap on the previous sample, so
it cannot cancel a skew symmetrically, and the area it saves is small.
Most of the excess lies in the solver (its 64-entry register file and complex multiply-accumulate),
the accumulator's slices and wrappers, and the registers that every macro input and output carries.

The 18 macros take 16,150 um2.
At 52% starting utilization, counted as standard cells and macros over the core less the keep-out,
the core is (14,056 + 16,150) / 0.52 / (1 - 1/15) = 62,200 um2 less rounding, which at 1.5:1 gives
305.2 x 203.6 um.
Sign-off's ``utilisation_pct`` counts the whole core including the keep-out and reads about 3.5
points lower.
The outline is fixed in ``flow/precorrector/config.mk`` from this synthesis, so that the bump plan
holds from run to run.

At the RTL freeze (commit 25f805f) synthesis gives 14,236 um2 of standard cells, with the
accumulator's read registers added.
With the 16,150 um2 of macros, 52% then asks for 62,600 um2 of core, or 306.5 x 204.3 um at 1.5:1.
We keep the fixed outline of 305.21 x 203.58 um, where the starting utilization is 52.4%, inside
the flow's span of two points, and propose it as the outline for the limits.

Floorplan
~~~~~~~~~

.. code-block:: text

    north: tx pins, clk, rst_n
    +--------+-------------------------------------------------+
    | filter | spectra, solution, FFT working, twiddle, acc 7   |
    |  and   |  (north row, facing pairs)               capture |
    |  APB   | FFT engine, correlator, solver, accumulator MAC   | pairs  east: obs pins
    |        |-----------------------------------+-------------+
    | west:  | HIST | A1 |ch1| B1 |  | A2 |ch2|  | PLL keep-out |
    | APB,   |      |    |   |    |  |    |   |  | no rows,     |
    | test   |      |    |   |    |  |    |   |  | no M1 to M7  |
    +--------+-----------------------------------+-------------+
    south: dac pins under the filter, west of the keep-out

- The keep-out is the south-east corner, one fifth of the width by one third of the height
  (61.1 x 67.9 um). The rows are cut around it, so it has no rails, taps or fill, and it carries a
  placement blockage and a routing blockage on M1 to M7. M8 and M9 straps pass over it.
- Every macro has its pins on its west edge in R0, so only R0 and MY are used, and each faces the
  logic that reads it. The macros obstruct M1 to M4, so M5 to M7 pass over them.
- The history stands flush with the south edge, pins west towards the filter's output stage.
  Six accumulators stand in three columns flush with the south edge: A1 (MY) and B1 (R0) face a
  20 um channel, and A2 (MY) faces a second channel that ends at the keep-out. Each slice's working
  register sits in the channel at its macro's pin edge.
- The seventh accumulator, the two spectra memories, the solution memory, the two FFT working
  memories and the twiddle memory stand in a row flush with the north edge, in facing pairs with
  16 um channels.
- The four capture register files stand as two facing pairs on the east edge above the keep-out,
  one pair per bank, with the observation-domain write logic and the core-domain read registers in
  their channel.
- Macros stand flush with a core edge or leave at least 14 um of rows, because shorter rows get no
  tap cells. The floorplan check holds every gap.
- Pins: transmit, ``clk`` and ``rst_n`` on the north edge over the filter, DAC codes on the south edge
  under the filter and west of the keep-out, loopback on the east edge above the keep-out, APB,
  ``irq`` and test on the west edge.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, thin M5 straps (0.12 um, each rail every 5 um since commit dec8bc3 and
every 10 um before) lift them to M8, and M8 and M9 carry the straps, with VDD straps on M9 at
multiples of 10 um and VSS straps 5 um further.
The SRAMs' M4 pins join M5 and M8 in a macro grid. The core grid stops 1 um beside each macro and
0.5 um above and below it: rows start 1 um from a macro, and a 1 um halo above and below had ended
the core's M5 straps on the first row's rail, which then had no via for the macro's width (FP-13).
Static IR drop is judged with the SoC's bumps as feed points: each rail's bumps lie on a 50 um grid,
the two rails offset by half a pitch, and each bump is a 16 um pad fed along the M9 straps under it.
The VSS grid starts on the die's lower-left corner and the VDD grid half a pitch further. A bump counts
where its centre lies over the die, so the VSS bumps on the north and south edges feed the straps
under the part of their pads over the core. ``flow/precorrector/bumps.tcl`` writes the feed points
into the sign-off configuration, and ``make check-floorplan`` fails where they differ.
With the SRAMs at 3 mW each the block draws roughly 100 mW, and the limit is 2.5% per rail.
Run r15 measured 2.36% on VDD and 4.40% on VSS; with the edge bumps counted, VSS read 2.93% on the
same layout (FP-9). Run r17e reads VSS 2.78% and VDD 4.20%, the latter at a register-tree buffer on
a memory's edge (FP-13). With the M5 straps every 5 um and the macro grid's halo of 0.5 um above and
below, run r18 reads VDD 2.44% and VSS 2.34%.

Clocking
~~~~~~~~

- Three clock trees, one per clock port, with the SRAMs on the register tree of their own clock. The
  SRAM clock pins leave their nets while the tree is built, so that the tree builder puts no SRAM on
  its macro branch (which still holds the clock gates). Afterwards each joins the register leaf of
  its own clock port whose buffer stands nearest to the pin, traced through buffers only, so that no
  SRAM hangs behind a clock gate. A pin more than 25 um from that buffer gets a ``BUFx8`` of its own
  beside it. ``cts_macro_clocks.rpt`` in the clock-tree stage lists each pin, its leaf, the distance
  and the buffer.
- On the tree builder's macro branch (runs r09 to r21) the SRAMs took 1,290 hold buffers in run r18,
  and their clock pins read up to 186.0 ps of slew at SS in run r21 (FP-22). Joining each pin to its
  enable register's leaf net put it up to 105.6 um from its leaf buffer and was taken out (run r20,
  CJ-1). Joining it to the nearest register leaf gave 604 hold buffers in front of the macros, setup
  +15.1 ps and hold +6.5 ps, with at most 46.4 ps of macro clock slew at SS, in a clock-tree trial
  on run r21's placement (FP-19). Its first full run, r22, signs off with 931 hold buffers in
  front of the macros under the 55 ps check, SRAM clock pins at most 55.0 ps at SS, setup +17.4 ps
  and hold +1.8 ps. Each join adds about 25 fF to its leaf, and the worst register clock slew at TT
  rose from 30.4 ps (run r21) to 53.4 ps against 60 ps, on the leaf of a capture read clock (CK-3).
- The tree is built without the tree builder's obstruction handling, which had moved the leaf
  buffers of registers in a channel between memories to the far edge of the memory bank; clock
  slew at TT fell from 83.1 ps (run r15) to 29.9 ps (run r17e). Some buffers now sit on memory
  edges; the drop there was the grid's doing (FP-13) and passes since run r18.
- The port registers of ``clk`` spread 52.8 ps from their mean at SS in run r18, against 50 ps: the
  tree does not balance the FFT's gated branch to the other port registers (FP-16). Since commit
  2973998 the timing ECO delays each port register clocked more than 30 ps before its clock's mean
  with buffers on its clock pin (``flow/lib/port_skew.tcl``); runs r19 and r21 read 31.4 and 32.0 ps at SS.
- Clock gates are ``ICGx1`` cells with the test enable on ``scan_en``.
- Crossings between the three clocks are bounded by ``set_max_delay -ignore_clock_latency`` of one
  destination period with a false path for hold.
- Scan uses 30 chains stitched by location after placement: 28 in the ``clk`` domain, one for
  ``obs_clk`` and one for ``pclk``, each at most 600 flops, with the reset synchronizers' flops off
  the chains.

Margins
~~~~~~~

Placement is judged at SS (0.63 V, 100 C) with ideal clocks, 5% derates early and late, 30 ps of
setup uncertainty and the macros' 10% derate.
The trial target for placed timing is a WNS no worse than -50 ps, which run r07 meets at -20.1 ps.
The setup margins of placement, clock tree and global route each cover the 95th-percentile loss of
setup slack to the next stage over the 1,000 worst endpoints (``make check-margins``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Loss to the next stage (ps)
     - Run
     - Margin (ps)
   * - Placement
     - 107.7 to the clock tree
     - r13
     - 140
   * - Clock tree
     - 66.7 to global route
     - r13
     - 70
   * - Global route
     - 53.8 to the extraction of the detailed routes (138.5 at most)
     - r15
     - 55
   * - Placement (again)
     - 82.5 to the clock tree (122.3 at most)
     - r17e
     - 140
   * - Clock tree (again)
     - 30.1 to global route (106.4 at most)
     - r17e
     - 70
   * - Global route (again)
     - 72.4 to the extraction of the detailed routes (114.0 at most)
     - r17e
     - 75 since r17e (55 in that run, which failed the check)
   * - Placement (r18)
     - 84.8 to the clock tree (133.8 at most)
     - r18
     - 140
   * - Clock tree (r18)
     - 23.7 to global route (68.3 at most)
     - r18
     - 70
   * - Global route (r18)
     - 42.5 to the extraction of the detailed routes (78.5 at most)
     - r18
     - 75
   * - Placement (r19)
     - 84.8 to the clock tree (133.8 at most)
     - r19
     - 140
   * - Clock tree (r19)
     - 23.6 to global route (68.3 at most)
     - r19
     - 70
   * - Global route (r19)
     - 45.0 to the extraction of the detailed routes (83.8 at most)
     - r19
     - 75

The losses of r13 and r15 were measured with the kit's RC figures, those of r17e, r18 and r19 with
the block's own fit. In runs r18 and r19 every margin covers its loss. Placement with its 140 ps margin
cost 241 instances and 0.1% of area in a trial through the clock tree.

What detailed routing loses beyond the global-route margin is repaired by the timing ECO on the
routed database (``flow/lib/eco.tcl``). It times the design on the kit's extraction of the routed
wires, which gave the sign-off command's worst setup and hold slack to the 0.1 ps on run r15, repairs
setup and hold, legalises only new and resized cells, routes the touched nets globally again, and
then routes the whole design in detail along the global routes. Routing only the touched nets
among the kept wires failed in this OpenROAD: with the other nets' guides cleared, the router's
first pass counted 2.7 million violations against the kept wires (run r17's first ECO, stopped).
On run r15's routed database the repair took setup from -160.6 to +10.2 ps and hold from -11.2 to
+5.1 ps on those figures, with 35 buffers, 37 resized cells and 29 hold buffers (a trial stopped
before routing). In run r17e it took setup from -38.6 to +30.1 ps and hold from -20.9 to +6.9 ps
before the second detailed route; after it, sign-off reads -34.8 ps and -6.1 ps, since the
solver's select moved between the two routes (FP-11, FP-15). The global-route loss is measured on
the routed database before the ECO.
Since commit dec8bc3 the ECO first repairs slew, capacitance and fanout on the extracted wires (10%
slew margin), and repairs setup to a 40 ps margin, which covers most of the 65 ps that one path
moved by between the two routes of r17e. Hold is repaired to 12 ps: a 20 ps margin put 9,414
endpoints under repair for 45 minutes and still ended at +9.8 ps on scan inputs (run r18's first
ECO, which then stopped in legalisation). New cells may move up to 100 um across and 20 um up or
down, since 23 of that ECO's 385 hold buffers at the accumulator memories' pins found no free site
within 50 and 10 um. The incremental global route of the touched nets may leave gcells over
capacity (it stopped the second ECO of run r18 with GRT-0116); the detailed route that follows
routes every net again and reports what remains. In run r18 the ECO took the extracted routed
design from +3.4 ps setup and -4.8 ps hold to +44.9 ps on the repaired endpoints with 840 hold
buffers, and sign-off read +22.4 ps and +3.4 ps after the second route.
Since commit 12146d8 the ECO first delays early port registers' clocks (FP-16), then clears every
net's wires and routes every net globally afresh, since a routed net whose guides reached only one
of its pins stopped repair (RSZ-0074, FP-20). In run r19 that gave setup +21.3 ps and hold
+0.85 ps at sign-off, but the new global routes moved three long nets enough that 12 pins ended over
the slew limit at SS, above the 10% slew margin of the repair on the first routes (FP-21). These
pins read 162 to 250 ps on the first routes, so no slew margin on the first routes covers the change.
Since commit b8baade the ECO therefore repairs slew on the estimates of its own global routes first,
with the global-route stage's 20% margin, and only then on the first routes' extraction. The final
stage swaps the driver of any pin still over 310 ps from LVT to SLVT, which moves no wire. Run r21
took r19's routed database through this ECO: 55 buffers in 31 nets on the new routes, then the
repair as before, and sign-off reads setup +32.7 ps, hold +0.57 ps and no pin over 320 ps (worst
310.2 ps at SS), with one driver swapped in the final stage.
The ECO's hold repair is timed on the first routes, and its own route can take some of it back. In
run r22 the ECO reached +7.0 ps on the first routes and its extraction then read -1.0 ps at FF
(FP-23). Since commit 4adaeb3 the final stage therefore makes each endpoint that holds by less than
2 ps clocked earlier, by swapping the leaf buffer of its capture clock from LVT to SLVT, where the
endpoint gains, the worst hold is no worse and setup stays above 15 ps. In r22 five leaf buffers
took hold to +1.8 ps with setup unchanged at +17.4 ps.

Repair in the flow holds a fanout limit of 32 (``MAX_FANOUT``), which the sign-off constraints do not
carry. Without it, placement repair hung up to 120 scan-enable loads on one buffer (FP-14).
