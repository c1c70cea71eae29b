# PROJECT CHECKS
# The checks read what the flow has written and fail when a database or netlist is missing. They
# do not depend on the flow's products, so that a check never starts a flow stage.
.PHONY: own-checks own-checks-fault check-utilization check-vt check-clock-slew sim-reset sim-scan \
    check-utilization-fault check-vt-fault check-clock-slew-fault sim-reset-fault sim-scan-fault

CHECKS_DIR      = build/checks
CHECK_DB       ?= $(FLOW_DIR)/final/final.odb
CHECK_NETLIST  ?= $(FLOW_DIR)/final/final.v
NETLIST_DB     ?= $(CTS_DB)
SCAN_REPORT    ?= $(FLOW_DIR)/place/scan_chains.txt
FAULT_DB       ?= $(CTS_DB)
CHECK_SPEF_SS  ?= $(wildcard $(FLOW_DIR)/final/$(DESIGN)_ss.spef)
CHECK_SPEF_FF  ?= $(wildcard $(FLOW_DIR)/final/$(DESIGN)_ff.spef)
CLOCK_SDC       = constraints/func.sdc constraints/shift.sdc
CLOCK_CORNERS   = ss ff

# The plan names no routability limit for the final layout. At 70% of the core less the keep-out
# the standard cells fill about 60% of the rows, just under the 62% to which global placement
# spreads them (PLACE_DENSITY), so a final layout above it packs its cells denser than placement
# was set to.
FINAL_UTILIZATION_LIMIT = 70

own-checks: check-utilization check-vt check-clock-slew sim-reset sim-scan

own-checks-fault: check-utilization-fault check-vt-fault check-clock-slew-fault sim-reset-fault sim-scan-fault

# Runs a check into its log and fails unless it exits cleanly, with a PASS line and no FAIL line.
define judge
@mkdir -p $(dir $(2))
@$(1) > $(2) 2>&1; status=$$?; \
grep -E "^(PASS|FAIL|INFO)" $(2); \
if [ $$status -ne 0 ] || grep -q "^FAIL" $(2) || ! grep -q "^PASS" $(2); then \
    echo "FAIL $@: exit $$status, log $(2)"; exit 1; fi
endef

# UTILIZATION
check-utilization:
	$(call judge,FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_DB=$(CHECK_DB) FINAL_UTILIZATION_LIMIT=$(FINAL_UTILIZATION_LIMIT) \
	    $(OPENROAD) scripts/check_utilization.tcl,$(CHECKS_DIR)/utilization.log)

# The same cells in a core cut to 70% of its width stand for both databases.
check-utilization-fault:
	@mkdir -p $(CHECKS_DIR)/fault
	IN_DB=$(FLOORPLAN_DB) OUT_DB=$(CHECKS_DIR)/fault/core.odb DAMAGE=core $(OPENROAD) scripts/check_damage.tcl \
	    > $(CHECKS_DIR)/fault/core.log 2>&1
	! FLOORPLAN_DB=$(CHECKS_DIR)/fault/core.odb CHECK_DB=$(CHECKS_DIR)/fault/core.odb \
	    FINAL_UTILIZATION_LIMIT=$(FINAL_UTILIZATION_LIMIT) $(OPENROAD) scripts/check_utilization.tcl \
	    > $(CHECKS_DIR)/fault/utilization.log 2>&1
	grep "^FAIL start:utilization" $(CHECKS_DIR)/fault/utilization.log
	grep "^FAIL final:utilization" $(CHECKS_DIR)/fault/utilization.log
	@echo "check-utilization-fault: the damaged copy failed as expected"

# THRESHOLD VOLTAGE SHARE
check-vt:
	$(call judge,CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_vt.tcl,$(CHECKS_DIR)/vt.log)

check-vt-fault:
	@mkdir -p $(CHECKS_DIR)/fault
	IN_DB=$(FAULT_DB) OUT_DB=$(CHECKS_DIR)/fault/vt.odb DAMAGE=vt $(OPENROAD) scripts/check_damage.tcl \
	    > $(CHECKS_DIR)/fault/vt_damage.log 2>&1
	! CHECK_DB=$(CHECKS_DIR)/fault/vt.odb $(OPENROAD) scripts/check_vt.tcl > $(CHECKS_DIR)/fault/vt.log 2>&1
	grep "^FAIL vt:slvt_cells" $(CHECKS_DIR)/fault/vt.log
	@echo "check-vt-fault: the damaged copy failed as expected"

# CLOCK SLEW AND INSERTION DELAY
# One session for each mode and corner. FLOW_SCAN_FREE is cleared so that the SDC holds the test
# pins as sign-off reads it.
CLOCK_ENV = env -u FLOW_SCAN_FREE CHECK_DB=$(CHECK_DB) OUT_DIR=$(CHECKS_DIR)/clock SPEF_SS=$(CHECK_SPEF_SS) SPEF_FF=$(CHECK_SPEF_FF)

check-clock-slew:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for sdc in $(CLOCK_SDC); do \
	    for corner in $(CLOCK_CORNERS); do \
	        mode=$$(basename $$sdc .sdc); \
	        log=$(CHECKS_DIR)/clock/$${mode}_$${corner}.log; \
	        $(CLOCK_ENV) CORNER=$$corner MODE_SDC=$$sdc $(OPENROAD) scripts/check_clock_slew.tcl > $$log 2>&1; \
	        result=$$?; \
	        grep -E "^(PASS|FAIL|INFO)" $$log; \
	        if [ $$result -ne 0 ] || grep -q "^FAIL" $$log || ! grep -q "^PASS" $$log; then \
	            echo "FAIL $@: $$mode at $$corner, log $$log"; \
	            status=1; \
	        else \
	            cat $(CHECKS_DIR)/clock/clock_$${mode}_$${corner}.rpt; \
	        fi; \
	    done; \
	done; \
	exit $$status

# A clock path limit of 1 ps in a copy of the functional constraints, which every pin exceeds.
check-clock-slew-fault:
	@mkdir -p $(CHECKS_DIR)/fault
	printf 'source constraints/func.sdc\nset_max_transition -clock_path 1 [all_clocks]\n' > $(CHECKS_DIR)/fault/func_limit.sdc
	! env -u FLOW_SCAN_FREE CHECK_DB=$(FAULT_DB) OUT_DIR=$(CHECKS_DIR)/fault CORNER=ss MODE_SDC=$(CHECKS_DIR)/fault/func_limit.sdc \
	    $(OPENROAD) scripts/check_clock_slew.tcl > $(CHECKS_DIR)/fault/clock.log 2>&1
	grep -m 3 "^FAIL clock:slew" $(CHECKS_DIR)/fault/clock.log
	grep "^FAIL clock:func_limit_ss" $(CHECKS_DIR)/fault/clock.log
	@echo "check-clock-slew-fault: the damaged copy failed as expected"

# SIMULATION MODELS
# Functional models of the kit's cells from its Liberty. Clock gates have no function there and
# take the model in tb/cells, and physical-only cells take empty ones.
SIM_LIBS   = $(wildcard $(FLOW_DIR)/tech/lib/*_SS_*.lib)
SIM_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
ROUTED_SIM = $(CHECKS_DIR)/netlist/routed.v

$(SIM_MODELS): $(SIM_LIBS)
	@mkdir -p $(@D)
	@test -n "$(SIM_LIBS)" || { echo "FAIL models: no Liberty in $(FLOW_DIR)/tech/lib"; exit 1; }
	yosys -q -p "read_liberty -ignore_miss_func $(SIM_LIBS); write_verilog -noattr $@"

# The routed netlist, or the clock-tree database written out until there is one.
routed_netlist = mkdir -p $(dir $(ROUTED_SIM)); \
    if [ -f $(CHECK_NETLIST) ]; then \
        cp $(CHECK_NETLIST) $(ROUTED_SIM); \
        echo "netlist: $(CHECK_NETLIST)"; \
    elif IN_DB=$(NETLIST_DB) OUT_NETLIST=$(ROUTED_SIM) $(OPENROAD) scripts/check_netlist.tcl > $(ROUTED_SIM).log 2>&1; then \
        echo "netlist: $(CHECK_NETLIST) missing, $(NETLIST_DB) written out"; \
    else \
        rm -f $(ROUTED_SIM); \
        echo "FAIL netlist: $(CHECK_NETLIST) and $(NETLIST_DB) missing or unreadable, log $(ROUTED_SIM).log"; \
    fi

# FOUR-STATE RESET
sim-reset: $(SIM_MODELS)
	@status=0; \
	sh tests/reset_sim/run.sh $(NETLIST) $(SIM_MODELS) $(SCAN_CHAINS) $(CHECKS_DIR)/reset synth || status=1; \
	$(routed_netlist); \
	sh tests/reset_sim/run.sh $(ROUTED_SIM) $(SIM_MODELS) $(SCAN_CHAINS) $(CHECKS_DIR)/reset routed || status=1; \
	exit $$status

# The core reset synchronizer's reset pins tied inactive, so that the core domain never resets.
sim-reset-fault: $(SIM_MODELS)
	@mkdir -p $(CHECKS_DIR)/fault
	python3 tests/scan_sim/tie_pin.py $(NETLIST) $(CHECKS_DIR)/fault/reset.v 'u_core_reset\.u_sync_\w+' RESETN "1'b1"
	! sh tests/reset_sim/run.sh $(CHECKS_DIR)/fault/reset.v $(SIM_MODELS) $(SCAN_CHAINS) $(CHECKS_DIR)/fault/reset damaged \
	    > $(CHECKS_DIR)/fault/reset.log 2>&1
	grep "^FAIL reset_damaged: [0-9]* failures" $(CHECKS_DIR)/fault/reset.log
	@echo "sim-reset-fault: the damaged copy failed as expected"

# SCAN SHIFT
sim-scan: $(SIM_MODELS)
	@$(routed_netlist); \
	sh tests/scan_sim/run.sh $(ROUTED_SIM) $(SIM_MODELS) $(SCAN_REPORT) $(SCAN_CHAINS) $(CHECKS_DIR)/scan

# The scan enable of one observation-domain flop tied low, so that its chain captures data in shift.
sim-scan-fault: $(SIM_MODELS)
	@mkdir -p $(CHECKS_DIR)/fault
	@$(routed_netlist)
	python3 tests/scan_sim/tie_pin.py $(ROUTED_SIM) $(CHECKS_DIR)/fault/scan.v 'u_capture\.u_bank0_high\.we_q\S*' SE "1'b0"
	! sh tests/scan_sim/run.sh $(CHECKS_DIR)/fault/scan.v $(SIM_MODELS) $(SCAN_REPORT) $(SCAN_CHAINS) $(CHECKS_DIR)/fault/scan \
	    > $(CHECKS_DIR)/fault/scan.log 2>&1
	grep "^FAIL chain" $(CHECKS_DIR)/fault/scan.log
	@echo "sim-scan-fault: the damaged copy failed as expected"
