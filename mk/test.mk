# test targets

.PHONY: test model-test function-slice function-top

# Run the independent groups side by side; each signoff run builds its own bench.
test:
	$(MAKE) --no-print-directory -j4 model-test list-test requests-test function-top function-slice bench-saturation ci-flow synth-top
	$(MAKE) --no-print-directory check-floorplan-damaged early-ci
	$(MAKE) --no-print-directory bench-latency bench-latency-damaged mutant-proofs mutant-proofs-damaged

model-test:
	$(PYTHON) model/test_model.py

function-top:
	$(SIGNOFF) run signoff/lachute.toml --only lock,design,bench,mutants,coverage --out build/signoff/function-top

function-slice:
	$(SIGNOFF) run signoff/lachute_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/function-slice
