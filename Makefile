# SETTINGS
BLOCK_DIR = flow/precorrector
include $(BLOCK_DIR)/config.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES  = constraints/func.sdc
CHECK_SDC  = constraints/func.sdc constraints/shift.sdc
UNITS      = u_filter u_capture u_fft u_accumulator u_solver u_refit u_control u_apb \
             u_core_reset u_obs_reset u_apb_reset

.PHONY: all synth floorplan place cts groute route eco patch mend final gds views check-place check-floorplan check-floorplan-fault synth-units picture clean-flow
all: place

# PHYSICAL FLOW
include flow/lib/flow.mk

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
patch: $(PATCH_DB)
mend: $(MEND_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-lef
	@$(MAKE) --no-print-directory check-models

clean-flow:
	rm -rf build/flow/tech build/flow/synth build/flow/floorplan build/flow/place build/flow/cts build/flow/route build/flow/final build/flow/stamps build/flow/logs

# CHECKS
.PHONY: early ci
early: $(PLACE_DB)
	signoff run signoff/precorrector.toml --early $(PLACE_DB)

ci: check-place early check-floorplan check-floorplan-fault

# PROJECT CHECKS OF THE LAYOUT
include scripts/checks.mk

# EXTRACTION, RC FIT AND STAGE MARGINS
include scripts/rc.mk

# SIGN-OFF
# Builds every result from the sources, runs the sign-off command whole and the project's own checks,
# and fails where any of them fails. Only SIGNOFF PASS passes, so an open item on the pending list
# fails too. The sign-off verdict is in build/signoff/precorrector/. SIGNOFF_FLAGS=--record writes the
# run's main figures into runs/signoff.csv, for a later run to be held to.
# The own checks read only what the flow built, not what the sign-off run writes, so they run beside
# it into build/signoff/checks.log, which is printed when both have ended and names each failed check.
.PHONY: signoff
SIGNOFF_CHECKS = own-checks check-rc check-margins
signoff: $(FINAL_GDS) views
	@status=0; \
	mkdir -p build/signoff; \
	( failed=0; for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=1; }; \
	  done; exit $$failed ) > build/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/precorrector.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/precorrector \
	    | tee build/signoff/precorrector.log || status=1; \
	tail -1 build/signoff/precorrector.log | grep -q "^SIGNOFF PASS" || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/checks.log; \
	exit $$status

# MODEL AND BENCH VECTORS
include tests/model_vectors.mk
include tests/tests.mk
