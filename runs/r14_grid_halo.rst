Run r14: core straps clear of the macros
========================================

We cloned the repository after the power-grid change (commit c3e787e: the macro grid's halo keeps
core straps 5 um clear of every macro edge), reused the synthesis of run r13, whose inputs were
unchanged, and ran ``make groute THREADS=8``.

In the new floorplan no core M5 strap stands between the capture register file's pin edge and the
first row; the nearest shapes to the pin of the r13 stop are the macro's own M5 straps over its
body and the row rails that begin 1 um from its edge.
Placement and the clock tree gave r13's figures again (placed WNS +2.2 ps, 116,234 instances;
after the tree +4.6 ps setup, +0.5 ps hold, 127,695 instances), since the grid change leaves the
rows and placement blockages as they were.

Global routing finished without overflow.
Setup repair started from -147.0 ps on 408 endpoints (r13: -141.1 ps on 348) and was still at
-98.1 ps, on the correlator's counts, when we stopped the run to land the work.
The run did not reach hold repair or detailed routing, so the routing fix is not yet shown.

The same change failed the placed-design check of a clean CI run afterwards:

.. code-block:: text

   check-place: constraints/func.sdc
   PASS constraints: check_setup is clean
   PASS placement: legal
   FAIL supply VDD: PSM-0069
   PASS supply VSS: every supply pin is connected

With the straps kept 5 um from every macro edge, some VDD rails in the channels between macros
have no strap left to reach the grid.
We took the grid change back; r14 ran without ``check-place``, which is how it got as far as global
route.
