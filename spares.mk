# Spare cell figures

# Wire length per leg as a multiple of the largest spare distance
# The wires are half as long again as the distance, for routing detours and for a driver and load that are
# not both next to the spare.
SPARE_DETOUR := 1.5

# Time each spare master between two registers for slew, setup, hold and the crossing from axi_clk to clk,
# and sum the spares' leakage
# A top that starts from another's layout has that level's spares and plan, and its sign-off report
# stands for that level's where make signoff signs it off in that level's place.
spare_tops = $(foreach top,$(SPARE_TOPS),$(if $($(top)_START),,$(top)))
# The plan's other levels, such as the large table's, are judged where their folders are given.
SPARE_BANKS ?= $(PRODUCT_BANKS)
SPARE_TOPS ?= $(PRODUCT_TOPS)
spare_report = $(BUILD)/signoff/$(or $(SPARE_CONFIG_$(1)),$(TOP_CONFIG_$(1)))/report.json
.PHONY: spare-reach
spare-reach:
	@echo "== spare reach and leakage, netlists, logs and tables in $(CHECKS)/spare-reach"
	@LIBERTY_SS="$(LIBS_SS)" LIBERTY_TT="$(LIBS_TT)" LIBERTY_FF="$(LIBS_FF)" scripts/spare-reach \
		--plan flow/common/spares.json --detour $(SPARE_DETOUR) $(foreach level,$(SPARE_BANKS) $(spare_tops),--level $(level)) \
		$(foreach bank,$(SPARE_BANKS),--sdc $(bank)=$(lke_bank_SDC)) $(foreach top,$(spare_tops),--sdc $(top)=$($(top)_SDC)) \
		--crossing constraints/lke_top.func.sdc \
		$(foreach bank,$(SPARE_BANKS),--signoff $(bank)=$(BUILD)/signoff/$(BANK_CONFIG_$(bank))/report.json) \
		$(foreach top,$(spare_tops),--signoff $(top)=$(call spare_report,$(top))) \
		--rc $(PLATFORM_DIR)/setRC.tcl --work $(CHECKS)/spare-reach --tool "$(check_timing_command)"
