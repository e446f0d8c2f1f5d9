# Late changes: a patch applied to a copy of the tree, and the synthesis of both levels
#
# A late change is written as a patch against the tree and named by ECO_PATCH, as in
#   make eco-tree eco-synth ECO_PATCH=eco/NAME.patch
# eco-tree copies the tracked files to $(ECO_TREE), applies the patch and writes the copy's design
# descriptions; eco-synth synthesizes the copy's bank and top as their own stages do, which gives the
# reference netlists of an ECO on the routed levels. Without ECO_PATCH, or with a patch that does not
# exist or does not apply exactly, both fail and leave no tree.

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_PATCH ?=
ECO_RTL := $(addprefix $(ECO_TREE)/,$(lke_top_RTL))
ECO_BANK_RTL := $(addprefix $(ECO_TREE)/,$(lke_bank_RTL))

.PHONY: eco-tree eco-synth eco-patch

# The patch must be named and must exist
eco-patch:
	@test -n "$(ECO_PATCH)" || { echo "eco: no patch named; give ECO_PATCH=FILE"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "eco: $(ECO_PATCH) does not exist"; exit 1; }

# Tracked files as they stand in the work tree, deleted ones left out
eco_files = $(wildcard $(shell git ls-files))

# Tracked files and the patch, stamped by content
$(ECO)/tree.stamp: eco-patch FORCE
	@mkdir -p $(@D)
	@test -n "$(eco_files)" || { echo "eco tree: no tracked files"; exit 1; }
	@( md5sum $(sort $(eco_files) $(ECO_PATCH)); echo "$(ECO_PATCH)" ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco tree: inputs changed"; fi

# Copy the tracked files and apply the patch
# The patch must apply exactly as written: no fuzz, no backups and no rejects. The copy is patched
# beside the old tree and swapped in at once, because other targets may be reading the old one.
# A patch that fails leaves no tree.
$(ECO)/tree.done: $(ECO)/tree.stamp
	@echo "== patched tree from $(ECO_PATCH), in $(ECO_TREE)"
	@rm -rf $@ $(ECO_TREE).new $(ECO_TREE).old
	@mkdir -p $(ECO_TREE).new
	@cp -p --parents $(eco_files) $(ECO_TREE).new
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_TREE).new \
		-i $(abspath $(ECO_PATCH)) < /dev/null > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; \
		rm -rf $(ECO_TREE).new $(ECO_TREE); echo "eco tree: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@sed 's/^/  /' $(ECO)/patch.log
	@if find $(ECO_TREE).new -name '*.orig' -o -name '*.rej' | grep .; then rm -rf $(ECO_TREE).new $(ECO_TREE); \
		echo "eco tree: the patch left backups or rejects"; exit 1; fi
	@if [ -d $(ECO_TREE) ]; then mv $(ECO_TREE) $(ECO_TREE).old; fi
	@mv $(ECO_TREE).new $(ECO_TREE)
	@rm -rf $(ECO_TREE).old
	@touch $@

# Design descriptions of the tree, with paths from the project's root
$(ECO)/design.json: $(ECO)/tree.done scripts/eco-design
	@scripts/eco-design $(ECO_TREE) --output $@

$(ECO)/lke_bank.json: $(ECO)/tree.done scripts/eco-design
	@scripts/eco-design $(ECO_TREE) --design designs/lke_bank.json --output $@

eco-tree: $(ECO)/tree.done $(ECO)/design.json $(ECO)/lke_bank.json

# Synthesis inputs of the bank, with the RTL of the tree
$(ECO)/lke_bank/synth.stamp: $(ECO)/tree.done FORCE
	@mkdir -p $(@D)
	@( md5sum $(filter-out $(lke_bank_RTL),$(call stage_inputs,lke_bank,synth)) $(ECO_BANK_RTL); \
		echo "$(stage_settings)" | md5sum ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco bank synth: inputs changed"; fi

# Synthesize the patched bank as the bank's own stage does
$(ECO)/lke_bank/synth.done: $(ECO)/lke_bank/synth.stamp
	@echo "== lke_bank synthesis of the patched tree, log in $(ECO)/lke_bank"
	@$(call stage_env,lke_bank,synth,none) BLOCK_DIR=$(ECO)/lke_bank SYNTH_LIBS="$(LIBS_SS)" \
		DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SLVT_LIMIT=$(SLVT_LIMIT) BLACK_BOXES="" \
		RTL_FILES="$(ECO_BANK_RTL)" $(call run_synth,eco/lke_bank)
	@$(call list_registers,lke_bank,$(ECO)/lke_bank)
	@touch $@

# Synthesis inputs of the top, with the RTL of the tree
# The top takes the bank as a black box with the views of its own layout, which the patch does not change.
$(ECO)/synth.stamp: $(ECO)/tree.done $(BUILD)/lke_bank/views.done FORCE
	@( md5sum $(filter-out $(lke_top_RTL),$(call stage_inputs,lke_top,synth)) $(ECO_RTL); \
		echo "$(stage_settings)" | md5sum ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synth: inputs changed"; fi

# Synthesize the patched top as the top's own stage does
# Only the folder and the RTL differ. The log goes to the same folder. The registers that the
# patch adds or removes are listed against the top's own synthesis where that exists.
$(ECO)/synth.done: $(ECO)/synth.stamp
	@echo "== lke_top synthesis of the patched tree, log in $(ECO)"
	@$(call stage_env,lke_top,synth,none) BLOCK_DIR=$(ECO) SYNTH_LIBS="$(LIBS_SS) $(lke_top_LIBS_SS)" \
		DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SLVT_LIMIT=$(SLVT_LIMIT) BLACK_BOXES="$(lke_top_BLACK_BOXES)" \
		RTL_FILES="$(ECO_RTL)" $(call run_synth,eco)
	@$(call list_registers,lke_top,$(ECO))
	@touch $@

# List the registers that the patch adds or removes, against the level's own synthesis where that exists
# $(1) level, $(2) folder of the patched synthesis
list_registers = echo "patched: $$(cat $(2)/synth.count.rpt)"; \
	if [ -f $(BUILD)/$(1)/synth.v ]; then \
		echo "current: $$(cat $(BUILD)/$(1)/synth.count.rpt)"; \
		for netlist in $(BUILD)/$(1)/synth.v $(2)/synth.v; do \
			grep -E '^\s+(ASYNC_)?DFF\S*\s' $$netlist | awk '{print $$2}' | sort > $$netlist.registers; done; \
		comm -13 $(BUILD)/$(1)/synth.v.registers $(2)/synth.v.registers | sed 's/^/  added register /'; \
		comm -23 $(BUILD)/$(1)/synth.v.registers $(2)/synth.v.registers | sed 's/^/  removed register /'; fi

eco-synth: eco-patch $(ECO)/lke_bank/synth.done $(ECO)/synth.done
