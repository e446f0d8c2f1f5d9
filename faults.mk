# Faults of the RTL against the bench

# Each fault is applied alone to a copy of the tracked sources under $(FAULTS), and the patches that
# sign-off's faults check applies are then held to the lists. The cell and SRAM models are
# those of checks.mk. The counter clear's faults run against the clear run, the expiry's against the expiry
# run and the ID's against the AXI4-Lite run. The large table's ID faults run at its geometry.
FAULTS ?= $(BUILD)/faults
CLEAR_FAULTS := tests/faults/counter_clear.toml
EXPIRY_FAULTS := tests/faults/release_2_1.toml
ID_FAULTS := tests/faults/release_2_1_id.toml
LARGE_ID_FAULTS := tests/faults/release_6_0_id.toml

.PHONY: faults
faults:
	@echo "== faults of the counter clear against the clear run, logs in $(FAULTS)"
	@scripts/run-faults $(CLEAR_FAULTS) --cells $(CELL_MODELS) --model $(SRAM_MODEL) --run +test=clear \
		--work $(FAULTS) --simulator "$(call check_sim_command,lke_tb)"
	@echo "== faults of the expiry against the expiry run, logs in $(FAULTS)/expiry"
	@scripts/run-faults $(EXPIRY_FAULTS) --cells $(CELL_MODELS) --model $(SRAM_MODEL) --run +test=expiry \
		--work $(FAULTS)/expiry --simulator "$(call check_sim_command,lke_tb)"
	@echo "== faults of the engine ID against the AXI4-Lite run, logs in $(FAULTS)/id"
	@scripts/run-faults $(ID_FAULTS) --cells $(CELL_MODELS) --model $(SRAM_MODEL) --run +test=axi \
		--work $(FAULTS)/id --simulator "$(call check_sim_command,lke_tb)"
	@echo "== faults of the large table's ID against its AXI4-Lite run, logs in $(FAULTS)/large-id"
	@scripts/run-faults $(LARGE_ID_FAULTS) --design designs/lke_top_2k.json --cells $(CELL_MODELS) --model $(SRAM_MODEL) \
		--run +test=axi --work $(FAULTS)/large-id --simulator "$(call check_sim_command,lke_tb)"
	@echo "== patches of the fault lists for sign-off's faults check"
	@scripts/fault-patches $(CLEAR_FAULTS) --run clear --check
	@scripts/fault-patches $(EXPIRY_FAULTS) --run expiry --check
	@scripts/fault-patches $(ID_FAULTS) --run axi --check
	@scripts/fault-patches $(LARGE_ID_FAULTS) --run axi --prefix large_axi --check
