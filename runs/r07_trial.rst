Run r07: full RTL through placement, all checks
===============================================

This run took the RTL as committed, after the flow gave the scan enable ten core cycles in its own
reading of the functional constraints.
Synthesis gave 109,646 cells and 14,056.1 um2 (16,036 flops), the outline stayed at
305.21 x 203.58 um, and 16,030 flops were stitched into 30 chains of at most 566.
Synthesis, floorplan and placement took 25 minutes 48 seconds at 8 threads.

Placed timing at SS with scan flops, clock gates, 5% derates and 30 ps uncertainty, on ideal clocks,
missed on one endpoint only:

.. code-block:: text

   Startpoint: u_accumulator.g_slice[5].u_slice.select[1]$_SDFF_PP0_
   Endpoint: acc_rd_data[33]$_DFF_P_
        14   19.7  126.4  116.5  410.4 ^ place9878/Y (BUFx2_ASAP7_75t_L)
         1   15.0  151.0  148.2  857.2 v _133591_/Y (OR5x1_ASAP7_75t_L)
                              -20.1   slack (VIOLATED)

It is the accumulator read select of r04, now 20.1 ps short, and it stays within the trial's
limit of -50 ps.
Registering the select next to the output multiplexer, or splitting the seven-way OR over two
stages, would clear it.
Every unit's worst functional endpoint has at least 81 ps of slack:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Endpoint
   * - u_filter
     - 209.1
     - ``lanes[7].u_lane.multiply1[42]``
   * - u_fft
     - 91.2
     - ``u_butterfly.b_im[13]``
   * - u_accumulator
     - 95.5
     - ``g_slice[0].u_slice.u_memory.wdata[251]``
   * - u_solver
     - 106.0
     - ``u_cmac.s3_c_im[5]``
   * - u_refit
     - 81.1
     - ``numerator[27]``
   * - u_control
     - 183.8
     - ``pair_count[6]``
   * - u_capture
     - 128.5
     - ``u_bank0_low.wdata_q[41]`` (scan enable)
   * - top-level names
     - -20.1
     - ``acc_rd_data[33]``

The checks on this database all passed:

- ``make check-place``: check_setup clean in func and shift, placement legal, VDD and VSS whole.
- ``signoff run signoff/precorrector.toml --early``: SIGNOFF PARTIAL, with lock, placement,
  constrained, exceptions and sdc passing in both modes (1 minute 45 seconds).
- ``scripts/check_floorplan.tcl``: 24 of 24 items, utilization 52.08% by the plan's count, 4 SLVT
  cells.
- Its fault run (``flow/lib/damage.tcl``, then the check with CORE_UTILIZATION = 60): the damaged
  copy failed on utilization, keep-out rows, pin sides, macro orientation and macro legality.

The floorplan check and its fault run used the commands of ``make check-floorplan`` and
``make check-floorplan-fault`` on copies of the r07 databases, because a report change had already
marked placement out of date for make.
Hold (-14.9 ps before the tree), the clock tree, routing, extraction and static IR drop were not
judged in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - WNS, flow mode, SS (ps)
     - -15.8 (scan enable)
     - -20.1 (one functional endpoint)
   * - TNS (ps)
     - -594.7
     - -20.1
   * - Instances
     - 115,523
     - 115,610
   * - SLVT cells
     - 50
     - 4
