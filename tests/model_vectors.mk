# BENCH VECTORS
# The windows that a capture takes depend on the RTL's timing, so each adaptation run is first
# recorded on the RTL and its expected taps are computed for the windows it printed.
MODEL_VECTOR_CASES := workload capture repeat narrowband matched lowexcite
MODEL_VECTOR_DIR   := build/tb/model_vectors

.PHONY: model-vectors
model-vectors:
	python3 model/vectors.py
	mkdir -p $(MODEL_VECTOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module precorrector_tb -Mdir $(MODEL_VECTOR_DIR)/obj -o Vtb \
	  rtl/*.v tb/macros/*.v tb/cells/*.v tb/tb_*.sv tb/precorrector_tb.sv
	for name in $(MODEL_VECTOR_CASES); do \
	  $(MODEL_VECTOR_DIR)/obj/Vtb +test=$$name +record +period_ns=1 > $(MODEL_VECTOR_DIR)/$$name.log || exit 1; \
	  python3 model/vectors.py record $$name $(MODEL_VECTOR_DIR)/$$name.log || exit 1; \
	done
