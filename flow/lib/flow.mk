# Stage rules shared by every block. The block's make file sets BLOCK_DIR, DESIGN, RTL_FILES,
# SDC_FILES and UNITS before including this file.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
ROUTE_THREADS ?= $(THREADS)
FLOW_DIR      = build/flow
STAMPS        = $(FLOW_DIR)/stamps
LOGS          = $(FLOW_DIR)/logs
TECH          = $(FLOW_DIR)/tech/tech.tcl
NETLIST       = $(FLOW_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB  = $(FLOW_DIR)/floorplan/floorplan.odb
PLACE_DB      = $(FLOW_DIR)/place/place.odb
CTS_DB        = $(FLOW_DIR)/cts/cts.odb
GROUTE_DB     = $(FLOW_DIR)/route/groute.odb
ROUTE_DB      = $(FLOW_DIR)/route/route.odb
ECO_DB        = $(FLOW_DIR)/route/eco.odb
PATCH_DB      = $(FLOW_DIR)/route/patch.odb
MEND_DB       = $(FLOW_DIR)/route/mend.odb
FINAL_DB      = $(FLOW_DIR)/final/final.odb
FINAL_GDS     = $(FLOW_DIR)/final/final.gds

PYTHON_EXE   ?= python3
OPENROAD      = openroad -exit -no_init -threads $(THREADS)
# Each stage appends its wall time and peak memory to one table, which the run records quote.
MEASURE       = /usr/bin/time -a -o $(LOGS)/resources.txt -f "$(@F) %e s %M kB"
export FLOW_HOME THREADS BLOCK_DIR SDC_FILES UNITS
export TECH_TCL = $(TECH)

# The block's RC fit, once written, is read wherever parasitics are estimated, so it is an input of
# every stage that reads the flow's library.
RC_FIT_INPUT  = $(wildcard $(BLOCK_DIR)/rc_fit.tcl)

# Hash a stage's input files and settings into its stamp. The stamp's date moves only when the
# hash does, and each stage product depends on its stamp.
define stamp
@STAMP_VARS='$(strip $(2))' flow/lib/stamp.sh $@ $(1)
endef

.PHONY: FORCE
FORCE:

# TECHNOLOGY
TECH_INPUTS = scripts/tech_setup.tcl
$(STAMPS)/tech.hash: $(TECH_INPUTS) FORCE
	$(call stamp,$(TECH_INPUTS),$(PLATFORM_DIR))

$(TECH): $(STAMPS)/tech.hash
	@mkdir -p $(LOGS)
	tclsh scripts/tech_setup.tcl $(PLATFORM_DIR) $(@D) | tee $(LOGS)/tech.log

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) flow/lib/synth.tcl $(TECH)
$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(TOP_PARAMS) $(CLOCK_PERIOD_PS) $(SYNC_FIRST_STAGE))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(MEASURE) yosys -c flow/lib/synth.tcl > $(LOGS)/synth.log 2>&1 \
	    || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -A2 "Chip area" $(@D)/stat.txt

# Synthesis writes the synchronizer list beside the netlist.
$(FLOW_DIR)/synth/synchronizers.txt: $(NETLIST)

# FLOORPLAN
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) constraints/interfaces.sdc \
    flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    $(addprefix $(BLOCK_DIR)/,floorplan.tcl macros.tcl pdn.tcl pins.tcl scan.tcl)
FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN KEEPOUT_WIDTH KEEPOUT_HEIGHT MACRO_ROW_HALO \
    $(BLOCK_FLOORPLAN_VARS) THREADS
$(STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(foreach name,$(FLOORPLAN_VARS),$(name)=$($(name))))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) NETLIST=$(NETLIST) $(MEASURE) $(OPENROAD) flow/lib/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
	    || { tail -20 $(LOGS)/floorplan.log; exit 1; }

# PLACEMENT
PLACE_INPUTS = $(FLOORPLAN_DB) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/place.tcl \
    flow/lib/report.tcl flow/lib/scan.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/margins.tcl $(FLOW_DIR)/synth/synchronizers.txt
PLACE_VARS = PLACE_DENSITY SCAN_CHAINS SCAN_MAX_LENGTH MAX_FANOUT THREADS
$(STAMPS)/place.hash: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(foreach name,$(PLACE_VARS),$(name)=$($(name))))

$(PLACE_DB): $(STAMPS)/place.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(FLOORPLAN_DB) SYNCHRONIZERS=$(FLOW_DIR)/synth/synchronizers.txt \
	    $(MEASURE) $(OPENROAD) flow/lib/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@cat $(@D)/place_summary.rpt $(@D)/place_units.rpt

# CLOCK TREE
CTS_INPUTS = $(PLACE_DB) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/cts.tcl \
    flow/lib/report.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/margins.tcl
$(STAMPS)/cts.hash: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),MAX_FANOUT=$(MAX_FANOUT) THREADS=$(THREADS))

$(CTS_DB): $(STAMPS)/cts.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(PLACE_DB) $(MEASURE) $(OPENROAD) flow/lib/cts.tcl > $(LOGS)/cts.log 2>&1 \
	    || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(@D)/cts_summary.rpt $(@D)/cts_units.rpt

# GLOBAL ROUTE
GROUTE_INPUTS = $(CTS_DB) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/groute.tcl \
    flow/lib/report.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/margins.tcl
$(STAMPS)/groute.hash: $(GROUTE_INPUTS) FORCE
	$(call stamp,$(GROUTE_INPUTS),MAX_FANOUT=$(MAX_FANOUT) THREADS=$(THREADS))

$(GROUTE_DB): $(STAMPS)/groute.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(CTS_DB) $(MEASURE) $(OPENROAD) flow/lib/groute.tcl > $(LOGS)/groute.log 2>&1 \
	    || { tail -20 $(LOGS)/groute.log; exit 1; }
	@cat $(@D)/groute_summary.rpt $(@D)/groute_units.rpt

# DETAILED ROUTE
ROUTE_INPUTS = $(GROUTE_DB) flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/droute.tcl $(BLOCK_DIR)/route.tcl
$(STAMPS)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(ROUTE_DB): $(STAMPS)/route.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(GROUTE_DB) THREADS=$(ROUTE_THREADS) $(MEASURE) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/lib/droute.tcl > $(LOGS)/route.log 2>&1 \
	    || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep -E "Total wire length|Total number of vias|violation" $(LOGS)/route.log | tail -5

# TIMING ECO
# Repair on the extracted routed database, then detailed routing again along the global routes. It
# takes as many threads and as much memory as the detailed route.
ECO_INPUTS = $(ROUTE_DB) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/eco.tcl \
    flow/lib/reroute.tcl flow/lib/report.tcl flow/lib/port_skew.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/eco.tcl
$(STAMPS)/eco.hash: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),MAX_FANOUT=$(MAX_FANOUT) ROUTE_THREADS=$(ROUTE_THREADS))

$(ECO_DB): $(STAMPS)/eco.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(ROUTE_DB) THREADS=$(ROUTE_THREADS) $(MEASURE) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/lib/eco.tcl > $(LOGS)/eco.log 2>&1 \
	    || { tail -20 $(LOGS)/eco.log; exit 1; }
	@cat $(@D)/eco_before_summary.rpt $(@D)/eco_summary.rpt
	@grep -E "^eco:|violation" $(LOGS)/eco.log | tail -3

# The ECO writes its extraction of its wires beside its database.
ECO_SPEF     = $(FLOW_DIR)/route/eco_after.spef
$(ECO_SPEF): $(ECO_DB)

# POST-ROUTE PATCH
# Port buffers, slew repair and hold at port paths on the ECO's extraction, a new global route of
# every net, and a detailed route of every net. It takes as many threads and as much memory as the
# detailed route.
PATCH_INPUTS = $(ECO_DB) $(ECO_SPEF) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl $(RC_FIT_INPUT) \
    flow/lib/patch.tcl flow/lib/reroute.tcl flow/lib/report.tcl flow/lib/vt_swap.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/patch.tcl
$(STAMPS)/patch.hash: $(PATCH_INPUTS) FORCE
	$(call stamp,$(PATCH_INPUTS),MAX_FANOUT=$(MAX_FANOUT) ROUTE_THREADS=$(ROUTE_THREADS))

$(PATCH_DB): $(STAMPS)/patch.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(ECO_DB) ECO_SPEF=$(ECO_SPEF) THREADS=$(ROUTE_THREADS) $(MEASURE) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/lib/patch.tcl > $(LOGS)/patch.log 2>&1 \
	    || { tail -20 $(LOGS)/patch.log; exit 1; }
	@cat $(@D)/patch_before_summary.rpt $(@D)/patch_summary.rpt
	@grep -E "^patch:|violation" $(LOGS)/patch.log | tail -4

# The patch writes its extraction of the final wires beside its database.
PATCH_SPEF   = $(FLOW_DIR)/route/patch_after.spef
$(PATCH_SPEF): $(PATCH_DB)

# ROUTING MEND
# The nets of the block's mend list are routed again in detail with every other net's wires kept,
# for a violation that sign-off's routing check found and the detailed route did not count. It takes
# as many threads and nearly as much memory as the detailed route.
MEND_INPUTS = $(PATCH_DB) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl flow/lib/mend.tcl \
    flow/lib/reroute.tcl flow/lib/report.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/mend.tcl
$(STAMPS)/mend.hash: $(MEND_INPUTS) FORCE
	$(call stamp,$(MEND_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(MEND_DB): $(STAMPS)/mend.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(PATCH_DB) THREADS=$(ROUTE_THREADS) $(MEASURE) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/lib/mend.tcl > $(LOGS)/mend.log 2>&1 \
	    || { tail -20 $(LOGS)/mend.log; exit 1; }
	@cat $(@D)/mend_check.rpt $(@D)/mend_summary.rpt
	@grep -E "^mend:" $(LOGS)/mend.log

# The mend writes its extraction of the final wires beside its database.
MEND_SPEF    = $(FLOW_DIR)/route/mend_after.spef
$(MEND_SPEF): $(MEND_DB)

# FINAL DATABASE, NETLIST AND GDS
FINAL_INPUTS = $(MEND_DB) $(MEND_SPEF) $(SDC_FILES) constraints/interfaces.sdc flow/lib/open.tcl $(RC_FIT_INPUT) flow/lib/final.tcl \
    flow/lib/report.tcl flow/lib/vt_swap.tcl $(BLOCK_DIR)/final.tcl

$(STAMPS)/final.hash: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),THREADS=$(THREADS))

$(FINAL_DB): $(STAMPS)/final.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) IN_ODB=$(MEND_DB) ROUTE_SPEF=$(MEND_SPEF) $(MEASURE) $(OPENROAD) flow/lib/final.tcl > $(LOGS)/final.log 2>&1 \
	    || { tail -20 $(LOGS)/final.log; exit 1; }
	@cat $(@D)/final_summary.rpt $(@D)/final_units.rpt

# The macros have no layout in the kit, so their cells stay empty in the GDS.
$(FINAL_GDS): $(FINAL_DB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/$(DESIGN).lyt --reference-dir $(@D) \
	    --lef-files $$(echo 'source $(TECH); puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(MEASURE) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(@D)/$(DESIGN).lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@! grep ERROR $(LOGS)/gds.log

include flow/lib/views.mk

# PLACED DESIGN CHECK
# Fails on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an
# unconnected supply, in each mode.
check-place: $(PLACE_DB)
	@for mode in $(CHECK_SDC); do \
	    echo "check-place: $$mode"; \
	    OUT_DIR=$(FLOW_DIR)/place IN_ODB=$(PLACE_DB) CHECK_SDC=$$mode CHECK_MODE=$$(basename $$mode .sdc) $(OPENROAD) flow/lib/check_place.tcl \
	        > $(FLOW_DIR)/place/check_place.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(FLOW_DIR)/place/check_place.log; \
	    if grep -E "^\[WARNING STA|^Warning:" $(FLOW_DIR)/place/check_place.log | grep -v "STA-1212\|STA-1140"; then \
	        echo "FAIL constraints: warnings while reading $$mode"; exit 1; fi; \
	    test $$status -eq 0 || exit 1; \
	done

# FLOORPLAN AND SCAN CHECK
CHECK_ENV = FLOORPLAN_DB=$(FLOORPLAN_DB) SYNCHRONIZERS=$(FLOW_DIR)/synth/synchronizers.txt

check-floorplan: $(PLACE_DB)
	$(CHECK_ENV) PLACE_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | grep -E "^(PASS|FAIL|check_floorplan)|Error" | tee $(FLOW_DIR)/check_floorplan.log

# The check must fail on a damaged copy of the placed database and the settings.
check-floorplan-fault: $(PLACE_DB)
	@mkdir -p $(FLOW_DIR)/fault
	OUT_DIR=$(FLOW_DIR)/fault IN_ODB=$(PLACE_DB) $(OPENROAD) flow/lib/damage.tcl > $(FLOW_DIR)/fault/damage.log 2>&1
	! $(CHECK_ENV) PLACE_DB=$(FLOW_DIR)/fault/place.odb CORE_UTILIZATION=60 $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fault/check.log 2>&1
	grep -q "^FAIL settings:utilization" $(FLOW_DIR)/fault/check.log
	grep -q "^FAIL macros:orientation" $(FLOW_DIR)/fault/check.log
	grep -q "^FAIL macros:pin_tracks" $(FLOW_DIR)/fault/check.log
	grep -q "^FAIL keepout:rows" $(FLOW_DIR)/fault/check.log
	@echo "check-floorplan-fault: the damaged copy failed as expected"

# CELL COUNT BY UNIT
# A report run that keeps the hierarchy, once for each TAPS value tried.
UNITS_DIR = $(FLOW_DIR)/units_taps$(TAPS)
$(UNITS_DIR)/stat.txt: $(STAMPS)/synth.hash
	@mkdir -p $(@D) $(LOGS)
	OUT_DIR=$(@D) KEEP_HIERARCHY=1 RTL_FILES="$(RTL_FILES)" yosys -c flow/lib/synth.tcl > $(LOGS)/units_taps$(TAPS).log 2>&1 \
	    || { tail -20 $(LOGS)/units_taps$(TAPS).log; exit 1; }

synth-units: $(UNITS_DIR)/stat.txt
	@python3 flow/lib/unit_cells.py $< $(DESIGN)

# LAYOUT PICTURE
# The picture is drawn from the final database once it exists, else from the placed one.
PICTURE_DB = $(firstword $(wildcard $(FINAL_DB)) $(PLACE_DB))
picture: $(PLACE_DB)
	IN_ODB=$(PICTURE_DB) OUT_FILE=$(FLOW_DIR)/place/picture.txt $(OPENROAD) flow/lib/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 flow/lib/picture.py $(FLOW_DIR)/place/picture.txt runs/layout.png
