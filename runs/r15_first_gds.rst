Run r15: first layout to GDS and first whole sign-off run
========================================================

We cloned commit 1e37f8f (macros moved onto their pins' tracks, power via stacks at an 80 nm cut
pitch) into an empty folder and ran ``make signoff THREADS=8``, detailed routing on 12 threads.
The final stage stopped at filler placement (DPL-0050, no SLVT fillers) and the views at
``write_timing_model -corner`` (STA-0562). Both were fixed (commits 785dc63 and 90feba9, which
change only the final stage and the views), and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
went on from the routed database. The figures in ``runs/signoff.csv`` come from this run.

Two make calls on the run's build folder with other thread counts rebuilt its floorplan,
placement and clock-tree databases after the clock tree had been read by global route. The
first rebuild at 8 threads repeated placement bit for bit (the clock-tree stage's input hash
equalled the one taken before global routing). A second one, on a loaded machine, did not, and
we stopped it. So the placement and clock-tree databases left in the run folder are not those of
the routed design, and only the losses from global route on are measured on this run. Global
route, detailed route, the final database, GDS and sign-off were not touched.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Instances
   * - Placement
     - +7.1
     - 0
     - (ideal clocks)
     - 116,207
   * - Clock tree
     - +3.0
     - 0
     - +4.7
     - 126,933
   * - Global route
     - -38.5
     - -1.38
     - -9.7
     - 127,975
   * - Final, kit extraction (flow)
     - -160.6
     - -1.55
     - -8.8
     - 127,975 and fill

Global routing had no overflow. Detailed routing took 62 minutes on 12 threads with a peak of
47.1 GB, and ended with 3 violations (FP-8) after 914,482 um of wire and 1,356,317 vias.
No pin was off its tracks (FP-6 fixed) and no path was missing.

Sign-off
--------

``SIGNOFF FAIL``: 21 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, crossings, placement, macros, grid, power, lvs, corners, parasitics, sdc, constrained,
exceptions, goals); structure, routing, ir, drc, slack, clocks and electrical failed.

.. code-block:: text

   fail setup/func/SS: -0.16065 ns, u_solver.c_addr[0]$_DFF_P_/QN to u_solver.u_cmac.s3_c_im[19]$_SDFF_PN0_/D; 62 of 35439 endpoints miss
   fail hold/func/FF: -0.011182 ns, u_accumulator.g_slice[3].u_slice.g_held[2].held[32]$_DFF_P_/QN to ...u_memory.wdata_q[160]$_DFF_P_/D; 24 endpoints
   fail drop/VSS: 4.3963 % (at most 2.5), 30.8 mV at delaybuf_6_clk (206.982, 205.2)
   fail rule/M6.W.2: 575 of 'Max. vertical width of M6 : 640nm'
   fail rules/Metal_Spacing/M4: 3 (stacked accumulator memories, rd_out[0])
   fail slew/func/SS: 429 pins over; worst u_obs_reset.u_sync_second/SETN 20.02 ns (at most 0.32)
   fail slew/func/TT (clocks): 83.069 ps (at most 60); 61 of 16479 pins over
   fail unread_input: paddr[0], paddr[1], pprot[0], pprot[1], pprot[2]

Power is 160.5 mW on the bench's workload. The clock reaches the registers of ``clk`` between
340.4 and 487.3 ps (mean 401.5 ps) at SS.

The worst setup path is the solver's operand select. A BUFx10 drives 40 multiplexers, and the
branch to one of them alone takes 244 ps at extraction, where global route estimated the whole
path at -22.1 ps. The same long M2 and M3 wires leave about 420 pins just over the 320 ps slew
limit (FP-11). The 9 pins over 0.5 ns are the reset synchronizers' constant inputs, which hang
on the block's only tie-high cell, whose net of 266 pins spans the die (FP-12). Hold misses on the accumulator's macro-write registers, fed from registers behind
the clock gates that the tree builder clocks about 35 ps earlier (FP-3). VSS drop peaks at the
north edge, 47 um from the last VSS bump row (FP-9). The M6 markers are the power via stacks'
landings (FP-10), now limited to seven cut rows. The unread APB inputs are listed with their
reason since.

Hold delay cells in front of the macros, per macro group (DR-8):

.. code-block:: text

   unit             macro                hold_buffers
   u_accumulator    fakeram7_64x256      929
   u_accumulator    fakeram_256x64       7
   u_capture        fakeram_256x128      121
   u_capture        fakeregfile_64x64    7
   u_fft            fakeram7_128x64      120
   u_fft            fakeram7_64x28       8
   u_solver         fakeram_256x64       72
   total                                 1264

Requirement 5
-------------

``make rc-fit`` wrote ``flow/precorrector/rc_fit.tcl`` from this run's extraction. Compared with
the same extraction, every layer's capacitance agrees within 0.1%, as it must on the run the fit
comes from. Setup slack does not: 747 of the 1,000 worst endpoints differ by more than 15 ps,
1.8 ps on average, 129.4 ps at most (the solver endpoint above).

Requirement 6 and own checks
----------------------------

The loss of setup slack from global route to extraction is 53.8 ps at the 95th percentile over
the 1,000 worst endpoints (138.5 ps at most), so the global-route margin is now 55 ps.

.. code-block:: text

   boundary        endpoints   all_p95_ps worst_p95_ps worst_max_ps  margin_ps
   groute-final        35623         26.7         53.8        138.5       55.0

The project's own checks pass on the final database and netlist: utilization 57.20% (limit 70%),
SLVT 0.67% of cells, clock slew and insertion read at SS and FF in both modes (the SDC sets no
clock slew limit), the four-state reset simulation, and the scan shift simulation of all 30
chains of the routed netlist.

Not run
-------

A repair after detailed routing on the extracted design was tried on a copy of the routed
database and stopped with RSZ-0074 in setup repair, with buffering and cloning turned off too,
so it is not part of the flow.
The grid with seven cut rows, the RC fit and the stage margins in repair come after this run and
have been run only through the clock tree (margins) or the floorplan (grid).
