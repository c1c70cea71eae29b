Run r22: SRAMs on the register tree, signed off
===============================================

Up to run r21 the tree builder put the 22 SRAM clock pins on a macro branch of their own. There
they took about 1,290 hold buffers and read up to 186.0 ps of clock slew at SS (FP-19, FP-22).
Commit 9341eea takes each SRAM clock pin off its net while the tree is built and joins it afterwards
to the register leaf of its own clock whose buffer stands nearest, with a ``BUFx8`` beside a pin
more than 25 um from that buffer. The same commit derates the macros' setup and hold checks by 10%,
as their delays already were, so an SRAM input is held to 55 ps of hold (CJ-9).

We copied run r21's build folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
9341eea. The constraints are an input of the floorplan and placement stages, so both ran again.
Placement came out as in r21 (HPWL 716,034.7 um against 716,034.8 um), and every stage from the
clock tree on is new. After the ECO, hold read -1.0 ps at FF, so we stopped the first sign-off run
and added a hold repair to the final stage (commit 4adaeb3, FP-23). We then ran the final stage and
sign-off again on a copy of the same build (r22b below). Every figure after the ECO is from r22b.

Clock tree
----------

.. code-block:: text

   cts: 22 macro clock pins joined to their nearest register leaves, 2 of them through a buffer
   [INFO RSZ-0046] Found 6760 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1078 hold buffers.

The joined pins stand 2.8 to 23.8 um from their leaf buffers. The two ``rclk`` pins of capture
bank 1 stand 37.4 and 39.1 um away and got a ``BUFx8`` each (``cts_macro_clocks.rpt``). After the
stage's repair, with placement parasitics, setup is +15.2 ps and hold +6.5 ps, over 126,998
instances. 929 hold buffers stand in front of the macros. The trial on r21's placement, with the
50 ps check, gave 604. The review of the change (CK-1 to CK-11) worked this database.

Routing and ECO
---------------

Global route took 32 minutes and ended with no overflow, at setup +4.3 ps and hold -7.3 ps. Detailed
route took 65 minutes on 12 threads and ended with no violations: 888,960 um of wire, 1,332,682
vias, 46.3 GB at peak. The timing ECO took about 85 minutes and peaked at 47.7 GB.

.. code-block:: text

   eco: 3 buffers delay the clock of early port registers
   [INFO RSZ-0038] Inserted 43 buffers in 23 nets.
   [INFO RSZ-0038] Inserted 9 buffers in 11 nets.
   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   [INFO RSZ-0046] Found 966 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's hold repair on the first routes reached +7.0 ps against its 12 ps margin. Its own route
then took that back, and its extraction read setup +17.4 ps and hold -1.0 ps at FF, at
``u_accumulator.g_slice[0].u_slice.u_memory.u_macro/wd_in[171]``. That SRAM is clocked 55.6 ps
after its write-data register. Five endpoints held by less than 2 ps.

Final stage
-----------

Commit 4adaeb3 makes each endpoint under 2 ps clocked earlier. The leaf buffer of its capture clock
is swapped from LVT to SLVT, which moves no wire, and a swap stays only where the endpoint gains,
the worst hold is no worse and setup stays above 15 ps. On r22's ECO database, with the ECO's
extraction, two rounds swapped five ``BUFx24`` leaf buffers.

.. code-block:: text

   u_accumulator.g_slice[0].u_slice.u_memory.u_macro/wd_in[171]: -1.0 -> 1.8 ps by clkbuf_leaf_686_clk_regs
   u_solver.file_im[12][3]$_DFFE_PP_/SI: -0.2 -> 3.0 ps by clkbuf_leaf_366_clk_regs
   u_fft.u_mem_a.u_macro/addr_in[3]: 1.0 -> 4.0 ps by clkbuf_leaf_409_clk_regs
   u_solver.file_im[6][1]$_DFFE_PP_/SI: 1.2 -> 4.3 ps by clkbuf_leaf_368_clk_regs
   u_solver.file_im[14][1]$_DFFE_PP_/SI: 1.9 -> 5.1 ps by clkbuf_leaf_341_clk_regs
   final: 1 endpoints hold by less than 2.0 ps after the clock buffer swaps
   final: 0 pins over 320 ps of slew after the threshold-voltage swaps

Setup stayed at +17.4 ps. The one endpoint left under 2 ps is the first, whose leaf buffer is
already SLVT.

Sign-off
--------

``signoff run`` ran whole in both modes at every corner and ends in **SIGNOFF PASS**: 28 checks
pass, and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (macro branch)
     - r22b (register tree)
   * - Setup at SS, extracted (ps)
     - +32.7
     - +17.4 (``u_solver.read_a[3]`` to ``u_solver.u_cmac.in_a_re[16]``)
   * - Hold at FF / TT / SS (ps)
     - +0.57 / +9.1 / +11.7
     - +1.8 / +11.2 / +20.0
   * - Worst hold endpoint at FF
     - ``u_fft.u_twiddles.u_macro/addr_in[5]``, 50 ps check
     - ``u_accumulator.g_slice[0].u_slice.u_memory.u_macro/wd_in[171]``, 55 ps check
   * - Hold buffers in front of the macros (DR-8)
     - 1,290
     - 931, 613 of them at the accumulator memories
   * - Worst slew at SS (ps, limit 320)
     - 310.2
     - 309.3
   * - Clock slew at TT, register clock pins (ps, limit 60)
     - 30.4
     - 53.4 (``u_capture.u_stream.second_sample[9]``)
   * - SRAM clock pins, worst slew at SS (ps)
     - 186.0
     - 55.0 (``u_capture.u_bank1_high.u_macro/wclk``)
   * - Port skew of ``clk`` / ``obs_clk`` at SS (ps, limit 50)
     - 32.0 / 7.5
     - 26.9 / 12.9
   * - Clock skew (ps)
     - 104.3
     - 108.7
   * - IR drop VDD / VSS
     - 2.44% / 2.34%
     - 2.44% / 2.33%
   * - Power (mW), of it clock network
     - 160.4, 19.6
     - 159.9, 19.1
   * - Instances after the ECO
     - 130,195
     - 129,569
   * - Wire (um)
     - 894,580
     - 889,962

The register with the worst clock slew, at 53.4 ps at TT, shares its leaf with the read clock of
capture bank 0. That leaf carries 25 fF more since the join (CK-3). DRC, routing rules, LVS,
equivalence, the gate-level and RTL benches, coverage, mutants, crossings, grid, macros, placement,
power, constraints and SDC pass as in r21. ``runs/signoff.csv`` holds this run's figures (written
with ``SIGNOFF_FLAGS=--record``).

Project checks
--------------

- Utilization 52.40% at the start and 57.35% final. SLVT is 1,861 of 122,488 cells (1.52%), up from
  0.80%, mostly from the repair after the tree. The four-state reset simulation passes on the
  synthesized and routed netlists, and the scan shift simulation of all 30 chains of the routed
  netlist passes (646 shift clocks).
- The clock network report reads at most 60.0 ps at a register clock pin at SS
  (``u_capture.u_stream.second_sample[9]``) and 47.7 ps at a ``clk`` SRAM clock pin. The constraints
  set no clock-path slew limit, so nothing is checked against a limit there.
- Requirement 5 (``make check-rc``) fails as before. Each layer's capacitance is within 4.8% of the
  extraction (M7 -4.8%, M5 -2.8%), but 661 of the 1,000 worst endpoints differ by more than 15 ps,
  at most 82.2 ps (``u_solver.u_cmac.in_a_re[11]``), -0.6 ps on average (FP-18).
  ``make signoff`` therefore exits with an error although the sign-off command passes.
- Requirement 6 (``make check-margins``) passes on r22's own stages. The margins are 140 ps against
  a loss of 88.5 ps from placement, 70 against 49.2 from the clock tree, and 75 against 47.0 from
  global route.

Not run here: a clean-clone rebuild of this commit (r22 rebuilt every stage from the floorplan on,
but synthesis and the technology set-up were r19's, whose inputs are unchanged), a second detailed
route to see how much hold varies between routes on 12 threads.

The review's script, run outside the flow on the final database with its extraction, reads the two
buffered read clocks of capture bank 1 58.1 and 62.5 ps later than their input registers at SS,
where the other SRAM clock pins run 6.5 to 29.0 ps late. Their inputs keep 21.2 and 18.1 ps of hold
at FF (CK-1).
