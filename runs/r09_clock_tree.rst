Run r09: first clock tree
=========================

``make cts`` ran on the placed database of r08 in 4 minutes 36 seconds.
The tree was built with the LVT buffers of the clock list, a BUFx12 root and clock wires estimated as
M5, and the constraints were read again once the tree stood, so the port budgets count from the mean
arrival of the built tree.
Parasitics are still the placement estimate, so every figure here is ahead of routing and extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (r08)
     - After the tree (r09)
   * - Setup WNS, flow mode, SS (ps)
     - +7.4
     - -0.0
   * - Setup WNS before repair (ps)
     -
     - -90.3
   * - Hold WNS (ps)
     - -14.9
     - +4.6
   * - Hold buffers
     -
     - 313 (3.0% area)
   * - Instances
     - 115,544
     - 127,011
   * - Setup skew on clk (ps)
     -
     - 273.3

Setup repair after the tree met every endpoint, the worst being ``acc_rd_data[48]`` from the
accumulator read select again.
Hold repair started from 7,560 endpoints under its 10 ps margin and stopped with RSZ-0064, unable to
give every one the full margin, but no endpoint is below zero.

The 273 ps of setup skew on clk lies between a clock gate and the flop that makes its enable:

.. code-block:: text

   496.06 source latency u_accumulator.g_slice[0].u_slice.g_held[2].u_gate.enable$_SDFF_PP0_/CLK ^
  -252.78 target latency u_accumulator.g_slice[0].u_slice.g_held[2].u_gate.u_icg/CLK ^

The tree builder does not balance the gates against their enables, so these paths need watching when
routing is added.
Not done in this run: the SRAM clock pins are still on the tree builder's macro tree, clock-pin slew
and port skew were not measured, and neither routing nor the hand-off views exist yet.
