# DESIGN
export DESIGN           = precorrector
top_parameter           = $(shell sed -n 's/^ *parameter $(1) *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN).v)
export TAPS            ?= $(call top_parameter,TAPS)
export SCAN_CHAINS     ?= $(call top_parameter,SCAN_CHAINS)
export CLOCK_PERIOD_PS  = 1000
export TOP_PARAMS       = TAPS $(TAPS) SCAN_CHAINS $(SCAN_CHAINS)

# SYNTHESIS
# First stage of the synchronizer wrapper, which the scan chains keep directly ahead of its second.
export SYNC_FIRST_STAGE = sync_bit/w:first

# FLOORPLAN
# The outline was sized from the first synthesis of the full RTL (run r05) and is now fixed, so that
# the bump plan holds. Set both sizes empty to size the core from the netlist again.
export CORE_UTILIZATION = 52
export ASPECT_RATIO     = 1.5
export CORE_WIDTH      ?= 305.208
export CORE_HEIGHT     ?= 203.58
export UTILIZATION_SPAN = 2
export CORE_MARGIN      = 2.16
export KEEPOUT_WIDTH    = 0.2
export KEEPOUT_HEIGHT   = 0.3333333
export MACRO_ROW_HALO   = 1
export ACC_CHANNEL      = 20
export NORTH_CHANNEL    = 16
export CAPTURE_CHANNEL  = 16
export MIN_ROW_GAP      = 14
# Block settings that the floorplan stage also hashes into its stamp.
BLOCK_FLOORPLAN_VARS    = ACC_CHANNEL NORTH_CHANNEL CAPTURE_CHANNEL MIN_ROW_GAP

# SCAN
export SCAN_MAX_LENGTH  = 600

# PLACEMENT
export PLACE_DENSITY    = 0.62

# REPAIR
# A fanout limit for repair in the flow only. Without one, placement repair hung up to 120 scan-enable
# loads on one BUFx24, and 191 of them saw up to 546 ps of slew against 320 ps (run r17e, FP-14).
export MAX_FANOUT       = 32

# ROUTING
# Threads of detailed routing and the timing ECO, pinned so that runs repeat. On run r22's global
# routes 8 threads took the first pass to 20% in 2:51 against 3:05 on 12, and the router's memory was
# the same (29.4 GB there, 42 to 47 GB at its peak), so more threads buy nothing here.
export ROUTE_THREADS    = 8

# GDS
# The kit has no layout of the macros, so their cells stay empty.
GDS_EMPTY_CELLS         = fake.*
export CELL_GDS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# VIEWS
# Inputs that no logic reads, so the timing models give them no arc. APB addresses are word
# addresses and the protection bits are ignored (interface document, APB port table).
VIEW_PORTS_WITHOUT_ARCS = VDD VSS paddr[0] paddr[1] pprot[*]
SCAN_FAULT_PORT         = scan_in[18]
