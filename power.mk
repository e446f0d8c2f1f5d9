# Power of the light load, and the share of clock pins behind gates

# Light load at both levels
# The testbench's run test=latency sends one request at a time. Each level's configuration is copied
# with that run as the power workload, and the top's copy counts each bank at the bank's light-load
# figure. Only the power and drop checks run, each in a folder of its own.
LIGHT := $(BUILD)/power-light
LIGHT_WORKLOAD := test=latency

.PHONY: power-light report-gating

power-light: $(BUILD)/lke_bank/final.done $(BUILD)/lke_top/final.done
	@mkdir -p $(LIGHT)
	@echo "== light-load power of lke_bank_lp, log in $(LIGHT)"
	@( cat signoff/lke_bank_lp.toml; printf '\n[power]\nworkload = "%s"\n' "$(LIGHT_WORKLOAD)" ) > $(LIGHT)/lke_bank_lp.toml
	@signoff run $(LIGHT)/lke_bank_lp.toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff/light-lke_bank_lp \
		> $(LIGHT)/lke_bank_lp.log 2>&1; grep -E "^(PASS|FAIL) +(power|ir)|^figures|^SIGNOFF" $(LIGHT)/lke_bank_lp.log
	@grep -q '^PASS  power' $(LIGHT)/lke_bank_lp.log
	@echo "== light-load power of lke_top_lp, log in $(LIGHT)"
	@sed -e 's|^\[power\]$$|[power]\nworkload = "$(LIGHT_WORKLOAD)"|' \
		-e 's|build/signoff/lke_bank_lp/report.json|build/signoff/light-lke_bank_lp/report.json|' \
		signoff/lke_top_lp.toml > $(LIGHT)/lke_top_lp.toml
	@test $$(grep -c 'light-lke_bank_lp/report.json\|^workload = ' $(LIGHT)/lke_top_lp.toml) -eq 2 || \
		{ echo "power-light: the top's copy does not name the light workload and the bank's light report"; exit 1; }
	@signoff run $(LIGHT)/lke_top_lp.toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff/light-lke_top_lp \
		> $(LIGHT)/lke_top_lp.log 2>&1; grep -E "^(PASS|FAIL) +(power|ir)|^figures|^SIGNOFF" $(LIGHT)/lke_top_lp.log
	@grep -q '^PASS  power' $(LIGHT)/lke_top_lp.log

# Registers and SRAM clock pins behind clock gates, in each level's final netlist
report-gating: $(BUILD)/lke_bank/final.done $(BUILD)/lke_top/final.done
	@scripts/report-gating --netlist $(BUILD)/lke_bank/final.v --top lke_bank
	@scripts/report-gating --netlist $(BUILD)/lke_top/final.v --top lke_top
