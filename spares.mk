# Spare cell figures

# Wire length per leg as a multiple of the largest spare distance
# The wires are half as long again as the distance, for routing detours and for a driver and load that are
# not both next to the spare.
SPARE_DETOUR := 1.5

# Time each spare master between two registers for slew, setup, hold and the crossing from axi_clk to clk,
# and sum the spares' leakage
.PHONY: spare-reach
spare-reach:
	@echo "== spare reach and leakage, netlists, logs and tables in $(CHECKS)/spare-reach"
	@LIBERTY_SS="$(LIBS_SS)" LIBERTY_TT="$(LIBS_TT)" LIBERTY_FF="$(LIBS_FF)" scripts/spare-reach \
		--plan flow/common/spares.json --detour $(SPARE_DETOUR) \
		$(foreach bank,$(BANKS),--sdc $(bank)=$(lke_bank_SDC)) $(foreach top,$(TOPS),--sdc $(top)=$($(top)_SDC)) \
		--crossing constraints/lke_top.func.sdc \
		$(foreach bank,$(BANKS),--signoff $(bank)=$(BUILD)/signoff/$(BANK_CONFIG_$(bank))/report.json) \
		$(foreach top,$(TOPS),--signoff $(top)=$(BUILD)/signoff/$(TOP_CONFIG_$(top))/report.json) \
		--rc $(PLATFORM_DIR)/setRC.tcl --work $(CHECKS)/spare-reach --tool "$(check_timing_command)"
