# Testbench at both table geometries

# The comparison builds both testbenches as sign-off's bench check does, with the same simulator and options,
# and runs every run of design.json with the first clock's period last.
BENCH_REFERENCE ?= a3fe819
BENCH_WORK ?= $(BUILD)/bench
BENCH_BUILD_COMMAND = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS)

.PHONY: bench-compare capacity
bench-compare:
	@echo "== testbench output of the work tree against commit $(BENCH_REFERENCE), logs in $(BENCH_WORK)/compare"
	@scripts/compare-bench --old $(BENCH_REFERENCE) --model $(SRAM_MODEL) --simulator "$(BENCH_BUILD_COMMAND)" \
		--work $(BENCH_WORK)/compare

capacity:
	@echo "== share of full sets at both table geometries, logs in $(BENCH_WORK)/capacity"
	@scripts/capacity-figure --cells $(CELL_MODELS) --model $(SRAM_MODEL) --work $(BENCH_WORK)/capacity \
		--geometry "default=$(call check_sim_command,lke_tb)" \
		--geometry "large=$(call check_sim_define_command,lke_tb,LKE_LARGE_TABLE)"
