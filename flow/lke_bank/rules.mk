# lke_bank checks beyond the stages

# SRAM clock pins against the register leaves, at the slow and the fast corner
# Each corner is timed in a session of its own, on the database of SRAM_CLOCK_STAGE.
SRAM_CLOCK_STAGE ?= final
.PHONY: lke_bank-sram-clocks
lke_bank-sram-clocks: $(BUILD)/lke_bank/$(SRAM_CLOCK_STAGE).done
	@$(foreach corner,SS FF,$(call stage_env,lke_bank,sram_clocks,$(SRAM_CLOCK_STAGE),$(corner)) \
		$(call run_layout,lke_bank,sram_clocks_$(SRAM_CLOCK_STAGE)_$(corner),flow/lke_bank/sram_clocks.tcl) && \
		cat $(BUILD)/lke_bank/reports/sram_clocks.$(SRAM_CLOCK_STAGE).$(corner).rpt &&) true

# The area-recovered bank is another layout of the same module, from the same scripts, in its own folder.
# Each bank's outline, ring and halos are its entry of flow/lke_bank/floorplans.json.
# The large-table bank is the same module at the define's geometry.
BANKS := lke_bank lke_bank_ar lke_bank_2k
BLOCKS += lke_bank_ar lke_bank_2k
lke_bank_SCRIPTS += flow/lke_bank/floorplans.json
$(foreach bank,lke_bank_ar lke_bank_2k,$(foreach variable,STAGES RTL SDC CHECK_STAGE SCRIPTS,\
	$(eval $(bank)_$(variable) := $(lke_bank_$(variable))))$(eval $(bank)_DESIGN := lke_bank)$(eval $(bank)_FLOW := lke_bank))
LARGE_TABLE_DEFINES := LKE_LARGE_TABLE
LARGE_TABLE_BANKS := lke_bank_2k
lke_bank_2k_DEFINES := $(LARGE_TABLE_DEFINES)
XCHECK_DESIGN_lke_bank_2k := designs/lke_top_2k.json
$(foreach bank,$(BANKS),$(eval $(bank)_CHECK_ARGS := --plan flow/lke_bank/floorplans.json --level $(bank) --utilization 64))
lke_bank_ar_CHECK_ARGS += --min-halo 0.54
lke_bank_2k_CHECK_ARGS += --min-halo 0.54

# Worst path of each class of a bank, setup at SS and hold at FF, one corner a session
# CLASS_STAGE names the database, final with its extracted wires or place with estimated ones.
CLASS_STAGE ?= final
define bank_class_rules
.PHONY: $(1)-path-classes
$(1)-path-classes: $(BUILD)/$(1)/$(CLASS_STAGE).done
	@$$(call stage_env,$(1),classes,$(CLASS_STAGE),SS) $(call run_layout,$(1),classes_$(CLASS_STAGE)_SS,scripts/bank_path_classes.tcl)
	@$$(call stage_env,$(1),classes,$(CLASS_STAGE),FF) $(call run_layout,$(1),classes_$(CLASS_STAGE)_FF,scripts/bank_path_classes.tcl)
	@grep -h "^class" $(BUILD)/$(1)/classes_$(CLASS_STAGE)_SS.log $(BUILD)/$(1)/classes_$(CLASS_STAGE)_FF.log
endef
$(foreach bank,$(BANKS),$(eval $(call bank_class_rules,$(bank))))

# Global route of a bank's placement, with its overflow by region and a picture of it
# The route stage needs the clock tree, so this sizes the channels before the outline is fixed. The boxes
# are drawn a few thousand at a time, which keeps each command line within the shell's limit.
define bank_global_route_rules
.PHONY: $(1)-global-route
$(1)-global-route: $(BUILD)/$(1)/place.done
	@$$(call stage_env,$(1),global_route,place) $(call run_layout,$(1),global_route,flow/lke_bank/global_route.tcl)
	@grep -h "GRT-9010\|^timing on\|channel:\|^overflow" $(BUILD)/$(1)/global_route.log
	@BLOCK_DIR=$(BUILD)/$(1) STAGE=place RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEFS) $($(1)_LEFS)" \
		openroad -no_init -no_splash -exit scripts/congestion_picture.tcl > $(BUILD)/$(1)/place_congestion_picture.log 2>&1 || \
		{ tail -5 $(BUILD)/$(1)/place_congestion_picture.log; exit 1; }
	@cp $(BUILD)/$(1)/place.congestion.png $(BUILD)/$(1)/place_congestion.png
	@rm -rf $(BUILD)/$(1)/place_congestion_boxes && mkdir $(BUILD)/$(1)/place_congestion_boxes && \
		split -l 2000 $(BUILD)/$(1)/place.congestion.boxes $(BUILD)/$(1)/place_congestion_boxes/part_ && \
		for part in $(BUILD)/$(1)/place_congestion_boxes/part_*; do \
			convert $(BUILD)/$(1)/place_congestion.png -fill 'rgba(255,0,0,0.6)' -stroke red \
				-draw "$$$$(tr '\n' ' ' < $$$$part)" $(BUILD)/$(1)/place_congestion.png || exit 1; done
	@echo "== wrote $(BUILD)/$(1)/place_congestion.png"
endef
$(foreach bank,$(BANKS),$(eval $(call bank_global_route_rules,$(bank))))
