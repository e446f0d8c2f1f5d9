# Power of the light load, and the share of clock pins behind gates

# Light load at both levels
# The testbench's run test=latency sends one request at a time. Each level's configuration is copied
# with that run as the power workload, and only the power and drop checks run, each in a folder of its
# own. Sign-off counts a bank at the top with the figure of a whole sign-off run only, so the top's copy
# states the bank's light-load figure as the bank's macro power.
LIGHT := $(BUILD)/power-light
LIGHT_WORKLOAD := test=latency
BANK_CONFIG_lke_bank := lke_bank_lp
BANK_CONFIG_lke_bank_ar := lke_bank_ar
BANK_CONFIG_lke_bank_2k := lke_bank_2k
light_bank_report = $(BUILD)/signoff/light-$(BANK_CONFIG_$(1))/report.json

.PHONY: power-light power-light-bank report-gating

power-light: $(foreach bank,$(PRODUCT_BANKS),power-light-$(bank)) $(foreach top,$(PRODUCT_TOPS),power-light-$(top))
power-light-bank: power-light-lke_bank

# Light load of one bank
# $(1) bank, $(2) its configuration
define light_bank_rules
.PHONY: power-light-$(1)
power-light-$(1): $(BUILD)/$(1)/final.done
	@mkdir -p $(LIGHT)
	@echo "== light-load power of $(2), log in $(LIGHT)"
	@sed -e "s|^\[power\]$$$$|[power]\nworkload = \"$(LIGHT_WORKLOAD)\"|" signoff/$(2).toml > $(LIGHT)/$(2).toml
	@test $$$$(grep -c '^workload = ' $(LIGHT)/$(2).toml) -eq 1 || \
		{ echo "power-light: the bank's copy does not name the light workload"; exit 1; }
	@signoff run $(LIGHT)/$(2).toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff/light-$(2) \
		> $(LIGHT)/$(2).log 2>&1; grep -E "^(PASS|FAIL) +(power|ir)|^figures|^SIGNOFF" $(LIGHT)/$(2).log
	@grep -q '^PASS  power' $(LIGHT)/$(2).log
endef
$(foreach bank,$(BANKS),$(eval $(call light_bank_rules,$(bank),$(BANK_CONFIG_$(bank)))))

# Light load of one top, with its bank's light-load figure
# $(1) top, $(2) its configuration, $(3) its bank
define light_top_rules
.PHONY: power-light-$(1)
power-light-$(1): $(BUILD)/$(1)/final.done power-light-$(3)
	@echo "== light-load power of $(2), log in $(LIGHT)"
	@bank=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(call light_bank_report,$(3))) || { echo "power-light: no power figure in $(call light_bank_report,$(3))"; exit 1; }; \
		sed -e "s|^\[power\]$$$$|[power]\nworkload = \"$(LIGHT_WORKLOAD)\"\nmacro_mw.lke_bank = $$$$bank|" \
		signoff/$(2).toml > $(LIGHT)/$(2).toml; \
		echo "each bank counts with its light-load figure of $$$$bank mW"
	@test $$$$(grep -c '^workload = \|^macro_mw.lke_bank = ' $(LIGHT)/$(2).toml) -eq 2 || \
		{ echo "power-light: the top's copy does not name the light workload and the bank's light-load power"; exit 1; }
	@signoff run $(LIGHT)/$(2).toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff/light-$(2) \
		> $(LIGHT)/$(2).log 2>&1; grep -E "^(PASS|FAIL) +(power|ir)|note: .*lke_bank|^figures|^SIGNOFF" $(LIGHT)/$(2).log
	@grep -q '^PASS  power' $(LIGHT)/$(2).log
endef
$(foreach top,$(TOPS),$(eval $(call light_top_rules,$(top),$(TOP_CONFIG_$(top)),$(TOP_BANK_$(top)))))

# Registers and SRAM clock pins behind clock gates, in each level's final netlist
report-gating: $(BUILD)/lke_bank/final.done $(foreach top,$(PRODUCT_TOPS),$(BUILD)/$(top)/final.done)
	@scripts/report-gating --netlist $(BUILD)/lke_bank/final.v --top lke_bank
	@$(foreach top,$(PRODUCT_TOPS),scripts/report-gating --netlist $(BUILD)/$(top)/final.v --top lke_top &&) true
