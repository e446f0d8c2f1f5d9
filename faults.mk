# Faults of the RTL against the bench

# Each fault is applied alone to a copy of the tracked sources under $(FAULTS). The cell and SRAM models are
# those of checks.mk.
FAULTS ?= $(BUILD)/faults
CLEAR_FAULTS := tests/faults/counter_clear.toml

.PHONY: faults
faults:
	@echo "== faults of the counter clear against the clear run, logs in $(FAULTS)"
	@scripts/run-faults $(CLEAR_FAULTS) --cells $(CELL_MODELS) --model $(SRAM_MODEL) --run +test=clear \
		--work $(FAULTS) --simulator "$(call check_sim_command,lke_tb)"
