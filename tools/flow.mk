# Tool command lines of the flow
#
# The Makefile runs every step through the variables below, so that a change of tools stays in this file.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis: tools/synth.tcl reads its settings from the environment
# $(1) block
run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1

# Layout session: one script, one log
# $(1) block, $(2) log name, $(3) script
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log $(3) > /dev/null

# Equivalence reference from the RTL, without the scan outputs
# $(1) block, $(2) output file, $(3) level, whose defines set the geometry
run_reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBS_SS) $($(1)_LIBS_SS),--lib $(lib)) \
	$(foreach box,$($(1)_BLACK_BOXES),--blackbox $(box)) --remove-port scan_out $(foreach define,$($(3)_DEFINES),-D $(define)) \
	--findings $(2).findings -o $(2) $($(1)_RTL) > $(2).log 2>&1

# Equivalence check, run in the real folder of the job with its inputs one folder below
# $(1) job folder
run_equiv = cd -P $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1

# Job file of the equivalence check
EQUIV_JOB := tools/eqcheck/job.yaml.in

# Tool-specific additions to the flow's stages, sourced at the end of a stage if present
FLOW_HOOKS := tools/hooks

# Presence of the flow's tools
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Simulation of the own checks, in four states, with the cells' timing paths off
# The check appends the path of its file list.
# $(1) top module of the testbench
check_sim_command = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top $(1) -f

# The same with defines, for a testbench run at another table geometry
# $(1) top module of the testbench, $(2) defines
check_sim_define_command = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	$(foreach define,$(2),-D $(define)) --top $(1) -f

# Two-state build of the testbench with sign-off's bench options, for comparing its output
bench_build_command = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS)

# Timing session of the own checks on the flat design; the check appends its script
check_timing_command = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads 4
