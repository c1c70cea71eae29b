Run r02: first placement with landed units
==========================================

The correction filter, FFT engine, spectral accumulator, APB port and sequencer were their own RTL.
Capture, solver and refit were still stand-ins.
Synthesis gave 9,804.8 um2 of cells, the core came out at 282.96 x 188.73 um, and 11,323 flops
were swapped to scan flops.
Placement, scan stitching, repair and detailed placement completed in 10 minutes, and the early
sign-off run gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.
Placed timing at SS in the flow's mode was met (WNS +1.8 ps, TNS 0).

The floorplan check failed on four counts:

.. code-block:: text

   FAIL macros:row_gaps: 12 gaps under 14 um {u_accumulator.g_slice\[0\].u_slice.u_memory.u_macro west 0.13} ...
   FAIL macros:pin_edges: 6 pin edges without rows in front ... u_accumulator.u_loop_spectra.u_macro ...
   FAIL scan:chains: 24 chains, longest 501 flops {chain 1 does not reach scan_out[1]} ...
   FAIL supplies:connected: 232 supply pins unconnected

- Snapping every macro to the site grid left 0.13 um between the history and the first accumulator
  column, and rounded the 14 um channels of the north row down to 13.86 um.
  Abutting macros are no longer snapped, channels are rounded up, and the check now counts rows
  after the 1 um row halo on each side, so the north row channels are 16 um.
  The north row is laid out from the capture column westwards, so it only reaches over the filter if
  the outline is too narrow.
- The chain trace stopped at the buffers that repair put on long scan wires, so the check now follows
  buffers between flops and to the scan outputs.
  Stitching also keeps the output buffer of each scan port and removes the tie cell behind it.
- The buffers that repair added after the last global_connect had no supply.
  global_connect now runs again before the database is written.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS, flow mode, SS (ps)
     - +1.8
     - +0.8
   * - TNS (ps)
     - 0
     - 0
   * - Hold WNS before the clock tree (ps)
     - -14.3
     - -14.6
   * - Instances
     - 80,845
     - 80,765

The worst endpoints are the SE pins of scan flops, because the flow leaves scan_en free with a 400 ps
input budget so that shift paths get hold repair. In the signed-off modes scan_en is held.
