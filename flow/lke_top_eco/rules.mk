# Release 2.1 top: the ID's revision, made on release 2.0's routed top with its spare cells

# The change starts from the top's final database and runs as a stage of lke_top in a folder of its
# own. The top's final stage then writes its outputs there, with the changed bank's views and layout.
TOP_ECO_DIR := $(BUILD)/lke_top_eco
TOP_ECO_START := $(BUILD)/lke_top/final
lke_top_eco_STAGES := $(lke_top_STAGES) start change
lke_top_eco_LEFS := $(BANK_ECO_DIR)/views/lke_bank.lef
lke_top_eco_GDS := $(BANK_ECO_DIR)/final.gds

# The change takes the settings of the top's repair stage, and the final stage its own.
# $(1) stage, $(2) previous stage
top_eco_env = $(call stage_env,lke_top,$(if $(filter change paths,$(1)),eco,$(1)),$(2)) STAGE=$(1) PREV_STAGE=$(2) \
	STAGES="$(lke_top_eco_STAGES)" BLOCK_DIR=$(TOP_ECO_DIR) LEF_FILES="$(LEFS) $(lke_top_eco_LEFS)" \
	LIBERTY_FILES="$(LIBS_SS) $(BANK_ECO_DIR)/views/lke_bank_SS.lib" \
	HOLD_LIBERTY_FILES="$(LIBS_$(HOLD_CORNER)) $(BANK_ECO_DIR)/views/lke_bank_$(HOLD_CORNER).lib"

# The base stages' databases are replaced by the ones that each stage of the change reads.
top_eco_inputs = $(filter-out $(BUILD)/lke_top/% $(BUILD)/lke_bank/%,$(call stage_inputs,lke_top,$(1),$(2))) \
	$(BANK_ECO_DIR)/views/lke_bank.lef $(BANK_ECO_DIR)/views/lke_bank_SS.lib $(BANK_ECO_DIR)/views/lke_bank_FF.lib
top_eco_change_inputs := flow/lke_top_eco/change.tcl $(ECO_ROUTE_SCRIPTS) $(call top_eco_inputs,eco,route) \
	$(TOP_ECO_START).odb $(TOP_ECO_START).spef
top_eco_final_inputs := $(call top_eco_inputs,final,eco) $(TOP_ECO_DIR)/change.odb

# $(1) stage, $(2) inputs, $(3) stage before it
define top_eco_stamp
$(TOP_ECO_DIR)/$(1).stamp: $(3) FORCE
	@mkdir -p $(TOP_ECO_DIR)
	@( md5sum $(2); echo "$(stage_settings)" | md5sum ) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lke_top_eco $(1): inputs changed"; fi
endef
$(eval $(call top_eco_stamp,change,$(top_eco_change_inputs),$(BUILD)/lke_top/final.done $(BANK_ECO_DIR)/views.done))
$(eval $(call top_eco_stamp,final,$(top_eco_final_inputs),$(TOP_ECO_DIR)/change.done))

$(TOP_ECO_DIR)/change.done: $(TOP_ECO_DIR)/change.stamp
	@echo "== lke_top_eco change, logs in $(TOP_ECO_DIR)"
	@cp $(TOP_ECO_START).odb $(TOP_ECO_DIR)/start.odb
	@$(call top_eco_env,change,start) START_SPEF=$(TOP_ECO_START).spef \
		$(call run_layout,lke_top_eco,change_edit,flow/lke_top_eco/change.tcl)
	@$(call route_change,$(TOP_ECO_DIR),lke_top_eco,$(call top_eco_env,change,synth))
	@touch $@

$(TOP_ECO_DIR)/final.done: $(TOP_ECO_DIR)/final.stamp $(BANK_ECO_DIR)/final.done
	@echo "== lke_top_eco final, log in $(TOP_ECO_DIR)"
	@$(call top_eco_env,final,change) $(call run_layout,lke_top_eco,final,flow/common/final.tcl) && \
		$(call final_outputs,lke_top_eco)
	@touch $@

.PHONY: lke_top_eco lke_top_eco-change
lke_top_eco-change: $(TOP_ECO_DIR)/change.done
# The change's sign-off also reads the design description of the patched copy
lke_top_eco: ECO_PATCH = $(RELEASE_PATCH)
lke_top_eco: $(TOP_ECO_DIR)/final.done $(BUILD)/eco/design.json $(BUILD)/eco/synth.done

# Worst setup and hold through each net of the change and each freed net, on release 2.0's top and on the changed one
.PHONY: lke_top_eco-paths
lke_top_eco-paths: $(TOP_ECO_DIR)/final.done
	@cat $(TOP_ECO_DIR)/reports/change.nets.txt $(TOP_ECO_DIR)/change.free_nets.txt > $(TOP_ECO_DIR)/reports/paths.nets.txt
	@$(call top_eco_env,paths,start) SPEF_FILE=$(TOP_ECO_START).spef NETS_FILE=$(TOP_ECO_DIR)/reports/paths.nets.txt \
		PATHS_FILE=$(TOP_ECO_DIR)/reports/paths.start.csv $(call run_layout,lke_top_eco,paths_start,flow/eco/paths.tcl)
	@$(call top_eco_env,paths,final) SPEF_FILE=$(TOP_ECO_DIR)/final.spef NETS_FILE=$(TOP_ECO_DIR)/reports/paths.nets.txt \
		PATHS_FILE=$(TOP_ECO_DIR)/reports/paths.final.csv $(call run_layout,lke_top_eco,paths_final,flow/eco/paths.tcl)
	@$(call join_paths,$(TOP_ECO_DIR)/reports)

# Worst paths between clk and axi_clk on the changed top, setup at SS and hold at FF, one corner a session
# $(1) corner
top_eco_corner_env = $(call stage_env,lke_top,crossings,final,$(1)) BLOCK_DIR=$(TOP_ECO_DIR) \
	LEF_FILES="$(LEFS) $(lke_top_eco_LEFS)" LIBERTY_FILES="$(LIBS_$(1)) $(BANK_ECO_DIR)/views/lke_bank_$(1).lib"

.PHONY: lke_top_eco-crossings
lke_top_eco-crossings: $(TOP_ECO_DIR)/final.done
	@$(call top_eco_corner_env,SS) $(call run_layout,lke_top_eco,crossings_SS,scripts/crossings.tcl)
	@$(call top_eco_corner_env,FF) $(call run_layout,lke_top_eco,crossings_FF,scripts/crossings.tcl)
	@grep -h "^crossing" $(TOP_ECO_DIR)/crossings_SS.log $(TOP_ECO_DIR)/crossings_FF.log

$(eval $(call eco_picture_rules,lke_top_eco,8,0.05,$(LEFS) $(lke_top_eco_LEFS)))
