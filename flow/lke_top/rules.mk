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

$(BUILD)/lke_top/synth.stamp: $(BUILD)/lke_bank/views.done
$(BUILD)/lke_top/final.done: $(BUILD)/lke_bank/final.done

# Early static drop on the placed top
.PHONY: lke_top-ir
lke_top-ir: $(BUILD)/lke_top/place.done
	@echo "== lke_top early drop, log in $(BUILD)/lke_top"
	@$(call stage_env,lke_top,ir,place) $(call run_layout,lke_top,ir,flow/lke_top/ir.tcl)
	@grep "lke_top ir" $(BUILD)/lke_top/ir.log

# Sign-off's drop check of the routed top with the bumps on coarser pitches
# Each pitch gets its own bump map and a copy of the top's configuration whose power
# sources are that map's feed points, so the check reads the drop that the bump map
# leaves in hand. Nothing else of the configuration changes.
IR_MARGIN_PITCHES := 40 50
.PHONY: lke_top-ir-margin
lke_top-ir-margin: $(BUILD)/lke_top/place.done $(BUILD)/lke_top/final.done
	@set -e; for pitch in $(IR_MARGIN_PITCHES); do \
		folder=$(BUILD)/ir-margin/$$pitch; mkdir -p $$folder; \
		echo "== lke_top drop with bumps at $$pitch um, logs in $$folder"; \
		$(call stage_env,lke_top,ir,place) IR_BUMP_PITCH=$$pitch IR_FOLDER=$$folder \
			$(call run_layout,lke_top,ir_$$pitch,flow/lke_top/ir.tcl); \
		grep -v '^sources\.' signoff/lke_top_lp.toml > $$folder/lke_top_lp.toml; \
		sed -i "/^\[power\]/r $$folder/sources.toml" $$folder/lke_top_lp.toml; \
		signoff run $$folder/lke_top_lp.toml --only ir -v --out $(BUILD)/signoff/ir-margin-$$pitch \
			> $$folder/signoff.log 2>&1 || true; \
		grep -E "^(PASS|FAIL) +ir|drop/|^SIGNOFF" $$folder/signoff.log; \
	done

# Floorplan targets of the placed top
.PHONY: lke_top-floorplan-check
lke_top-floorplan-check: $(BUILD)/lke_top/place.done
	@echo "== lke_top floorplan check"
	@scripts/check-top-floorplan $(BUILD)/lke_top/place.def $(foreach lef,$(LEFS) $(BUILD)/lke_bank/views/lke_bank.lef,--lef $(lef)) \
		--rc flow/lke_top/rc.tcl

# Pictures of the placed and the routed top, without the power mesh
.PHONY: lke_top-picture lke_top-final-picture
lke_top-picture: $(BUILD)/lke_top/place.done
	@BLOCK_DIR=$(BUILD)/lke_top STAGE=place LEF_FILES="$(LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/lke_top/picture.tcl > $(BUILD)/lke_top/picture.log 2>&1
	@echo "== wrote $(BUILD)/lke_top/place.picture.png"

lke_top-final-picture: $(BUILD)/lke_top/final.done
	@BLOCK_DIR=$(BUILD)/lke_top STAGE=final LEF_FILES="$(LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/lke_top/picture.tcl > $(BUILD)/lke_top/final_picture.log 2>&1
	@echo "== wrote $(BUILD)/lke_top/final.picture.png"

# Worst paths between clk and axi_clk on the routed top, setup at SS and hold at FF, one corner a session
.PHONY: lke_top-crossings
lke_top-crossings: $(BUILD)/lke_top/final.done
	@$(call stage_env,lke_top,crossings,final,SS) $(call run_layout,lke_top,crossings_SS,scripts/crossings.tcl)
	@$(call stage_env,lke_top,crossings,final,FF) $(call run_layout,lke_top,crossings_FF,scripts/crossings.tcl)
	@grep -h "^crossing" $(BUILD)/lke_top/crossings_SS.log $(BUILD)/lke_top/crossings_FF.log
