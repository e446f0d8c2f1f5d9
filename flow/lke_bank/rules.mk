# lke_bank checks beyond the stages

# SRAM clock pins against the register leaves, at the slow and the fast corner
# Each corner is timed in a session of its own, on the database of SRAM_CLOCK_STAGE.
SRAM_CLOCK_STAGE ?= final
.PHONY: lke_bank-sram-clocks
lke_bank-sram-clocks: $(BUILD)/lke_bank/$(SRAM_CLOCK_STAGE).done
	@$(foreach corner,SS FF,$(call stage_env,lke_bank,sram_clocks,$(SRAM_CLOCK_STAGE),$(corner)) \
		$(call run_layout,lke_bank,sram_clocks_$(SRAM_CLOCK_STAGE)_$(corner),flow/lke_bank/sram_clocks.tcl) && \
		cat $(BUILD)/lke_bank/reports/sram_clocks.$(SRAM_CLOCK_STAGE).$(corner).rpt &&) true
