Run r03: ground rail at the keep-out edge
=========================================

With the macro gaps fixed, the flow placed the same RTL legally after one more change.
The first detailed placement failed on one buffer that repair had put deep inside the keep-out:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire7149
   [ERROR DPL-0036] Detailed placement failed.

The default reach of 500 sites by 100 rows (27 um) does not get out of a 57 x 63 um keep-out, so
detailed placement now runs with a reach of 2,000 sites by 400 rows.

The placed check then found the first row above the keep-out without ground:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_232_5_6029/VSS at location (259.416um, 64.800um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

That row's VSS rail lies on the keep-out's top edge, inside the M1 to M7 routing blockage, so
pdngen cut it over the whole width of the keep-out.
The routing blockage now stops one M2 track (0.045 um) short of the top edge, while the placement
blockage still covers the whole keep-out, and the floorplan check allows exactly that margin.
The rerun is r04.
