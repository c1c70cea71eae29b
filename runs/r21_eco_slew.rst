Run r21: ECO slew repair on its own global routes, signed off
=============================================================

Run r19 ended in SIGNOFF FAIL on slew alone: 12 pins over 320 ps at SS on three long LVT-driven
nets (FP-21). Its ECO repairs slew on the extraction of the first routes, but then gives every net
a new global route, and some long nets took lower layers than before. For the 15-load net of
``place7849`` the guides on M5 and M6 went from 11 to 5 and those on M3 from 28 to 39, and the
32-load net of ``place10584`` kept one of its six M4 guides and lost its M5 guide. These pins read 162 to
250 ps on the first routes and 320 to 340 ps after the ECO.

Commit b8baade repairs slew on the estimates of the ECO's own global routes first, with the global
route stage's 20% margin, and then on the extraction as before. On run r19's routed database this
step alone brought the pins over 256 ps on the new routes' estimates from 127 to 2, and
``place8005/A`` from 305 to 31 ps, and the extraction's repair after it ended as in r19.

We copied run r19's build folder, emptied the pending list (commit 156b2ba) and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The content stamps of synthesis, floorplan,
placement, clock tree, global route and detailed route matched, so only the ECO and the stages after
it ran again, on r19's routed database.

ECO
---

.. code-block:: text

   eco: 5 buffers delay the clock of early port registers
   eco: wires of 123890 nets cleared before the global route
   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 55 buffers in 31 nets.
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 16 nets.
   [INFO RSZ-0046] Found 832 endpoints with hold violations.
   eco: 930 instances added, resized or moved; 1843 nets, 0 of them had wires
   [INFO DRT-0199]   Number of violations = 0.

The first slew repair is the new one, on the global routes; the second is the repair on the first
routes' extraction. Reading that extraction again warns (STA-1651) for each load that the first
repair moved to a new buffer, since the SPEF still lists it on its old net. The ECO took 75
minutes, its detailed route 58 minutes on 12 threads (peak 47.7 GB), and ended with no violations:
894,580 um of wire and 1,347,105 vias.

The final stage swapped one driver whose pin read over 310 ps on the ECO's extraction
(``place10584``, BUFx5 from LVT to SLVT, for ``_154393_/B``) and left no pin over 320 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r21
   * - Setup WNS at SS, extracted (ps)
     - +21.3
     - +32.7
   * - Hold WNS at FF, extracted (ps)
     - +0.85
     - +0.57
   * - Pins over 320 ps at SS / TT / FF
     - 12 / 2 / 1
     - 0 / 0 / 0 (worst 310.2 ps at SS)
   * - Instances after the ECO
     - 130,140
     - 130,195
   * - Wire (um)
     - 894,638
     - 894,580

Sign-off
--------

``signoff run`` ran whole in both modes at every corner and ends in **SIGNOFF PASS**: 28 checks
pass; ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply.
Figures from the run's report:

- ``slack``: setup +32.7 ps at SS (``u_solver.c_addr[4]`` to ``u_solver.u_cmac.s3_c_im[18]``),
  +184.1 ps at TT, +239.5 ps at FF; hold +0.57 ps at FF, at an SRAM input
  (``u_fft.u_twiddles.addr_q[5]`` to ``u_fft.u_twiddles.u_macro/addr_in[5]``), +9.1 ps at TT and
  +11.7 ps at SS. The shift mode reads the same hold.
- ``electrical``: no pin over 320 ps, worst ``_154536_/A1`` at 310.2 ps at SS, 300.7 ps at TT
  and 304.9 ps at FF; worst capacitance 15.4 fF against 23.0 fF.
- ``clocks``: port skew of ``clk`` 32.0 ps at SS, 26.4 ps at TT and 27.0 ps at FF against 50 ps;
  ``obs_clk`` at most 7.5 ps; clock slew at TT 30.4 ps over the 16,479 register clock pins;
  clock skew 104.3 ps.
- ``ir``: VDD 2.44% (17.1 mV, at ``u_capture.u_bank1_low.u_macro``) and VSS 2.34% (16.3 mV, at
  ``u_fft.u_twiddles.u_macro``) against 2.5%.
- ``power``: 160.4 mW on the bench's workload at TT, 19.6 mW of it in the clock network.
- ``drc``, ``routing``, ``lvs``, ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
  ``crossings``, ``grid``, ``macros``, ``placement``, ``constrained``, ``sdc``, ``exceptions``,
  ``corners`` and ``parasitics`` pass as in r19.

``runs/signoff.csv`` holds this run's figures (written with ``SIGNOFF_FLAGS=--record``).

Project checks
--------------

- Utilization 52.40% at the start and 57.48% final; SLVT 991 of 123,114 cells (0.80%); the
  four-state reset simulation on the synthesized and routed netlists; the scan shift simulation of
  all 30 chains of the routed netlist (646 shift clocks). All pass.
- The clock network report (both modes, SS and FF) reads at most 37.0 ps at a register clock pin
  at SS, but 186.0 ps at an SRAM clock pin (``u_capture.u_bank0_high.u_macro/rclk``) and 164.3 ps
  at the input of the root buffer of ``clk``. The constraints set no clock-path slew limit, so
  nothing fails there; sign-off's clock slew reads register clock pins only (FP-22).
- Requirement 5 (``make check-rc``) fails as before: each layer's capacitance is within 2.6% of
  the extraction, but 618 of the 1,000 worst endpoints differ by more than 15 ps, at most 82.9 ps
  (FP-18). ``make signoff`` therefore exits with an error although the sign-off command passes.
- Requirement 6 (``make check-margins``) passes with r19's figures, since the stages before the ECO
  are r19's: 84.8 ps against 140, 23.6 against 70 and 45.0 against 75.

Not run here: the clean-clone rebuild of the stages before the ECO (r19 built them from an empty
folder at the same content), and a second detailed route to see how much the ECO's route varies on
12 threads.
