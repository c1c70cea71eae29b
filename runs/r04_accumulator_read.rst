Run r04: accumulator read path
==============================

The capture unit was its own RTL for this run, with stand-ins left only for the solver and refit.
Synthesis gave 10,442.9 um2 of cells, the core came out at 286.20 x 190.89 um, and 12,058 flops
became scan flops.
Placed timing in the flow's mode missed for the first time:

.. code-block:: text

   Startpoint: u_accumulator.g_slice[1].u_slice.select[1]$_SDFF_PP0_
   Endpoint: acc_rd_data[16]$_DFF_P_
        23   46.4  130.4  101.0  491.4 ^ place6112/Y (BUFx5_ASAP7_75t_L)
         1   13.4  136.6  154.8  984.8 v _099313_/Y (OR5x1_ASAP7_75t_L)
                              -66.7   slack (VIOLATED)

The solver's read of one accumulator entry selects among the seven slices, whose working registers
sit in the three south channels and the north row, so the select fans out about 200 um through four
buffers before a three-level AND-OR tree.
The path went to the accumulator's RTL, and the next release no longer showed it (r05).
The flop on the endpoint carries the top-level net name ``acc_rd_data``, so the unit report now lists
such endpoints under ``top`` with their start point.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS, flow mode, SS (ps)
     - +0.8
     - -66.7
   * - TNS (ps)
     - 0
     - -268.1
   * - Instances
     - 80,765
     - 86,019
