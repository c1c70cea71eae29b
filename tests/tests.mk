# PROJECT TESTS
# make test runs every check that CI runs: the sign-off bench with coverage and mutants, the model's
# closed-loop tests, the unit benches, the solve and refit time at each tap count, and the flow
# through placement with its checks.
UNIT_BENCHES := correction_filter capture_align fft_engine spectral_accumulator bin_solver apb_control \
    apb_reset_order

.PHONY: test bench-signoff model-tests unit-tests $(addprefix unit-,$(UNIT_BENCHES)) taps-throughput \
    taps-throughput-fault

# The flow through placement takes most of the time, so it comes first and starts at once under make -j.
test: ci bench-signoff unit-tests model-tests taps-throughput

# Jobs of the sign-off bench, set apart from the flow's THREADS so that both can run at once.
BENCH_JOBS ?= $(THREADS)

bench-signoff:
	signoff run signoff/precorrector.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/bench

model-tests:
	python3 -m pytest -q tests/model

unit-tests: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p build
	sh tests/unit/$*/run.sh > build/unit_$*.log 2>&1 || { tail -20 build/unit_$*.log; exit 1; }
	@tail -1 build/unit_$*.log

# Before a69a57c the core reset cleared the event toggles one clk cycle after core_rst rose, so a
# core_rst branch into the APB side 1.5 ns later than the toggle's could raise an event.
.PHONY: unit-apb_reset_order-fault
unit-apb_reset_order-fault:
	@mkdir -p build/apb_reset_order/fault
	git show a69a57c~1:rtl/apb_regs.v > build/apb_reset_order/fault/old_apb_regs.v
	! sh tests/unit/apb_reset_order/run.sh build/apb_reset_order/fault/old_apb_regs.v fault/old > build/apb_reset_order/fault/run.log 2>&1
	grep "^FAIL [0-9]* of [0-9]* combinations" build/apb_reset_order/fault/old.log
	grep "^FAIL done event, core_rst branch 1.5 ns later.*irq rose" build/apb_reset_order/fault/old.log > /dev/null
	grep "^FAIL fail event, core_rst branch 1.5 ns later.*irq rose" build/apb_reset_order/fault/old.log > /dev/null
	@echo "unit-apb_reset_order-fault: the bench failed on apb_regs before a69a57c as expected"

# SOLVE AND REFIT TIME AT EACH TAP COUNT
TAPS_DIR = build/taps

taps-throughput:
	sh tests/taps/run.sh $(TAPS_DIR)

# The refit before a69a57c converted each transform's taps before launching the next transform, and
# took the solve and refit past the limit at TAPS = 4.
taps-throughput-fault:
	@mkdir -p $(TAPS_DIR)/fault
	git show a69a57c~1:rtl/tap_refit.v > $(TAPS_DIR)/fault/old_tap_refit.v
	! TAPS_LIST=4 sh tests/taps/run.sh $(TAPS_DIR)/fault $(TAPS_DIR)/fault/old_tap_refit.v > $(TAPS_DIR)/fault/run.log 2>&1
	grep "^taps 4: solve and refit" $(TAPS_DIR)/fault/run.log
	grep "^FAIL taps 4: solve and refit take [0-9]* cycles, over the limit of 20000" $(TAPS_DIR)/fault/run.log
	@echo "taps-throughput-fault: the old refit failed as expected"
