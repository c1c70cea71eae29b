Run r08: make ci from a clean checkout
======================================

We cloned the repository at its latest commit, laid the current flow, constraint and check files
over it, and ran the CI target with no HOME set:

.. code-block:: text

   env -u HOME make ci THREADS=8

It passed in 29 minutes 53 seconds:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Technology set-up
     - 4 s
     - 109 synthesis, 214 repair, 16 hold, 12 clock-tree cells
   * - Synthesis
     - 2 min 12 s
     - 14,056.1 um2 of cells
   * - Floorplan
     - 23 s
     - 305.21 x 203.58 um core, 16,030 scan flops
   * - Placement
     - 20 min 30 s
     - WNS +7.4 ps, TNS 0, 115,544 instances
   * - check-place, func and shift
     - 4 min
     - all PASS
   * - signoff --early
     - 1 min 20 s
     - SIGNOFF PARTIAL, sdc, constrained, exceptions and placement passing
   * - check-floorplan and its fault run
     - 1 min
     - 24 of 24 PASS, and the damaged copy failed

The RTL was the same as in r07, yet the accumulator read select now closed with 7.4 ps to spare,
most likely because the scan enable no longer competes for repair. Two endpoints end the list at that slack,
``u_capture.u_correlate.counts[174]`` and ``acc_rd_data[2]``.

The early run gave lock as not applicable, since the clone had no locked files beside it, and noted
that the design description lists ``constraints/shift.sdc`` as a flow constraint, which the main
mode does not read.
