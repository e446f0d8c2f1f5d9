# lke_top stages and checks

# The top places the banks by their abstract, so its floorplan waits for the bank's views.
BLOCKS += lke_top
lke_top_STAGES := synth floorplan place
lke_top_RTL := $(addprefix rtl/,lke_top.sv lke_key_hash.sv lke_port_buffer.sv lke_scoreboard.sv lke_bank_arbiter.sv \
	lke_request_crossbar.sv lke_trunk_register.sv lke_response_gather.sv lke_deferred_queue.sv lke_core_registers.sv \
	lke_event_counter.sv lke_axi_slave.sv lke_reset_sync.sv lke_clock_gate.sv lke_bank.sv)
lke_top_BLACK_BOXES := lke_bank
lke_top_SDC := constraints/lke_top.func.sdc
lke_top_MODES := func shift

$(BUILD)/lke_top/floorplan.done: $(BUILD)/lke_bank/views.done

# Early static drop on the placed top
.PHONY: lke_top-ir
lke_top-ir: $(BUILD)/lke_top/place.done
	@echo "== lke_top early drop, log in $(BUILD)/lke_top"
	@$(call stage_env,lke_top,ir,place) $(call run_layout,lke_top,ir,flow/lke_top/ir.tcl)
	@grep "lke_top ir" $(BUILD)/lke_top/ir.log

# Floorplan targets of the placed top
.PHONY: lke_top-floorplan-check
lke_top-floorplan-check: $(BUILD)/lke_top/place.done
	@echo "== lke_top floorplan check"
	@scripts/check-top-floorplan $(BUILD)/lke_top/place.def $(foreach lef,$(LEFS) $(BUILD)/lke_bank/views/lke_bank.lef,--lef $(lef)) \
		--rc flow/lke_top/rc.tcl

# Picture of the placed top
.PHONY: lke_top-picture
lke_top-picture: $(BUILD)/lke_top/place.done
	@BLOCK_DIR=$(BUILD)/lke_top STAGE=place LEF_FILES="$(LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/lke_top/picture.tcl > $(BUILD)/lke_top/picture.log 2>&1
	@echo "== wrote $(BUILD)/lke_top/place.png"
