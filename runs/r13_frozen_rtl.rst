Run r13: the frozen RTL to layout
=================================

We cloned commit 25f805f (the RTL freeze, with the accumulator's slice read registers) into an
empty folder and ran ``make groute THREADS=8`` and then ``make gds``, detailed routing on 12
threads.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (before the freeze)
     - r13
   * - Synthesized cell area (um2)
     - 14,074.0
     - 14,235.6
   * - Placed setup WNS, SS (ps)
     - +76.6
     - +2.2
   * - Clock-tree setup WNS (ps)
     - +2.4
     - +4.6
   * - Clock-tree hold WNS (ps)
     - +5.2
     - +0.5
   * - Hold buffers at the clock tree
     - 9,547
     - 9,267
   * - Instances after the clock tree
     - 127,573
     - 127,695

The placed worst path moved to the correlator, whose 959 count registers all take the capture bank
select (``cap_bank``).

Global route
------------

No overflow. Setup repair started from -141.1 ps on 348 endpoints, the accumulator read register
no longer among them:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -141.111 | -10738.4 | -12004.0 | 348 | u_solver.u_cmac.in_b_re\[19\
   final | 3 | 1327 | 26 | 1 | 3 | +0.0% | -7.105 | -9523.8 | -26.1 | 7 | u_fft.over_two$_SDFFE_PP0P_/

Hold repair then ran 1,000 passes at about one second each (the pass bound of 600 counts
differently from the log's iterations) and ended at -2.4 ps with 382 buffers, leaving setup worse:

.. code-block:: text

   unit               slack_ps  endpoint                                                 startpoint
   u_capture             -36.2  u_capture.u_correlate.counts[26]$_DFF_P_/D               u_capture.cap_bank$_SDFFE_PP0P_/QN
   u_fft                  -6.6  u_fft.u_butterfly.a_im[14]$_SDFF_PP0_/D                  u_fft.stage[1]$_SDFFE_PP0P_/QN
   u_accumulator         -53.8  u_accumulator.g_slice[0].u_slice.g_held[2].u_gate.u_icg/SE  scan_en
   u_solver              -32.4  u_solver.u_cmac.in_b_im[14]$_SDFF_PP0_/D                 u_solver.read_b[2]$_DFF_P_/QN

The stage report reads WNS -53.8 ps, TNS -2.37 ns and hold -10.2 ps on global-route parasitics.
The worst endpoint is a clock gate's test enable, which only the flow times (sign-off holds
``scan_en`` low in ``func`` and times it at 10 ns in ``shift``); the functional misses are the
correlator's bank select fan-out and the solver's multiply-accumulate operand read.
Hold delay cells in front of the macros, per macro group (DR-8):

.. code-block:: text

   unit             macro                hold_buffers
   u_accumulator    fakeram7_64x256      1185
   u_accumulator    fakeram_256x64       19
   u_capture        fakeram_256x128      122
   u_capture        fakeregfile_64x64    18
   u_fft            fakeram7_128x64      135
   u_fft            fakeram7_64x28       7
   u_solver         fakeram_256x64       73
   total                                 1559

Detailed route
--------------

The first start stopped at once, since this tool version refuses the router's own layer options
(DRT-0509); the layers now come from ``set_routing_layers`` alone.
The second start, on 12 threads, used 32 GB at 20% of the first pass and then stopped:

.. code-block:: text

   Failed to find a path between pin u_capture.u_bank1_high.u_macro/wdata_in[17] and source aps:
   ( 616 397 3 ) (Idx) / ( 283290 159900 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_capture.u_bank0_high.wdata_q\[17\] in
   worker of routeBox ( 279300 159600 ) ( 283290 163590 ).

The register file is mirrored, so its M4 pins face east into the channel at x = 282.9 um.
A core M5 strap of VSS stood at x = 284.94 um, 2 um from that edge, with a via stack down to the M2
rails at every row, and the pins had too little room to leave on M3 and M4 between it and the
macro.
A grid that keeps core straps 5 um clear of every macro edge (commit c3e787e) freed the pin edge
but left VDD rails without a strap, and was taken back (run r14). The fix still to make is a halo
on the pin edges only.

Not reached in this run: detailed routing, fill, GDS, extraction, the RC fit and its comparison,
the stage margins after global route, IR drop, DRC, LVS and the whole sign-off run.
