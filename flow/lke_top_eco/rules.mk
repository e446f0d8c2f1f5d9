# Release 1.1 top: the counter clear as an ECO on release 1.0's routed top

# The change starts from the top's database after its repair stage, and the final stage of the
# top writes its outputs. Both run as stages of lke_top in a folder of their own.
ECO_DIR := $(BUILD)/lke_top_eco
ECO_START := $(BUILD)/lke_top/eco
ECO_REFERENCE ?= $(BUILD)/eco/synth.v
lke_top_eco_STAGES := $(lke_top_STAGES) start change
lke_top_eco_LEFS := $(lke_top_LEFS)
lke_top_eco_GDS := $(lke_top_GDS)

# $(1) stage, $(2) previous stage
eco_env = $(call stage_env,lke_top,eco,route) STAGE=$(1) PREV_STAGE=$(2) STAGES="$(lke_top_eco_STAGES)" BLOCK_DIR=$(ECO_DIR)

eco_change_inputs := flow/lke_top_eco/change.tcl $(call stage_inputs,lke_top,eco,route) $(ECO_START).odb $(ECO_START).spef \
	$(ECO_REFERENCE)
eco_final_inputs := $(call stage_inputs,lke_top,final,eco) $(ECO_DIR)/change.odb

$(ECO_DIR)/change.stamp: $(BUILD)/lke_top/eco.done $(BUILD)/eco/synth.done FORCE
	@mkdir -p $(ECO_DIR)
	@( md5sum $(filter-out $(BUILD)/lke_top/route.odb,$(eco_change_inputs)); echo "$(stage_settings)" | md5sum ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lke_top_eco change: inputs changed"; fi

$(ECO_DIR)/change.done: $(ECO_DIR)/change.stamp
	@echo "== lke_top_eco change, log in $(ECO_DIR)"
	@cp $(ECO_START).odb $(ECO_DIR)/start.odb
	@$(call eco_env,change,start) START_SPEF=$(ECO_START).spef ECO_REFERENCE=$(ECO_REFERENCE) \
		$(call run_layout,lke_top_eco,change,flow/lke_top_eco/change.tcl)
	@touch $@

$(ECO_DIR)/final.stamp: $(ECO_DIR)/change.done FORCE
	@( md5sum $(filter-out $(BUILD)/lke_top/eco.odb,$(eco_final_inputs)); echo "$(stage_settings)" | md5sum ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lke_top_eco final: inputs changed"; fi

$(ECO_DIR)/final.done: $(ECO_DIR)/final.stamp $(BUILD)/lke_bank/final.done
	@echo "== lke_top_eco final, log in $(ECO_DIR)"
	@$(call eco_env,final,change) $(call run_layout,lke_top_eco,final,flow/common/final.tcl) && \
		$(call final_outputs,lke_top_eco)
	@touch $@

.PHONY: lke_top_eco lke_top_eco-change
lke_top_eco-change: $(ECO_DIR)/change.done
# The ECO's sign-off also reads the design description of the patched copy
lke_top_eco: $(ECO_DIR)/final.done $(BUILD)/eco/design.json

# Pictures of the change: the whole top and the part of the spine that it touches, the added cells boxed
.PHONY: lke_top_eco-picture
lke_top_eco-picture: $(ECO_DIR)/final.done
	@BLOCK_DIR=$(ECO_DIR) LEF_FILES="$(LEFS)" BANK_LEF=$(bank_views)/lke_bank.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/lke_top_eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@for name in change.picture change.detail; do \
		convert $(ECO_DIR)/$$name.png -fill none -stroke yellow -strokewidth 2 -draw "$$(tr "\n" " " < $(ECO_DIR)/$$name.boxes)" \
			$(ECO_DIR)/$$name.boxed.png || exit 1; done
	@echo "== wrote $(ECO_DIR)/change.picture.boxed.png and $(ECO_DIR)/change.detail.boxed.png"

# Pictures of the change for the documents, scaled down
doc/images/lke_top_eco.png: lke_top_eco-picture
	convert $(ECO_DIR)/change.picture.boxed.png -resize 560x $@

doc/images/lke_top_eco_detail.png: lke_top_eco-picture
	convert $(ECO_DIR)/change.detail.boxed.png -resize 900x $@
