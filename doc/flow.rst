ASAP7 flow library
==================

The flow library in ``flow/lib`` takes a block from RTL to GDS, hand-off views and sign-off on the
ASAP7 kit as installed under ``$FLOW_HOME/platforms/asap7``.
It is driven by make and holds no object of any one block: every block keeps its own settings
in a folder of its own, as ``precorrector`` does in ``flow/precorrector``.
A new block copies that folder, the top-level ``Makefile`` and the block-specific scripts listed
below, and rewrites them for its own design.

Stages
------

Each stage reads the database of the stage before it and writes its own under ``build/flow``.
Every OpenROAD stage starts from ``flow/lib/open.tcl``, which reads the kit's LEF and Liberty,
and reads the constraints and the block's RC fit where the stage times the design.
The patch and final stages read the routed extraction before the constraints, since the constraints
choose each port budget's reference register by its clock arrival as they are read: on estimated
clock wires that choice was 33 ps off sign-off's in run r35 (CL-14). The stages up to the timing
ECO still read the constraints first (CL-15).

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Writes
   * - Technology set-up
     - (first stage of ``synth``)
     - ``scripts/tech_setup.tcl``
     - ``tech/tech.tcl``, Liberty unpacked into ``tech/lib``
   * - Synthesis
     - ``synth``
     - ``flow/lib/synth.tcl`` (Yosys)
     - ``synth/DESIGN.v``, ``stat.txt``, ``synchronizers.txt``
   * - Floorplan
     - ``floorplan``
     - ``flow/lib/floorplan.tcl``
     - ``floorplan/floorplan.odb``: outline, keep-out, scan flops, macros, taps, grid, pins
   * - Placement
     - ``place``
     - ``flow/lib/place.tcl``
     - ``place/place.odb``, ``scan_chains.txt``, stage reports
   * - Clock tree
     - ``cts``
     - ``flow/lib/cts.tcl``
     - ``cts/cts.odb``, ``cts_macro_clocks.rpt``, ``cts_skew.rpt``
   * - Global route
     - ``groute``
     - ``flow/lib/groute.tcl``
     - ``route/groute.odb``, congestion reports
   * - Detailed route
     - ``route``
     - ``flow/lib/droute.tcl``
     - ``route/route.odb``, ``route_drc.rpt``
   * - Timing ECO
     - ``eco``
     - ``flow/lib/eco.tcl``
     - ``route/eco.odb``, ``eco_before.spef``, ``eco_after.spef``, ``eco_port_skew.rpt``,
       ``eco_scan_hold.rpt``
   * - Post-route patch
     - ``patch``
     - ``flow/lib/patch.tcl``
     - ``route/patch.odb``, ``patch_after.spef``, ``patch_port_buffers.rpt``,
       ``patch_port_hold.rpt``, ``patch_slow_loads.rpt``, ``patch_touched.rpt``, ``patch_before_electrical.rpt``,
       ``patch_electrical.rpt``, ``patch_port_hold_after.rpt``
   * - Routing mend
     - ``mend``
     - ``flow/lib/mend.tcl``
     - ``route/mend.odb``, ``mend_after.spef``, ``mend_drc.rpt``, ``mend_check.rpt``
   * - Final stage
     - ``final``
     - ``flow/lib/final.tcl``
     - ``final/final.odb``, ``final.def``, ``final.v``, ``final_flow.spef``,
       ``final_setup_swap.rpt``, ``final_hold_swap_N.rpt``, ``final_hold_path_swap_N.rpt``,
       ``final_vt_swap.rpt``
   * - GDS
     - ``gds``
     - KLayout with the flow scripts' ``def2stream.py``
     - ``final/final.gds``
   * - Views
     - ``views``
     - ``flow/lib/views.tcl``
     - ``build/views``: GDS, LEF, netlist, SPEF per corner, Liberty per mode and corner, SDC per
       mode
   * - Sign-off
     - ``signoff``
     - the ``signoff`` command and the project's checks
     - ``build/signoff/DESIGN``, ``build/checks``

The extraction that the sign-off run and the RC checks read (``final/DESIGN_ss.spef``,
``DESIGN_ff.spef`` and ``rc_layers.txt``) is made by ``scripts/rc.mk`` from the final database.
``make ci`` runs the placed design check, ``signoff run --early`` on the placed database and the
floorplan check with its fault target, and ``make signoff`` builds everything and fails unless the
sign-off command ends in SIGNOFF PASS and the project's own checks pass.

The timing ECO and the post-route patch change a routed database and route it again with the
procedures of ``flow/lib/reroute.tcl``: every net loses its wires and gets a new global route
(``start_reroute``), the changes are made with the global router's incremental mode on, the new and
resized cells are legalised with every other cell locked and turned back to its recorded
orientation (``legalise_changes``), the incremental mode gives the changed nets new global routes,
the stage stops if any pin lies off its net's global route (``check_global_routes``), and every net
is routed again in detail. The guides that a routed database keeps are the routes that its later
estimates start from, requirement 5's among them: the detailed router reaches a pin off its guides
without a word, so only the estimate's warning EST-0026 shows such guides (CL-16).

The routing mend (``make mend``) answers a violation that sign-off's routing check finds and the
detailed route did not count. The block's ``mend.tcl`` names the nets; the stage clears their
wires, keeps their global routes and every other net's wires, and runs the detailed router again,
which still works every region in its first pass (CL-2). It stops unless the router counts no
violation and the router's own checker (``drt::check_drc``) finds none in a box around each
named net's global route. ``MEND_CHECK_ONLY=1`` runs that check alone on the stage's input,
which is how the check was seen to fail: on run r37's patch database it finds the corner spacing
that sign-off found there (``runs/r38/mend_check_before.txt``). A net name that the database does
not hold stops the stage, so the list belongs to one layout and is emptied or rewritten for the
next (CL-17).

Block files
-----------

The library sources these files from ``$BLOCK_DIR`` at the stage named.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Holds
   * - ``config.mk``
     - make
     - design name and top parameters, clock period, outline and keep-out, macro channels, scan
       chain length, placement density, fanout limit, route threads, cell GDS files
   * - ``floorplan.tcl``
     - floorplan
     - core outline from the netlist's area or the fixed size, keep-out rows, placement and routing
       blockages
   * - ``macros.tcl``
     - floorplan
     - macro placement by query of master and instance name
   * - ``pdn.tcl``
     - floorplan
     - supply connections, core and macro grids
   * - ``pins.tcl``
     - floorplan, placement
     - pin regions by edge
   * - ``scan.tcl``
     - floorplan, placement, placed design check
     - scan enable port, flops kept off the chains, chains per clock domain
   * - ``clock.tcl``
     - clock tree
     - tree buffers, root buffer, wire RC of the tree, macro clock pins and their reach
   * - ``margins.tcl``
     - placement, clock tree, global route, ``check-margins``
     - setup margin of each stage in ps
   * - ``route.tcl``
     - global route, detailed route, ECO, post-route patch, routing mend
     - layer capacity adjustment, slew and hold margins after global route, router iterations
   * - ``eco.tcl``
     - timing ECO
     - ECO setup, hold and slew margins, port register clock settings, and the hold delay cell
       that the ECO puts in front of each scan input left under the hold margin
       (``eco_scan_hold_cell``, its setup floor and rounds; without ``eco_scan_hold_cell`` the
       step is left out)
   * - ``patch.tcl``
     - post-route patch
     - slew limit and margin of the patch's repair, the buffer for slow loads, the port buffer cell, the hold margin, setup floor,
       delay cell and rounds at paths from input ports, and the most instances that a patch may
       touch
   * - ``mend.tcl``
     - routing mend
     - the nets routed again (``mend_nets``) and the margin of the check around them
       (``mend_check_margin``)
   * - ``final.tcl``
     - final stage
     - threshold-voltage swap limits for setup (``setup_swap_target``, ``setup_swap_hold_floor``),
       hold and slew; the final stage swaps cells on the routed wires, setup first, then hold,
       then slew
   * - ``rc_fit.tcl``
     - every timing stage
     - per-layer R and C fitted to the block's extraction, generated by ``make rc-fit``
   * - ``bumps.tcl``
     - floorplan check
     - feed points of the bump plan for the sign-off configuration
   * - ``damage.tcl``
     - ``check-floorplan-fault``
     - masters of the macros that the damaged copy turns and moves
   * - ``picture_colours.txt``
     - ``make picture``
     - colour of each unit in the layout picture

Outside this folder a block also provides the ``Makefile`` (``BLOCK_DIR``, ``RTL_FILES``,
``SDC_FILES``, ``CHECK_SDC`` and ``UNITS``, the top-level instances that stage reports list),
the constraints by mode in ``constraints/``, its sign-off configuration in ``signoff/``, the macro
list in ``scripts/tech_setup.tcl``, and the targets that ``scripts/check_floorplan.tcl`` holds the
placed design to (utilization, aspect ratio, keep-out, pin sides, macro orientation, chains).

Variables
---------

.. list-table::
   :header-rows: 1

   * - Variable
     - Set in
     - Use
   * - ``DESIGN``, ``TOP_PARAMS``, ``CLOCK_PERIOD_PS``
     - ``config.mk``
     - top module, its parameters for synthesis, the period that ABC maps to
   * - ``CORE_UTILIZATION``, ``ASPECT_RATIO``, ``CORE_WIDTH``, ``CORE_HEIGHT``, ``CORE_MARGIN``,
       ``UTILIZATION_SPAN``
     - ``config.mk``
     - outline: sized from the netlist while both sizes are empty, fixed once they are set
   * - ``KEEPOUT_WIDTH``, ``KEEPOUT_HEIGHT``, ``MACRO_ROW_HALO``, ``MIN_ROW_GAP`` and the
       block's own channel widths
     - ``config.mk``
     - keep-out as a share of the core, macro halos and gaps
   * - ``SCAN_CHAINS``, ``SCAN_MAX_LENGTH``
     - ``config.mk`` (the chain count from the RTL's parameter)
     - chain count and longest chain
   * - ``PLACE_DENSITY``, ``MAX_FANOUT``
     - ``config.mk``
     - global placement density, fanout limit of repair in the flow
   * - ``THREADS``, ``ROUTE_THREADS``
     - ``flow.mk`` (8 and ``THREADS``), ``config.mk`` (``ROUTE_THREADS = 8``), command line
     - threads of every OpenROAD stage, and of the detailed route and ECO
   * - ``CELL_GDS``
     - ``config.mk``
     - the kit's cell layouts merged into the GDS
   * - ``FLOW_HOME``, ``PYTHON_EXE``
     - ``flow.mk`` or the environment
     - OpenROAD flow scripts with the ASAP7 platform, Python with the ``klayout`` module

``flow.mk`` exports ``FLOW_HOME``, ``THREADS``, ``BLOCK_DIR``, ``SDC_FILES`` and ``UNITS`` to
every tool, and ``config.mk`` exports its own settings.

Content stamps
--------------

Each stage product depends on a stamp in ``build/flow/stamps``, which ``flow/lib/stamp.sh`` writes
from a hash of the stage's input files and settings.
The stamp is rewritten only when the hash changes, so a stage runs again when the content of an
input changes, and never for a new date alone.
A copied build folder therefore rebuilds only the stages whose inputs changed, as runs r21 and
r22 did.
The settings in a stamp include the thread counts, so changing ``THREADS`` runs every stage from
the floorplan on again, and ``ROUTE_THREADS`` every stage from the detailed route on.
``rc_fit.tcl`` is an input of every stage from the floorplan on.
Deleting a stamp forces its stage, and ``make clean-flow`` removes the whole flow build.

Threads and memory
------------------

The stages run with ``THREADS`` (default 8) and the detailed route, ECO, patch and mend with ``ROUTE_THREADS``
(8 for this block, as fast as 12 here), pinned so that runs repeat.
Each stage appends its wall time and peak memory to ``build/flow/logs/resources.txt``.
Placement, clock tree and global route repeat at 8 threads apart from the mirroring of one
register (runs r27 and r27rep); the detailed route did not repeat exactly on 12 threads (run r19:
1,350,040 vias against 1,349,244 in run r18 on the same global routes).
For this block of about 130,000 instances, synthesis took 2 minutes, placement 17, the clock tree
7 and global route about 32 (runs r22 and r27), the detailed route 65 minutes on 12 threads at
46.3 GB (run r22) and 45.6 GB on 8 threads (run r27), the timing ECO about 85 minutes at
47.7 GB (run r22), the post-route patch, which routes every net again, 97 minutes at 48.9 GB
(run r36), and the routing mend of two nets 49 minutes at 45.2 GB (run r38).
The detailed-route stage stops after the router's second pass (``first_route_end_iteration``),
because the ECO routes every net again and reads that stage's wires only for its extraction; on
run r30's global routes this saved about 30 minutes and moved the 1,000 worst endpoints by
5.3 ps at the 95th percentile (record r31). Its ``route_drc.rpt`` therefore lists the violations
that the ECO's own route clears.
The router's memory does not depend on its thread count or the allocator, so the detailed route
the ECO and the patch of a block this size need nearly all of a 48 GB machine, and no other OpenROAD session
on a full database should run beside them.

Technology set-up, RC fit and margins for a new block
-----------------------------------------------------

The technology set-up is the same for every block apart from its macro list.
``scripts/tech_setup.tcl`` unpacks the kit's Liberty, and writes cell lists that only select from
the kit's cells (synthesis, repair, hold, clock tree, scan) and the routing layers (signals M2 to
M7, clock M4 to M7, supply M8 and M9).
A new block adds its macro masters to the script's list and runs ``make synth``.

Until ``rc_fit.tcl`` exists, every stage estimates parasitics with the kit's RC figures.
After the block's first routed run, ``make rc-fit`` writes ``rc_fit.tcl`` from that run's
final database and extraction. Each layer's unit R and C are its extracted totals over the
guides' length on that layer, and each via's resistance its extracted total over the cut count.
With ``RC_FIT_METHOD=paths`` it goes on to fit them by least squares over the setup slack of the
1,000 worst endpoints (about 10 minutes), each capacitance within 2% of its totals figure and each
resistance within a quarter and four times its start. That fit agrees better with requirement 5
but distorts the clock tree's estimate, so this block does not use it.
``make check-rc`` then compares the fitted estimate from the final database's guides with the
extraction (total wire capacitance per layer within 5%, setup slack of the 1,000 worst endpoints
within 15 ps); it also fails when a pin lies off its net's guides (EST-0026) or the layers' estimates
add up to more than 0.5% off the whole, since the split by layer then cannot judge the estimate.
``make rc-split`` splits the slack differences into clock, wire capacitance, wire and via
resistance by net fanout.
Judge a fit on a run other than the one it came from.
The fit is committed and every stage from the floorplan on runs again with it.

The stage margins in ``margins.tcl`` start from this block's values (placement 140 ps, clock tree
70 ps, global route 75 ps).
``make check-margins`` times each stage's database and measures the 95th-percentile loss of setup
slack to the next stage over the 1,000 worst endpoints.
A margin that does not cover its loss is raised in ``margins.tcl``, and the flow runs again.
Both checks have fault targets (``check-rc-fault``, ``check-margins-fault``).

First runs of a new block
-------------------------

1. Write the block's folder, ``Makefile`` and constraints, add its macros to the technology
   set-up, and run ``make synth``. ``make synth-units`` counts cells by unit with the hierarchy
   kept.
2. With ``CORE_WIDTH`` and ``CORE_HEIGHT`` empty, run ``make floorplan`` and read the outline that
   it sizes from the netlist. Write the outline into ``config.mk``, so that it holds from run to
   run and the bump plan with it.
3. Run ``make place`` and ``make ci`` until the placed design, the early sign-off run and the
   floorplan check pass.
4. Run ``make gds`` with the kit's RC figures, then ``make rc-fit`` and commit the fit.
5. Run the flow again with the fit, then ``make check-rc`` and ``make check-margins``, and set the
   margins.
6. Run ``make signoff`` from a clean clone, which builds the views and runs the whole sign-off.
