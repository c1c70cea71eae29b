Run r12: the pre-freeze RTL from a clean clone
==============================================

We cloned commit e88610f into an empty folder and ran ``make groute THREADS=8`` there.
Synthesis, floorplan, placement and the clock tree reproduced run r11 to the last digit (placed
HPWL 759,445.3 um before and 749,250.4 um after detailed placement, clock-tree WNS +2.4 ps, hold
+5.2 ps, 127,573 instances), so the flow repeats exactly from committed files at a fixed thread
count.

Global route was started twice.
The first attempt was stopped by mistake after pin access.
The second, with the hold passes bounded (commit 37ca995), repeated r11's setup repair from
-372.6 ps to the same end and was stopped in hold repair at pass 70, once run r13 with the frozen
RTL had caught up with it and showed the accumulator read path gone.
Nothing of r12 past the clock tree is used for the figures.
