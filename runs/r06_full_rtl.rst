Run r05 and r06: first placements of the full RTL
=================================================

From r05 on every unit is its own RTL and no stand-in remains.
The outline is 305.21 x 203.58 um (52.07% by the plan's count), and 16,025 flops are stitched into
30 chains: 28 in clk of up to 565 flops, 118 flops in the obs_clk chain and 98 in the pclk chain.
The top's SCAN_CHAINS default is now 30, and the flow reads TAPS and SCAN_CHAINS from the top
unless make is given others.
Placement takes about 19 minutes at 8 threads, most of it in timing-driven global placement.

r05 met timing in the flow's mode (WNS +7.8 ps).
r06, on the RTL of an hour later, missed by 15.8 ps, but every failing endpoint was a scan enable:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_accumulator.u_mac.product_re[5]$_DFF_P_
                             -15.8   slack (VIOLATED)

The flow leaves scan_en and test_mode free so that shift paths get hold repair, and their 400 ps
input budget then makes a 16,000-flop enable tree close in one core cycle, which no mode needs.
In the flow's reading of the functional constraints they now get ten core cycles (the 10 ns shift
period). Sign-off holds both pins constant in each mode and never sees that exception.
The worst functional path of r06 had 140.1 ps of slack (``corr_threshold[7]`` from ``reg_wdata``).

The checks of r05 found three faults in the flow, all fixed:

- In shift mode check_setup listed 4,622 unconstrained endpoints, all behind clock gates. OpenSTA
  passes no clock through an ICG whose SE is held at 1 (sign-off times them), so the placed check
  now holds the scan enable at the flops instead of at the port.
- The chain trace followed one branch of a buffered scan net and lost chains 9 and 24 to 26. It now
  searches every buffer branch.
- Snapping the east capture macros to the site grid left them 0.06 um off the core edge, and the
  twiddles under the FFT working macro left a 2.09 um sliver against the solution. Flush macros are
  no longer snapped, and the twiddles are flush with the FFT macro's back.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Cell area, synthesis (um2)
     - 14,064.5
     - 14,048.5
   * - Instances after placement
     - 115,824
     - 115,523
   * - WNS, flow mode, SS (ps)
     - +7.8
     - -15.8 (scan enable only)
   * - TNS (ps)
     - 0
     - -594.7
   * - Hold WNS before the clock tree (ps)
     - -14.8
     - -14.9
   * - SLVT cells
     - 31
     - 50

The early sign-off run on r06 gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passing in both modes. It ran with a design description written for the purpose, since the
project has none yet. Static IR drop, the clock tree and routing were not run.
