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

# Faults of release 2.1's change against the patched tree: the expiry's against the expiry run, the ID's
# against the AXI4-Lite run
RELEASE_2_1_FAULTS := tests/faults/release_2_1.toml
RELEASE_2_1_ID_FAULTS := tests/faults/release_2_1_id.toml

.PHONY: faults-2.1
faults-2.1: ECO_PATCH = eco/release_2_1.patch
faults-2.1: eco-tree
	@echo "== faults of release 2.1's change, logs in $(FAULTS)-2.1"
	@scripts/run-faults $(RELEASE_2_1_FAULTS) --root $(ECO_TREE) --copy --cells $(CELL_MODELS) --model $(SRAM_MODEL) \
		--run +test=expiry --work $(FAULTS)-2.1/expiry --simulator "$(call check_sim_command,lke_tb)"
	@scripts/run-faults $(RELEASE_2_1_ID_FAULTS) --root $(ECO_TREE) --copy --cells $(CELL_MODELS) --model $(SRAM_MODEL) \
		--run +test=axi --work $(FAULTS)-2.1/id --simulator "$(call check_sim_command,lke_tb)"
