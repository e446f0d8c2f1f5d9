# lke_top stages and checks

# The top synthesizes and places the banks by their views, so its first stage waits for them.
BLOCKS += lke_top
lke_top_STAGES := synth floorplan place cts route eco final
lke_top_RTL := $(addprefix rtl/,lke_top.sv lke_key_hash.sv lke_port_buffer.sv lke_scoreboard.sv lke_bank_arbiter.sv \
	lke_request_crossbar.sv lke_trunk_register.sv lke_response_gather.sv lke_deferred_queue.sv lke_core_registers.sv \
	lke_event_counter.sv lke_axi_slave.sv lke_reset_sync.sv lke_clock_gate.sv lke_bank.sv)
lke_top_BLACK_BOXES := lke_bank
lke_top_SDC := constraints/lke_top.func.sdc
lke_top_MODES := func shift
lke_top_CHECK_STAGE := place

# The bank's abstract, its timing at both corners and its routed layout
bank_views := $(BUILD)/lke_bank/views
lke_top_LEFS := $(bank_views)/lke_bank.lef
lke_top_LIBS_SS := $(bank_views)/lke_bank_SS.lib
lke_top_LIBS_FF := $(bank_views)/lke_bank_FF.lib
lke_top_GDS := $(BUILD)/lke_bank/final.gds
lke_top_SCRIPTS := flow/lke_top/pdn.tcl flow/lke_top/rc.tcl $(FLOW_HOOKS)/settings.tcl

# The six-column derivative and the area-recovered top are other layouts of the same module, from the same
# scripts, each in its own folder. Each top's floorplan takes its entry of flow/lke_top/floorplans.json, its
# bank is the level TOP_BANK_top, whose views, GDS and placement it reads, and its sign-off configuration
# is TOP_CONFIG_top.
TOPS := lke_top lke_top_l6 lke_top_ar lke_top_2k
BLOCKS += lke_top_l6 lke_top_ar lke_top_2k
lke_top_SCRIPTS += flow/lke_top/floorplans.json
$(foreach top,lke_top_l6 lke_top_ar lke_top_2k,$(foreach variable,STAGES RTL BLACK_BOXES SDC MODES CHECK_STAGE LEFS LIBS_SS LIBS_FF GDS SCRIPTS,\
	$(eval $(top)_$(variable) := $(lke_top_$(variable))))\
	$(eval $(top)_DESIGN := lke_top)$(eval $(top)_FLOW := lke_top))
# The tops repair against constraints of their own, which sign-off and the views do not read.
$(foreach top,$(TOPS),$(eval $(top)_STAGE_SDC := constraints/lke_top.repair.sdc)\
	$(eval $(top)_SCRIPTS += constraints/lke_top.repair.sdc))
TOP_CONFIG_lke_top := lke_top_lp
TOP_CONFIG_lke_top_l6 := lke_top_l6
TOP_CONFIG_lke_top_ar := lke_top_ar
TOP_BANK_lke_top := lke_bank
TOP_BANK_lke_top_l6 := lke_bank
TOP_BANK_lke_top_ar := lke_bank_ar
TOP_CONFIG_lke_top_2k := lke_top_2k
TOP_BANK_lke_top_2k := lke_bank_2k

# Each top reads its own bank's abstract, timing views and layout
ar_bank_views := $(BUILD)/lke_bank_ar/views
lke_top_ar_LEFS := $(ar_bank_views)/lke_bank.lef
lke_top_ar_LIBS_SS := $(ar_bank_views)/lke_bank_SS.lib
lke_top_ar_LIBS_FF := $(ar_bank_views)/lke_bank_FF.lib
lke_top_ar_GDS := $(BUILD)/lke_bank_ar/final.gds

# The large-table top reads the large-table bank, and synthesizes against its view at the define's geometry
large_bank_views := $(BUILD)/lke_bank_2k/views
lke_top_2k_LEFS := $(large_bank_views)/lke_bank.lef
lke_top_2k_LIBS_SS := $(large_bank_views)/lke_bank_SS.lib
lke_top_2k_LIBS_FF := $(large_bank_views)/lke_bank_FF.lib
lke_top_2k_GDS := $(BUILD)/lke_bank_2k/final.gds
lke_top_2k_DEFINES := $(LARGE_TABLE_DEFINES)

# The large-table top fills the rows of its plain channels after its last stage that places a cell
lke_top_2k_STAGES := synth floorplan place cts route eco fill final
lke_top_2k_SCRIPT_fill := flow/lke_top_ar_eco/fill.tcl
lke_top_2k_SCRIPTS += flow/lke_top_ar_eco/channels.tcl
LARGE_TABLE_TOPS := lke_top_2k
$(foreach top,$(TOPS),$(eval $(top)_BANK := $(TOP_BANK_$(top))))

# Synthesize the area-recovered top against release 3.1's bank view, whose arcs the synthesized netlist
# was timed against, so that the netlist stays release 3.1's. Its layout stages read its own bank.
lke_top_ar_SYNTH_LIBS_SS := $(bank_views)/lke_bank_SS.lib
$(BUILD)/lke_top_ar/synth.stamp: $(BUILD)/lke_bank/views.done

$(foreach top,$(TOPS),$(eval $(BUILD)/$(top)/synth.stamp: $(BUILD)/$(TOP_BANK_$(top))/views.done)\
	$(eval $(BUILD)/$(top)/final.done: $(BUILD)/$(TOP_BANK_$(top))/final.done))

# A top that starts from another's routed layout has no placement of its own, and its drop, bump map and
# floorplan check read the stage named as its CHECK_STAGE.
top_stage = $(if $(filter final,$($(1)_CHECK_STAGE)),final,place)

define top_rules
# Early static drop on the placed top
.PHONY: $(1)-ir
$(1)-ir: $(BUILD)/$(1)/$(call top_stage,$(1)).done
	@echo "== $(1) early drop, log in $(BUILD)/$(1)"
	@$$(call stage_env,$(1),ir,$(call top_stage,$(1))) $(call run_layout,$(1),ir,flow/lke_top/ir.tcl)
	@grep "lke_top ir" $(BUILD)/$(1)/ir.log

# Sign-off's drop check of the routed top with the bumps on coarser pitches
# Each pitch gets its own bump map and a copy of the top's configuration whose power
# sources are that map's feed points, so the check reads the drop that the bump map
# leaves in hand. Nothing else of the configuration changes.
.PHONY: $(1)-ir-margin
$(1)-ir-margin: $(BUILD)/$(1)/$(call top_stage,$(1)).done $(BUILD)/$(1)/final.done
	@set -e; for pitch in $(IR_MARGIN_PITCHES); do \
		folder=$(BUILD)/ir-margin-$(1)/$$$$pitch; mkdir -p $$$$folder; \
		echo "== $(1) drop with bumps at $$$$pitch um, logs in $$$$folder"; \
		$$(call stage_env,$(1),ir,$(call top_stage,$(1))) IR_BUMP_PITCH=$$$$pitch IR_FOLDER=$$$$folder \
			$(call run_layout,$(1),ir_$$$$pitch,flow/lke_top/ir.tcl); \
		grep -v '^sources\.' signoff/$(TOP_CONFIG_$(1)).toml > $$$$folder/$(TOP_CONFIG_$(1)).toml; \
		sed -i "/^\[power\]/r $$$$folder/sources.toml" $$$$folder/$(TOP_CONFIG_$(1)).toml; \
		signoff run $$$$folder/$(TOP_CONFIG_$(1)).toml --only ir -v --out $(BUILD)/signoff/ir-margin-$(1)-$$$$pitch \
			> $$$$folder/signoff.log 2>&1 || true; \
		grep -E "^(PASS|FAIL) +ir|drop/|^SIGNOFF" $$$$folder/signoff.log; \
	done

# Floorplan targets of the placed top
.PHONY: $(1)-floorplan-check
$(1)-floorplan-check: $(BUILD)/$(1)/$(call top_stage,$(1)).done
	@echo "== $(1) floorplan check"
	@scripts/check-top-floorplan $(BUILD)/$(1)/$(call top_stage,$(1)).def $(foreach lef,$(LEFS) $($(1)_LEFS),--lef $(lef)) \
		--rc flow/lke_top/rc.tcl --plan flow/lke_top/floorplans.json --level $(or $($(1)_START),$(1)) --bank-def $(BUILD)/$(TOP_BANK_$(1))/place.def

# Pictures of the placed and the routed top, without the power mesh
.PHONY: $(1)-picture $(1)-final-picture
$(1)-picture: $(BUILD)/$(1)/place.done
	@BLOCK_DIR=$(BUILD)/$(1) STAGE=place LEF_FILES="$(LEFS) $($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/lke_top/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	@echo "== wrote $(BUILD)/$(1)/place.picture.png"

$(1)-final-picture: $(BUILD)/$(1)/final.done
	@BLOCK_DIR=$(BUILD)/$(1) STAGE=final LEF_FILES="$(LEFS) $($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/lke_top/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1
	@echo "== wrote $(BUILD)/$(1)/final.picture.png"

# Worst paths between clk and axi_clk on the routed top, setup at SS and hold at FF, one corner a session
# These read the functional constraints, which sign-off reads, and not a top's repair constraints.
.PHONY: $(1)-crossings
$(1)-crossings: $(BUILD)/$(1)/final.done
	@$$(call stage_env,$(1),crossings,final,SS) SDC_FILE=$($(1)_SDC) $(call run_layout,$(1),crossings_SS,scripts/crossings.tcl)
	@$$(call stage_env,$(1),crossings,final,FF) SDC_FILE=$($(1)_SDC) $(call run_layout,$(1),crossings_FF,scripts/crossings.tcl)
	@grep -h "^crossing" $(BUILD)/$(1)/crossings_SS.log $(BUILD)/$(1)/crossings_FF.log

# Worst path of each class on the routed top, setup at SS and hold at FF, one corner a session
.PHONY: $(1)-path-classes
$(1)-path-classes: $(BUILD)/$(1)/final.done
	@$$(call stage_env,$(1),classes,final,SS) SDC_FILE=$($(1)_SDC) $(call run_layout,$(1),classes_SS,scripts/path_classes.tcl)
	@$$(call stage_env,$(1),classes,final,FF) SDC_FILE=$($(1)_SDC) $(call run_layout,$(1),classes_FF,scripts/path_classes.tcl)
	@grep -h "^class" $(BUILD)/$(1)/classes_SS.log $(BUILD)/$(1)/classes_FF.log
endef

# Drop, floorplan, pictures and crossings of each top
IR_MARGIN_PITCHES := 40 50
$(foreach top,$(TOPS),$(eval $(call top_rules,$(top))))
