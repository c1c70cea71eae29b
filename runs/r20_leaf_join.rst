Run r20: SRAM clock pins on their enable registers' leaf nets
=============================================================

We copied run r19's build folder, whose stages up to placement match the repository, and pulled it
to commit ac72a25, which takes each SRAM clock pin off its net before the clock tree is built and
joins it afterwards to the leaf net of the register that drives the macro's enable (FP-19). Only
the clock tree and the stages after it ran again (``make route THREADS=8``).

.. code-block:: text

   cts: 22 macro clock pins joined to register leaf nets, 0 of them without a register, on their own net

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 setup WNS (ps)
     - r20 setup WNS (ps)
     - r19 hold WNS (ps)
     - r20 hold WNS (ps)
     - r20 instances
   * - Clock tree
     - +13.5
     - +6.2
     - +3.8
     - -4.3
     - 127,833
   * - Global route
     - -4.9 (scan enable); +3.4 functional
     - +15.5
     - -1.5
     - -10.7
     - 129,113

Hold delay cells in front of the macros: 1,359 after the clock tree and 1,338 after global route,
against 1,290 on the macro branch.

The change was reviewed while detailed routing ran (CJ-1 to CJ-9). The enable register's leaf
buffer stands up to 105.6 um from the macro it now clocks, and the tree builder, which never saw
the joined pins, did not size for them: 10 of the 22 macro clock pins read over 60 ps at TT,
the worst 173.8 ps (``g_slice[6]``), with placement parasitics. We stopped the run a few minutes
into detailed routing, and commit 4b35cb1 took the change back out. A trial that joins each pin to
the nearest register leaf of its own clock instead is described under FP-19.

Not run: detailed route, ECO, final stage and sign-off of this clock tree.
The build folder of this run was removed after the review, so its global-route overflow was not
recorded.
