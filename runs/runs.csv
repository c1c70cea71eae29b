run,rtl,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,instances,core_um,record
r01,stand-ins for all units,floorplan,,,,,,12012.5,94760,294.84 x 196.56,r01_power_grid.rst
r02,"filter, FFT, accumulator, APB, control; stand-ins for capture, solver, refit",place,1.8,0.0,-14.3,,,9804.8,80845,282.96 x 188.73,r02_floorplan_check.rst
r03,as r02,place,0.8,0.0,-14.6,,,9804.8,80765,282.96 x 188.73,r03_keepout_rail.rst
r04,"stand-ins for solver, refit",place,-66.7,-268.1,-15.0,,,10442.9,86019,286.20 x 190.89,r04_accumulator_read.rst
r05,full RTL,place,7.8,0.0,-14.8,,,14064.5,115824,305.21 x 203.58,r06_full_rtl.rst
r06,full RTL,place,-15.8,-594.7,-14.9,,,14048.5,115523,305.21 x 203.58,r06_full_rtl.rst
r07,full RTL,place,-20.1,-20.1,-14.9,,,14056.1,115610,305.21 x 203.58,r07_trial.rst
r08,full RTL (clean checkout),place,7.4,0.0,-14.9,,,14056.1,115544,305.21 x 203.58,r08_ci.rst
r09,full RTL (clean checkout),cts,-0.0,-0.0,4.6,,,14056.1,127011,305.21 x 203.58,r09_clock_tree.rst
r10,full RTL (clean checkout),cts,-0.9,-0.9,-9.5,,,14056.1,127103,305.21 x 203.58,r10_macro_clocks.rst
r11,full RTL (loader fix),groute (stopped in hold repair),-80.2,-80.2,-81.6,0,,14074.0,127573,305.21 x 203.58,r11_first_route.rst
r12,full RTL (loader fix; clean clone of e88610f),groute (stopped; superseded by r13),,,,,,14074.0,127573,305.21 x 203.58,r12_clean_clone.rst
r13,frozen RTL (clean clone of 25f805f),route (stopped: DRT-0255 at a macro pin),-53.8,-2373.8,-10.2,0,,14235.6,129035,305.21 x 203.58,r13_frozen_rtl.rst
r14,frozen RTL; core straps 5 um clear of macros (taken back: PSM-0069),groute (setup repair at -98.1 ps when stopped),,,,0,,14235.6,127695,305.21 x 203.58,r14_grid_halo.rst
r15,frozen RTL (clone of 1e37f8f; final and views from 90feba9),signoff (whole run: FAIL),-160.6,-1555.0,-11.2,0,578,14235.6,127975,305.21 x 203.58,r15_first_gds.rst
r16,frozen RTL; RC fit and stage margins (clone of 4b1ad79),groute,+19.4,0.0,+2.3,0,,14235.6,128407,305.21 x 203.58,r16_rc_fit.rst
r17,frozen RTL; tree without obstruction handling and slew margin (clone of 49461c4),route (sign-off stopped for the ECO),-38.6,-137.2,-25.8,1 gcell in the first global route,,14235.6,129026,305.21 x 203.58,r17_eco.rst
r17e,frozen RTL; r17 routed database with the timing ECO (clone of daff592),signoff (whole run: FAIL),-34.8,-94.0,-6.1,1 gcell in the ECO global route,0,14235.6,129349,305.21 x 203.58,r17_eco.rst
r18,"frozen RTL; M5 straps at 5 um, macro grid halo 0.5 um, fanout limit 32, ECO margins (clone of dec8bc3; ECO at 983fa83)",signoff (whole run: FAIL on port skew only),+22.4,0.0,+3.4,none at global route; allowed in the ECO incremental route,0,14235.6,130157,305.21 x 203.58,r18_grid_fanout.rst
r19,frozen RTL; clean clone of b729bd0 through every stage; ECO port-register clock delays and new global routes of every net (ECO at 12146d8),signoff (whole run: FAIL on slew only),+21.3,0.0,+0.85,none at global route; allowed in the ECO global route,0,14235.6,130140,305.21 x 203.58,r19_clean_clone.rst
r20,frozen RTL; run r19's placed database; SRAM clock pins joined to their enable registers' leaf nets (ac72a25),groute (stopped in detailed route),+15.5,0.0,-10.7,not recorded,,14235.6,129113,305.21 x 203.58,r20_leaf_join.rst
r21,frozen RTL; run r19's build through detailed route; ECO slew repair on its own global routes (156b2ba),signoff (whole run: PASS),+32.7,0.0,+0.57,none at global route; allowed in the ECO global route,0,14235.6,130195,305.21 x 203.58,r21_eco_slew.rst
r22,"frozen RTL; run r21's build folder, every stage from the floorplan on at 9341eea (SRAM clock pins on their nearest register leaves, 55 ps macro hold check); final stage and sign-off again at 4adaeb3 (r22b, hold repair by leaf buffer swaps)",signoff (whole run: PASS),+17.4,0.0,+1.8,none at global route; allowed in the ECO global route,0,14235.6,129569,305.21 x 203.58,r22_sram_leaves.rst
r27,"frozen RTL; clean clone of 36ea51d (RVT libraries, SRAM joins of CK-1 and CK-3, final-stage hold repair, 8 routing threads, RC fit from layer totals); r27rep repeated placement, clock tree and global route",route (ECO not run),+22.7,0.0,-7.1,none at global route,0,14235.6,128306,305.21 x 203.58,r27_clean_route.rst
r28,frozen RTL; clean clone of 12f08f5 (RC fit over the worst paths); tree estimated with the fitted M5,cts (stopped in global route),-29.0,-2118.7,+4.5,,,14235.6,129172,305.21 x 203.58,r27_clean_route.rst
r29,frozen RTL; clean clone of b95b58e (RC fit over the worst paths; tree estimated with M5's layer totals),groute,+4.1,0.0,-29.0,none at global route,,14235.6,129347,305.21 x 203.58,r27_clean_route.rst
r30,"frozen RTL; make signoff in a clean clone of edf39c0 with an empty build folder, pulled to 4f21e84 (views only) during global route; every stage, ECO, final stage, views and the whole sign-off run",signoff (whole run: FAIL on electrical),+3.0,0.0,+2.3,none at global route; allowed in the ECO global route,0,14235.6,129542,305.21 x 203.58,r30_clean_checkout.rst
r31,"frozen RTL; r30's clone and build folder pulled to c96e18e (ECO slew margin 25%, setup margin 50 ps); make signoff ran the ECO, final stage, views, the whole sign-off run and the own checks; stages up to detailed route are r30's",signoff (whole run: PASS),+17.0,0.0,+1.8,none at global route; allowed in the ECO global route,0,14235.6,129653,305.21 x 203.58,r31_eco_margins.rst
r33,"frozen RTL; make signoff in a clean clone of cf5b6a0, pulled to 071d125 before the ECO; stopped in the ECO's route when its machine was shut down",eco (stopped),+9.0 (extracted at detailed route),,-8.9 (extracted at detailed route),none at global route,,14235.6,128283,305.21 x 203.58,r33_clean_checkout.rst
r34,"frozen RTL; make signoff in a clean clone of 071d125 with an empty build folder, pulled to 4ad0cd6 (final-stage setup swaps) after the ECO; every stage, ECO, final stage, views, the whole sign-off run and the own checks",signoff (whole run: PASS),+11.8,0.0,+6.2,none at global route; allowed in the ECO global route,0,14235.6,129671,305.21 x 203.58,r34_clean_checkout.rst
r35,"a69a57c (refit overlap, toggle clear); make signoff in a clean clone with an empty build folder; every stage, views, the whole sign-off run and the own checks","signoff (whole run: FAIL, electrical and slack)",+29.2,0.0,"-18.7 (sign-off, scan_in[0] at SS; flow +5.9)",none at global route; allowed in the ECO global route,0,17197.9 (final),130409,305.21 x 203.58,r35_clean_checkout.rst
r36,"a69a57c; run r35's databases up to the timing ECO, then make signoff in r35's clone pulled to ddedc10: post-route patch (port buffer, slew, hold at port paths, route of every net along kept global routes), final stage, views, the whole sign-off run and the own checks",signoff (whole run: PASS),+22.0,0.0,+5.6,none at global route (r35); allowed in the ECO and patch global routes,0,17201.7 (final),130448,305.21 x 203.58,r36_patch.rst
r37,"a69a57c; run r35's databases up to the timing ECO, then make signoff in r35's clone pulled to db87b15: post-route patch with a new global route of every net, final stage, views, the whole sign-off run and the own checks","signoff (whole run: FAIL, routing: one M3 corner spacing)",+23.7,0.0,+0.9,none at global route (r35); allowed in the ECO and patch global routes,1 (sign-off routing check),17202 (final),130448,305.21 x 203.58,r37_guides.rst
r38,"a69a57c; run r35's databases up to the timing ECO and run r37's patch database, then make signoff in r35's clone pulled to 6f941c9: routing mend of the two nets of r37's corner spacing, final stage with hold path swaps in rounds, views, the whole sign-off run and the own checks",signoff (whole run: PASS),+23.8,0.0,+1.5,none at global route (r35); allowed in the ECO and patch global routes,0,17201.7 (final),130448,305.21 x 203.58,r38_mend.rst
