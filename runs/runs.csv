run,rtl,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,instances,core_um,record
r01,stand-ins for all units,floorplan,,,,,,12012.5,94760,294.84 x 196.56,r01_power_grid.rst
r02,"filter, FFT, accumulator, APB, control; stand-ins for capture, solver, refit",place,1.8,0.0,-14.3,,,9804.8,80845,282.96 x 188.73,r02_floorplan_check.rst
r03,as r02,place,0.8,0.0,-14.6,,,9804.8,80765,282.96 x 188.73,r03_keepout_rail.rst
