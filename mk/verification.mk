# saturation bench and coverage targets

.PHONY: bench-saturation coverage-top coverage-slice

SATURATION := build/verification/saturation
BENCH_FILES := tb/lachute_tb_pkg.sv tb/lachute_tb.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The saturation run needs 8.4 million cycles, so it is kept out of the
# sign-off bench list and run here as a plain Verilator binary.
$(SATURATION)/obj/bench: $(TOP_RTL) $(wildcard models/*.sv) $(BENCH_FILES)
	@echo "bench-saturation: building the testbench"
	verilator --binary --timing -j $(NUM_CORES) --top-module lachute_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		-Mdir $(SATURATION)/obj -o bench \
		$(CELL_MODELS) $(wildcard models/*.sv) $(call design_files,design.json) $(BENCH_FILES) \
		> $(SATURATION)/build.log 2>&1 || { tail -n 20 $(SATURATION)/build.log; exit 1; }

# Judge the run by its last line, as the sign-off command does. Verilator's
# own closing lines start with "- " and are skipped.
bench-saturation: $(SATURATION)/obj/bench
	@echo "bench-saturation: running +test=saturation"
	$(SATURATION)/obj/bench +test=saturation +verilator+seed+1 +verilator+quiet +period_ns=0.943 \
		2>&1 | tee $(SATURATION)/saturation.log
	@grep -v -e '^- ' -e '^$$' $(SATURATION)/saturation.log | tail -n 1 | grep -qx 'BENCH PASS' \
		|| { echo "bench-saturation: the last line is not BENCH PASS"; exit 1; }
	@echo "bench-saturation: pass"

$(SATURATION)/obj/bench: | $(SATURATION)

$(SATURATION):
	mkdir -p $@

coverage-top:
	$(SIGNOFF) run signoff/lachute.toml --only lock,design,coverage --out build/signoff/coverage-top

coverage-slice:
	$(SIGNOFF) run signoff/lachute_slice.toml --only lock,design,coverage --out build/signoff/coverage-slice

# key to sketch write latency
# The latency bench wraps the sign-off testbench and pairs each accepted key
# with its write into the /16 slice's banks. It reaches inside the design, so
# it stays out of the sign-off bench list.
.PHONY: bench-latency bench-latency-damaged

LATENCY := build/verification/latency
LATENCY_RUNS := directed collisions splits resets review workload

$(LATENCY)/obj/bench: $(TOP_RTL) $(wildcard models/*.sv) $(BENCH_FILES) tb/lachute_latency_tb.sv | $(LATENCY)
	@echo "bench-latency: building the latency bench"
	verilator --binary --timing -j $(NUM_CORES) --top-module lachute_latency_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		-Mdir $(LATENCY)/obj -o bench \
		$(CELL_MODELS) $(wildcard models/*.sv) $(call design_files,design.json) $(BENCH_FILES) tb/lachute_latency_tb.sv \
		> $(LATENCY)/build.log 2>&1 || { tail -n 20 $(LATENCY)/build.log; exit 1; }

$(LATENCY):
	mkdir -p $@

# Each run must end its bench with BENCH PASS and its latency check with LATENCY PASS.
bench-latency: $(LATENCY)/obj/bench
	@for run in $(LATENCY_RUNS); do \
		echo "bench-latency: running +test=$$run"; \
		$(LATENCY)/obj/bench +test=$$run +verilator+seed+1 +verilator+quiet +period_ns=0.943 \
			> $(LATENCY)/$$run.log 2>&1; \
		grep "^latency:" $(LATENCY)/$$run.log; \
		grep -qx "BENCH PASS" $(LATENCY)/$$run.log && grep -qx "LATENCY PASS" $(LATENCY)/$$run.log \
			|| { tail -n 20 $(LATENCY)/$$run.log; echo "bench-latency: run $$run failed"; exit 1; }; \
	done
	@echo "bench-latency: pass"

bench-latency-damaged: $(LATENCY)/obj/bench
	@$(call expect_failure,latency_damaged.log,sh -c '$(LATENCY)/obj/bench +test=workload +latency_damage \
		+verilator+seed+1 +verilator+quiet +period_ns=0.943 > $(LATENCY)/damaged.log 2>&1; \
		cat $(LATENCY)/damaged.log; grep -qx "LATENCY PASS" $(LATENCY)/damaged.log')

# mutants that no test can catch: equivalence of the mutated sketch row
.PHONY: mutant-proofs mutant-proofs-damaged

mutant-proofs:
	$(PYTHON) tests/cases/mutant_equivalence.py --out build/verification/mutant_equivalence

mutant-proofs-damaged:
	@$(call expect_failure,mutant_proofs_damaged.log,$(PYTHON) tests/cases/mutant_equivalence.py --damage \
		--out build/verification/mutant_equivalence_damaged slice_5)
