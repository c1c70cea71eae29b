Run r11: first global route
===========================

We took the full RTL (the loader fix of commit 6bdce38) through the new stages of the flow in the
working tree, with 8 threads, to find what the route stages need before a run from a clean
checkout.
Stages up to the clock tree were repeated in run r12 from a clean clone and gave the same figures
to the last digit, so the flow repeats exactly at a fixed thread count.

Test-pin budget
---------------

The first placement attempt timed ``scan_en`` and ``test_mode`` as core inputs at a 400 ps budget
and stalled in repair with 1,710 scan-enable endpoints 17.6 ps short:

.. code-block:: text

   750* | 4 | 72 | 3 | 0 | 0 | +0.0% | -17.587 | -9033.5 | -4700.3 | 1710 | u_solver.emit_re\[7\]$_DFF_P_/SE

Both pins are static in functional operation, and the flow only times them to repair hold on the
shift paths. We stopped the run and gave them a 100 ps budget in the flow's reading (sign-off holds
them by case analysis), and no exception is left on them.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - Setup WNS, SS (ps)
     - +76.6
     - +2.4
   * - Hold WNS, SS (ps)
     - -15.0
     - +5.2
   * - Instances
     - 115,893
     - 127,573
   * - Hold delay cells (HB4xp67)
     -
     - 9,547

The hold delay cells in front of the macros, counted per macro group by the stage report (DR-8):

.. code-block:: text

   unit             macro                hold_buffers
   u_accumulator    fakeram7_64x256      971
   u_accumulator    fakeram_256x64       8
   u_capture        fakeram_256x128      114
   u_capture        fakeregfile_64x64    0
   u_fft            fakeram7_128x64      143
   u_fft            fakeram7_64x28       8
   u_solver         fakeram_256x64       69
   total                                 1313

Clock arrival at the register clock pins on placement parasitics (ps), by group:

.. code-block:: text

   other      n= 11247 mean=  553.7 min=   81.1 max=  696.6
   held       n=  1235 mean=  528.1 min=  455.3 max=  661.9
   correlate  n=  1076 mean=  497.1 min=  469.3 max=  694.1
   fft        n=   763 mean=  524.2 min=  502.1 max=  612.0
   filter     n=  1724 mean=  550.5 min=  533.5 max=  566.2

The gated groups are balanced on average, but the register tree is nine buffers deep with leaf
buffers of up to 188 ps, so registers of one clock spread over about 240 ps.
Two tries on the tree changed nothing worth keeping: ``-balance_levels`` is obsolete in this tool
version (CTS-0132, identical result), and sink clusters of 12 within 25 um gave the same spread.

Global route
------------

Pin access took 7 min 20 s and global routing about 18 minutes, without overflow.
Setup repair on global-route parasitics left one endpoint failing, the accumulator's read
register again:

.. code-block:: text

   final | 17 | 366 | 66 | 2 | 22 | +0.0% | -80.177 | -9572.4 | -80.2 | 1 | acc_rd_data\[4\]$_DFF_P_/D

Hold repair started at -125.9 ps and -21.0 ns TNS on 1,352 endpoints, mostly scan inputs and the
macro input registers of the accumulator slices.
It took about three seconds a pass; TNS fell to -0.18 ns in 540 passes and then stayed, with one
scan input at -81.6 ps (``u_accumulator.g_slice[3].u_slice.stored[237]/SI``).
We stopped the run there and bounded the hold passes at 600 in the flow, which run r12 uses.

Consequences
------------

- The accumulator read select needs a register stage inside each slice, before the seven-way OR
  across the south edge. This is an RTL change with this run as its reason.
- The register tree's depth and spread cost setup margin and thousands of hold cells; the next
  change to the clock is to build the tree to a lower insertion delay.
- Not measured in this run: detailed routing, extraction, DRC, LVS, IR drop.
