# SETTINGS
BLOCK_DIR = flow/precorrector
include $(BLOCK_DIR)/config.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES  = constraints/func.sdc
CHECK_SDC  = constraints/func.sdc constraints/shift.sdc
UNITS      = u_filter u_capture u_fft u_accumulator u_solver u_refit u_control u_apb \
             u_core_reset u_obs_reset u_apb_reset

.PHONY: all synth floorplan place cts check-place check-floorplan check-floorplan-fault synth-units picture clean-flow
all: place

# PHYSICAL FLOW
include flow/lib/flow.mk

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)

clean-flow:
	rm -rf build/flow/tech build/flow/synth build/flow/floorplan build/flow/place build/flow/stamps build/flow/logs

# CHECKS
.PHONY: early ci
early: $(PLACE_DB)
	signoff run signoff/precorrector.toml --early $(PLACE_DB)

ci: check-place early check-floorplan check-floorplan-fault

# MODEL AND BENCH VECTORS
include tests/model_vectors.mk
include tests/tests.mk
