# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF per corner, and a Liberty model and an SDC per mode. Each model is written in
# a session of its own with exactly one corner and one mode loaded, since with several corners loaded
# a fast model can take the slow delays. The sessions run one after another, so that a parallel make
# holds one extracted design in memory at a time.
.PHONY: check-lef check-lef-fault check-models check-models-fault port-timing

VIEWS_DIR    = build/views
VIEW_REPORTS = $(FLOW_DIR)/views
VIEW_MODES   = func shift
VIEW_CORNERS = ss tt ff
VIEW_LIBS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_FILES   = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEW_LIBS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)

# The kit's extraction rules hold one process corner, so the SS and FF files of the final stage are
# one extraction, and TT takes it too.
VIEW_SPEF_ss = $(FLOW_DIR)/final/$(DESIGN)_ss.spef
VIEW_SPEF_tt = $(FLOW_DIR)/final/$(DESIGN)_ss.spef
VIEW_SPEF_ff = $(FLOW_DIR)/final/$(DESIGN)_ff.spef
VIEW_INPUTS  = $(FINAL_DB) flow/lib/views.tcl flow/lib/open.tcl constraints/interfaces.sdc
# The shift sessions hold the scan enable at the flops, so they read the block's scan settings.
VIEW_INPUTS_shift = $(BLOCK_DIR)/scan.tcl

# TIMING MODELS, SDC AND LEF
# The SS session of each mode also writes that mode's SDC, and the functional one the LEF.
define view_session
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_INPUTS) $(VIEW_INPUTS_$(1)) constraints/$(1).sdc $(VIEW_SPEF_$(2))
	@mkdir -p $$(@D) $(VIEW_REPORTS) $(LOGS)
	OUT_DIR=$$(@D) IN_ODB=$(FINAL_DB) FLOW_CORNER=$(2) VIEW_MODE=$(1) SPEF=$(VIEW_SPEF_$(2)) \
	    PORT_REPORT=$(VIEW_REPORTS)/ports_$(1)_$(2).rpt $$(MEASURE) $(OPENROAD) flow/lib/views.tcl > $(LOGS)/views_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(LOGS)/views_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_session,$(mode),$(corner)))))

# Each session waits for the one before it in VIEW_LIBS.
view_chain = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call view_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call view_chain,$(VIEW_LIBS))

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEWS_DIR)/$(DESIGN)_func_ss.lib
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib

# PARASITICS, LAYOUT AND NETLIST
define view_spef
$(VIEWS_DIR)/$(DESIGN)_$(1).spef: $(VIEW_SPEF_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(corner))))

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final/final.v $@

# ABSTRACT CHECK
# The LEF must leave the keep-out, as the final database records it, free of obstructions and pins on
# M1 to M7, and cover the rest of the outline. Like the project's other checks it starts no flow stage.
check-lef:
	@mkdir -p $(VIEW_REPORTS)
	@CHECK_DB=$(FINAL_DB) LEF=$(VIEWS_DIR)/$(DESIGN).lef $(OPENROAD) scripts/check_lef.tcl > $(VIEW_REPORTS)/check_lef.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL)" $(VIEW_REPORTS)/check_lef.log; \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(VIEW_REPORTS)/check_lef.log || ! grep -q "^PASS" $(VIEW_REPORTS)/check_lef.log; then \
	    echo "FAIL $@: exit $$status, log $(VIEW_REPORTS)/check_lef.log"; exit 1; fi

# The abstract that covers the whole outline on every layer the block uses must fail.
check-lef-fault:
	@mkdir -p $(VIEW_REPORTS)/fault
	printf 'read_db $(FINAL_DB)\nwrite_abstract_lef -bloat_occupied_layers $(VIEW_REPORTS)/fault/$(DESIGN).lef\n' \
	    > $(VIEW_REPORTS)/fault/write_lef.tcl
	$(OPENROAD) $(VIEW_REPORTS)/fault/write_lef.tcl > $(VIEW_REPORTS)/fault/write_lef.log 2>&1
	! CHECK_DB=$(FINAL_DB) LEF=$(VIEW_REPORTS)/fault/$(DESIGN).lef $(OPENROAD) scripts/check_lef.tcl \
	    > $(VIEW_REPORTS)/fault/check_lef.log 2>&1
	grep "^FAIL keepout:obstruction_M1" $(VIEW_REPORTS)/fault/check_lef.log
	grep "^FAIL keepout:obstruction_M7" $(VIEW_REPORTS)/fault/check_lef.log
	@echo "check-lef-fault: the outline-wide abstract failed as expected"

# MODEL ARCS CHECK
# Every pin of every timing model has an arc, except supplies, ports the mode holds by case analysis
# and the block's listed unread ports (VIEW_PORTS_WITHOUT_ARCS).
check-models:
	@status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    python3 scripts/check_model_arcs.py --lib $(VIEWS_DIR)/$(DESIGN)_$${mode}_$${corner}.lib \
	        --sdc constraints/$${mode}.sdc --without-arcs "$(VIEW_PORTS_WITHOUT_ARCS)" || status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "FAIL $@"; exit 1; fi

# A shift model with one scan input's arcs stripped must fail.
check-models-fault:
	@mkdir -p $(VIEW_REPORTS)
	! python3 scripts/check_model_arcs.py --lib $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib --sdc constraints/shift.sdc \
	    --without-arcs "$(VIEW_PORTS_WITHOUT_ARCS)" --drop-arcs "$(SCAN_FAULT_PORT)" > $(VIEW_REPORTS)/check_models_fault.log
	cat $(VIEW_REPORTS)/check_models_fault.log
	grep -qF "$(SCAN_FAULT_PORT)" $(VIEW_REPORTS)/check_models_fault.log
	@echo "check-models-fault: the stripped model failed as expected"

# PORT TIMING TABLE
# Written for the integration notes from the functional models and port reports of the last views
# run. RUN names that run in the table's caption.
port-timing:
	@test -n "$(RUN)" || { echo "port-timing: name the run that wrote the views, as RUN=..."; exit 1; }
	python3 scripts/port_timing.py --run $(RUN) --design $(DESIGN) --views $(VIEWS_DIR) --reports $(VIEW_REPORTS) \
	    --out doc/integration/port_timing.rst
