# Testbench at both table geometries

# The comparison builds both testbenches in two states, as sign-off's bench check does, with the simulator's
# compiled mode and sign-off's options, and runs every run of design.json with the first clock's period last.
# The reference is the testbench whose same-bank injection trace expects B-1, which changed only that trace's
# lines of the axi run against the testbench before it.
BENCH_REFERENCE ?= 8bbd617
BENCH_WORK ?= $(BUILD)/bench
BENCH_BUILD_COMMAND = $(bench_build_command)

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
