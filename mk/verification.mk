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
