Run r10: SRAM clock pins on the register tree
=============================================

The plan hangs each SRAM on the register tree rather than on the macro tree that the tree builder
makes of its own, to keep the hold buffers at the 2,958 macro inputs few.
We tried it on the placed database of r08: each of the 22 macro clock pins was taken off before
``clock_tree_synthesis`` and joined afterwards to the leaf net of the wrapper register that drives
its enable (found through the inverter behind the register's QN).

.. code-block:: text

   cts: 22 macro clock pins taken off the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 42 sinks.
   [INFO RSZ-0046] Found 7179 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2210 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Macro tree (r09)
     - Register tree (r10)
   * - Hold buffers
     - 313
     - 2,210
   * - Hold WNS after repair (ps)
     - +4.6
     - -9.5
   * - Setup WNS after repair (ps)
     - -0.0
     - -0.9
   * - Instances
     - 127,011
     - 127,103

On this block the stock macro tree reaches the SRAMs earlier than their input registers, which
leaves the registers' clock-to-output to cover the macros' 50 ps hold.
Clocked with their registers, the SRAMs need that hold from delay cells instead.
The flow keeps the macro tree, and the change was not kept.
Both runs rest on placement parasitics and on the macros' typical-only view, so the hold figures
are estimates until extraction.
