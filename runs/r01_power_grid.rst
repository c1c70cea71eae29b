Run r01: power grid on M1, M2, M8 and M9
========================================

The first floorplan ran on stand-in units for all eight units, synthesized at 12,012 um2 of cells
(94,760 instances) with the 18 macros at 16,150 um2.
The outline came out at 294.84 x 196.56 um, and macro and pin placement, the keep-out and the taps
went through.
The grid, built as planned with M1 and M2 rails joined straight to the M9 straps, stopped in pdngen:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 97.4610) - (258.0120, 122.0310) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (219.9420, 2.1510) - (238.0140, 67.2210) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen does not drop a via stack from M9 to the M2 rails, so every stretch of rail counts as an
unconnected channel.
We added thin M5 straps (0.12 um, one per rail every 10 um under the M9 pitch) that carry the rails
up to M8, and the M8 straps join M9 with a cut pitch of 0.114 um.
They take about 2% of the M5 tracks.
The grid then built without errors.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen
     - Layers
   * - M1, M2 rails to M9 straps, M8 straps
     - PDN-0179, stopped
     - M1, M2, M8, M9
   * - M1, M2 rails, M5 ladder, M8 and M9 straps
     - built
     - M1, M2, M5, M8, M9

pdngen places a strap's centre at the offset, and the first strap is VSS unless the grid starts with
POWER, so the strap positions were set from a dump of the built grid.
VDD straps on M9 now lie on multiples of 10 um and VSS straps 5 um further, as the bump plan needs.
Static IR drop was not measured, since there is no routed database yet.
