Run r16: RC fit and stage margins, to global route
==================================================

We cloned commit 4b1ad79 into an empty folder and ran ``make groute THREADS=8``. Against run r15
it adds the RC fit from r15's extraction (read wherever parasitics are estimated), repair to the
written setup margins (140 ps at placement, 70 ps after the tree, 55 ps at global route), the
power via stacks of at most seven cut rows and the 96 nm gap between the stacked accumulator
memories. It does not have the tie cells of commit 9a06e92.

.. list-table::
   :header-rows: 1

   * - Stage
     - r15 setup WNS (ps)
     - r16 setup WNS (ps)
     - r15 hold WNS (ps)
     - r16 hold WNS (ps)
     - r16 instances
   * - Placement
     - +7.1
     - +132.3
     - (ideal)
     - (ideal)
     - 116,465
   * - Clock tree
     - +3.0
     - +29.6
     - +4.7
     - +2.9
     - 127,285
   * - Global route
     - -38.5
     - +19.4
     - -9.7
     - +2.3
     - 128,407

Global routing finished without overflow, and TNS is zero at every stage. The worst path at
global route is now the solver's operand read (``read_a`` to ``in_a_im``) at +19.4 ps; r15's
worst, the operand select from ``c_addr``, no longer leads. Repair at global route stopped at
+41.4 ps against its 55 ps margin on the scan-enable endpoints that only the flow times, so the
margin is not reached everywhere. The stage added 1,432 hold delay cells in front of the macros
(r15: 1,264), 1,074 of them at the accumulator macros.

The floorplan check passes on r16's placement, with the memories on their tracks and the stacked
pairs 96 nm apart counted as flush.

Detailed routing was started and stopped after a few minutes, to leave the machine to a
clean-clone CI run. So detailed routing, extraction and sign-off of these changes were not run,
and whether the estimate now meets requirement 5 and whether the margins cover the losses is open.
