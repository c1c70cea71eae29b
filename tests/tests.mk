# PROJECT TESTS
# make test runs every check that CI runs: the sign-off bench with coverage and mutants, the model's
# closed-loop tests, the unit benches, and the flow through placement with its checks.
UNIT_BENCHES := correction_filter capture_align fft_engine spectral_accumulator bin_solver apb_control

.PHONY: test bench-signoff model-tests unit-tests $(addprefix unit-,$(UNIT_BENCHES))

test: bench-signoff model-tests unit-tests ci

bench-signoff:
	signoff run signoff/precorrector.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

model-tests:
	python3 -m pytest -q tests/model

unit-tests: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	sh tests/unit/$*/run.sh > build/unit_$*.log 2>&1 || { tail -20 build/unit_$*.log; exit 1; }
	@tail -1 build/unit_$*.log
