# Release 1.1 by ECO

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_PATCH ?= eco/release_1_1.patch
ECO_RTL := $(addprefix $(ECO_TREE)/,$(lke_top_RTL))

# Registers that the counter clear adds, all named after it
ECO_REGISTERS := 4

.PHONY: eco-tree eco-synth

# Tracked files as they stand in the work tree, deleted ones left out
eco_files = $(wildcard $(shell git ls-files))

# Tracked files and the patch, stamped by content
$(ECO)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@test -n "$(eco_files)" || { echo "eco tree: no tracked files"; exit 1; }
	@md5sum $(sort $(eco_files) $(ECO_PATCH)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco tree: inputs changed"; fi

# Copy the tracked files and apply the patch
# The patch must apply exactly as written: no fuzz, no backups and no rejects. The copy is patched
# beside the old tree and swapped in at once, because other targets may be reading the old one.
# A patch that fails leaves no tree.
$(ECO)/tree.done: $(ECO)/tree.stamp
	@echo "== release 1.1 tree from $(ECO_PATCH), in $(ECO_TREE)"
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

# Design description of the tree, with paths from the project's root
$(ECO)/design.json: $(ECO)/tree.done scripts/eco-design
	@scripts/eco-design $(ECO_TREE) --output $@

eco-tree: $(ECO)/tree.done $(ECO)/design.json

# Synthesis inputs of the top, with the RTL of the tree
$(ECO)/synth.stamp: $(ECO)/tree.done $(BUILD)/lke_bank/views.done FORCE
	@( md5sum $(filter-out $(lke_top_RTL),$(call stage_inputs,lke_top,synth)) $(ECO_RTL); \
		echo "$(stage_settings)" | md5sum ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synth: inputs changed"; fi

# Synthesize the patched top as the top's own stage does
# Only the folder and the RTL differ. The log goes to the same folder.
$(ECO)/synth.done: $(ECO)/synth.stamp
	@echo "== lke_top synthesis of release 1.1, log in $(ECO)"
	@$(call stage_env,lke_top,synth,none) BLOCK_DIR=$(ECO) SYNTH_LIBS="$(LIBS_SS) $(lke_top_LIBS_SS)" \
		DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SLVT_LIMIT=$(SLVT_LIMIT) BLACK_BOXES="$(lke_top_BLACK_BOXES)" \
		RTL_FILES="$(ECO_RTL)" $(call run_synth,eco)
	@grep -E '^\s+(ASYNC_)?DFF\S*\s+\S*counter_clear' $(ECO)/synth.v | awk '{print "  register " $$2}' > $(ECO)/registers.txt
	@cat $(ECO)/registers.txt
	@test $$(wc -l < $(ECO)/registers.txt) -eq $(ECO_REGISTERS) || \
		{ echo "eco synth: $(ECO_REGISTERS) counter clear registers expected"; exit 1; }
	@echo "release 1.1: $$(cat $(ECO)/synth.count.rpt)"
	@if [ -f $(BUILD)/lke_top/synth.count.rpt ]; then echo "release 1.0: $$(cat $(BUILD)/lke_top/synth.count.rpt)"; fi
	@touch $@

eco-synth: $(ECO)/synth.done
