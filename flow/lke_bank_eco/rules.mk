# Release 2.1 bank: the longer expiry of lost ways, made on release 2.0's routed bank with its spare cells

# The change starts from the bank's final database and runs as a stage of lke_bank in a folder of
# its own. The final and views stages of the bank then write its outputs there.
BANK_ECO_DIR := $(BUILD)/lke_bank_eco
BANK_ECO_START := $(BUILD)/lke_bank/final
lke_bank_eco_STAGES := $(lke_bank_STAGES) start change

# The change takes the settings of the bank's repair stage, and the later stages their own.
# $(1) stage, $(2) previous stage, $(3) corner
bank_eco_env = $(call stage_env,lke_bank,$(if $(filter change,$(1)),eco,$(1)),$(2),$(3)) STAGE=$(1) PREV_STAGE=$(2) \
	STAGES="$(lke_bank_eco_STAGES)" BLOCK_DIR=$(BANK_ECO_DIR)

# Route the changed nets with the others held, splice their wires into the change and open it again
# The edit session writes the change's DEF with the changed nets unrouted. The router works on a copy
# in which every other net is special wiring, which it leaves in place, and only the changed nets'
# wires are copied back. Where the router can't clear a violation against a held wire, the held nets
# that the violations name are freed and routed again with the changed ones, up to five rounds; the
# freed nets are listed in change.free_nets.txt. The last session reads the result as the change's
# database.
# $(1) folder, $(2) level's name for the logs, $(3) environment of the sessions
ECO_ROUTE_SCRIPTS := flow/eco/spares.tcl flow/eco/held_wires.py flow/eco/route.tcl flow/eco/load.tcl
route_change = : > $(1)/change.free_nets.txt && routed=0 && for round in 1 2 3 4 5; do \
		$(HANDOFF_PYTHON) flow/eco/held_wires.py hold --def $(1)/change.unrouted.def --nets $(1)/change.route_nets.txt \
			--free $(1)/change.free_nets.txt --lef $(firstword $(LEFS)) --output $(1)/change.held.def || exit 1; \
		if $(3) HELD_DEF=$(1)/change.held.def ROUTED_DEF=$(1)/change.routed.def \
				$(call run_layout,$(2),change_route_$$round,flow/eco/route.tcl); then routed=1; break; fi; \
		test -s $(1)/reports/change.drc.rpt || exit 1; \
		$(HANDOFF_PYTHON) flow/eco/held_wires.py free --nets $(1)/change.route_nets.txt --free $(1)/change.free_nets.txt \
			--drc $(1)/reports/change.drc.rpt || exit 1; \
	done && test $$routed = 1 && \
	$(HANDOFF_PYTHON) flow/eco/held_wires.py splice --def $(1)/change.unrouted.def --nets $(1)/change.route_nets.txt \
		--free $(1)/change.free_nets.txt --routed $(1)/change.routed.def --output $(1)/change.spliced.def && \
	$(3) CHANGE_DEF=$(1)/change.spliced.def $(call run_layout,$(2),change,flow/eco/load.tcl)

# The base stages' databases are replaced by the ones that each stage of the change reads.
bank_eco_inputs = $(filter-out $(BUILD)/lke_bank/%,$(call stage_inputs,lke_bank,$(1),$(2)))
bank_eco_change_inputs := flow/lke_bank_eco/change.tcl $(ECO_ROUTE_SCRIPTS) $(call bank_eco_inputs,eco,route) \
	$(BANK_ECO_START).odb $(BANK_ECO_START).spef
bank_eco_final_inputs := $(call bank_eco_inputs,final,eco) $(BANK_ECO_DIR)/change.odb
bank_eco_views_inputs := $(call bank_eco_inputs,views,final) $(BANK_ECO_DIR)/final.odb

# Stamp a stage of the change by its inputs' content
# $(1) stage, $(2) inputs, $(3) stage before it
define bank_eco_stamp
$(BANK_ECO_DIR)/$(1).stamp: $(3) FORCE
	@mkdir -p $(BANK_ECO_DIR)
	@( md5sum $(2); echo "$(stage_settings)" | md5sum ) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lke_bank_eco $(1): inputs changed"; fi
endef
$(eval $(call bank_eco_stamp,change,$(bank_eco_change_inputs),$(BUILD)/lke_bank/final.done))
$(eval $(call bank_eco_stamp,final,$(bank_eco_final_inputs),$(BANK_ECO_DIR)/change.done))
$(eval $(call bank_eco_stamp,views,$(bank_eco_views_inputs),$(BANK_ECO_DIR)/final.done))

$(BANK_ECO_DIR)/change.done: $(BANK_ECO_DIR)/change.stamp
	@echo "== lke_bank_eco change, logs in $(BANK_ECO_DIR)"
	@cp $(BANK_ECO_START).odb $(BANK_ECO_DIR)/start.odb
	@$(call bank_eco_env,change,start) START_SPEF=$(BANK_ECO_START).spef \
		$(call run_layout,lke_bank_eco,change_edit,flow/lke_bank_eco/change.tcl)
	@$(call route_change,$(BANK_ECO_DIR),lke_bank_eco,$(call bank_eco_env,change,synth))
	@touch $@

$(BANK_ECO_DIR)/final.done: $(BANK_ECO_DIR)/final.stamp
	@echo "== lke_bank_eco final, log in $(BANK_ECO_DIR)"
	@$(call bank_eco_env,final,change) $(call run_layout,lke_bank_eco,final,flow/common/final.tcl) && \
		$(call final_outputs,lke_bank_eco)
	@touch $@

# Timing views of the changed bank, one corner a session
$(BANK_ECO_DIR)/views.done: $(BANK_ECO_DIR)/views.stamp
	@echo "== lke_bank_eco views, log in $(BANK_ECO_DIR)"
	@mkdir -p $(BANK_ECO_DIR)/views
	@$(foreach corner,$(CORNERS),$(call bank_eco_env,views,final,$(corner)) \
		$(call run_layout,lke_bank_eco,views_$(corner),flow/common/views.tcl) &&) true
	@touch $@

.PHONY: lke_bank_eco lke_bank_eco-change
lke_bank_eco-change: $(BANK_ECO_DIR)/change.done
# The change's sign-off also reads the design description of the patched copy
lke_bank_eco: $(BANK_ECO_DIR)/views.done $(BUILD)/eco/lke_bank.json $(BUILD)/eco/lke_bank/synth.done

# The patch of release 2.1, from which the patched copy and its synthesis come
RELEASE_PATCH := eco/release_2_1.patch
lke_bank_eco: ECO_PATCH = $(RELEASE_PATCH)

# Worst setup and hold through each net of the change and each freed net, on release 2.0's bank and on the changed one
# A net that only the change has, or that no timed path crosses, gets an empty field.
# $(1) reports folder
join_paths = awk -F, 'NR == FNR { if (FNR > 1) start[$$1] = $$2 FS $$3; next } FNR == 1 { next } \
		{ split(start[$$1] ",", before, FS); print $$1 FS before[1] FS $$2 FS before[2] FS $$3 }' \
		$(1)/paths.start.csv $(1)/paths.final.csv | sort > $(1)/paths.body && \
	( echo "net,setup_start_ps,setup_final_ps,hold_start_ps,hold_final_ps"; cat $(1)/paths.body ) > $(1)/paths.csv && \
	rm $(1)/paths.body && column -t -s, $(1)/paths.csv

.PHONY: lke_bank_eco-paths
lke_bank_eco-paths: $(BANK_ECO_DIR)/final.done
	@cat $(BANK_ECO_DIR)/reports/change.nets.txt $(BANK_ECO_DIR)/change.free_nets.txt > $(BANK_ECO_DIR)/reports/paths.nets.txt
	@$(call stage_env,lke_bank,final,eco) STAGE=paths PREV_STAGE=start STAGES="$(lke_bank_eco_STAGES)" \
		BLOCK_DIR=$(BANK_ECO_DIR) SPEF_FILE=$(BANK_ECO_START).spef NETS_FILE=$(BANK_ECO_DIR)/reports/paths.nets.txt \
		PATHS_FILE=$(BANK_ECO_DIR)/reports/paths.start.csv $(call run_layout,lke_bank_eco,paths_start,flow/eco/paths.tcl)
	@$(call stage_env,lke_bank,final,eco) STAGE=paths PREV_STAGE=final STAGES="$(lke_bank_eco_STAGES)" \
		BLOCK_DIR=$(BANK_ECO_DIR) SPEF_FILE=$(BANK_ECO_DIR)/final.spef NETS_FILE=$(BANK_ECO_DIR)/reports/paths.nets.txt \
		PATHS_FILE=$(BANK_ECO_DIR)/reports/paths.final.csv $(call run_layout,lke_bank_eco,paths_final,flow/eco/paths.tcl)
	@$(call join_paths,$(BANK_ECO_DIR)/reports)

# Picture of the change around its spares, boxed, and its copy for the documents
# $(1) level, $(2) margin in um, $(3) resolution in um per pixel, $(4) LEF files
define eco_picture_rules
.PHONY: $(1)-picture
$(1)-picture: $(BUILD)/$(1)/final.done
	@BLOCK_DIR=$(BUILD)/$(1) LEF_FILES="$(4)" MARGIN=$(2) RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/eco/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || \
		{ tail -5 $(BUILD)/$(1)/picture.log; exit 1; }
	@convert $(BUILD)/$(1)/change.png -fill none -stroke yellow -strokewidth 3 \
		-draw "$$$$(tr '\n' ' ' < $(BUILD)/$(1)/change.boxes)" $(BUILD)/$(1)/change.boxed.png
	@echo "== wrote $(BUILD)/$(1)/change.boxed.png"

doc/images/$(1:_eco=)_2_1.png: $(1)-picture
	convert $(BUILD)/$(1)/change.boxed.png -resize 800x $$@
endef
$(eval $(call eco_picture_rules,lke_bank_eco,6,0.02,$(LEFS)))
