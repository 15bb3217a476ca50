# candidate list testbench

.PHONY: list-test

LIST_TEST_DIR := build/list_test
LIST_TEST_FILES := rtl/lachute_pkg.sv rtl/lachute_hash_pkg.sv rtl/clock_gate.sv rtl/list_ram_256x128.sv \
	models/fakeram_256x128.sv rtl/queue_ram_256x64.sv models/fakeram_256x64.sv tests/list/ICGx1_ASAP7_75t_R.sv \
	rtl/lachute_list.sv rtl/lachute_list_engine.sv rtl/lachute_list_insert.sv rtl/lachute_list_merge.sv \
	rtl/lachute_list_stash.sv rtl/lachute_request_filter.sv rtl/lachute_request_queue.sv \
	rtl/lachute_report_stream.sv rtl/lachute_report_out.sv tests/list/lachute_list_tb.sv

# Build and run the bench; a missing tool or a run without the pass line fails.
list-test:
	@command -v verilator > /dev/null || { echo "list-test: verilator not found"; exit 1; }
	mkdir -p $(LIST_TEST_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module lachute_list_tb -Mdir $(LIST_TEST_DIR)/obj -Irtl $(LIST_TEST_FILES) > $(LIST_TEST_DIR)/build.log 2>&1 \
		|| { tail -40 $(LIST_TEST_DIR)/build.log; exit 1; }
	$(LIST_TEST_DIR)/obj/Vlachute_list_tb | tee $(LIST_TEST_DIR)/run.log
	grep -q "^BENCH PASS" $(LIST_TEST_DIR)/run.log

# report request path testbench, four-state

.PHONY: requests-test

REQUESTS_TEST_DIR := build/requests_test
REQUESTS_SEED ?= 1
REQUESTS_TEST_FILES := rtl/lachute_pkg.sv rtl/lachute_hash_pkg.sv rtl/clock_gate.sv tests/list/ICGx1_ASAP7_75t_R.sv \
	rtl/queue_ram_256x64.sv models/fakeram_256x64.sv rtl/lachute_request_filter.sv rtl/lachute_request_queue.sv \
	tests/requests/lachute_request_path_tb.sv

# Run in Icarus, which keeps an out-of-range select unknown as the standard asks.
requests-test:
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "requests-test: iverilog or vvp not found"; exit 1; }
	mkdir -p $(REQUESTS_TEST_DIR)
	iverilog -g2012 -s lachute_request_path_tb -o $(REQUESTS_TEST_DIR)/requests.vvp $(REQUESTS_TEST_FILES)
	vvp -n $(REQUESTS_TEST_DIR)/requests.vvp +seed=$(REQUESTS_SEED) | tee $(REQUESTS_TEST_DIR)/run.log
	grep -q "^BENCH PASS" $(REQUESTS_TEST_DIR)/run.log
