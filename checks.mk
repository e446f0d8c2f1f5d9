# Own checks of the netlists and layouts

# Levels under check, the top's and the bank's own unless given
# SOURCE_TREE holds the RTL and testbench of the unknown-value check where it is not this tree,
# and SOURCE_TREE_TARGET is the rule that makes it.
TOP_BUILD ?= $(BUILD)/lke_top
BANK_BUILD ?= $(BUILD)/lke_bank
TOP_NAME ?= $(notdir $(patsubst %/,%,$(TOP_BUILD)))
BANK_LEVEL ?= $(notdir $(patsubst %/,%,$(BANK_BUILD)))
CHECKS ?= $(BUILD)/checks
FLAT_NETLIST ?= $(BUILD)/flat/$(TOP_NAME)_flat.v
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/lke_top_lp/report.json
SOURCE_TREE ?=
SOURCE_TREE_TARGET ?=

# Level of the spare plan that the top's layout keeps to
# Each top of TOPS has its own entry, and any other folder holds a layout of release 3.1's plan.
# A top that starts from another's layout keeps that level's plan.
TOP_SPARE_LEVEL ?= $(or $($(TOP_NAME)_START),$(filter $(TOPS),$(TOP_NAME)),lke_top)

# Spare records of the placement, and the spares that a late change used with what they now do
TOP_SPARE_RECORD ?= $(TOP_BUILD)/spares.csv
BANK_SPARE_RECORD ?= $(BANK_BUILD)/spares.csv
TOP_USED_SPARES ?=
BANK_USED_SPARES ?=
bank_used_spares = $(if $(BANK_USED_SPARES),--used lke_bank=$(BANK_USED_SPARES))
used_spares = $(bank_used_spares) $(if $(TOP_USED_SPARES),--used lke_top=$(TOP_USED_SPARES))

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := model/fakeregfile_128x64.sv
PLANNED_CELLS := 194000
TOP_SCAN_CHAINS := --chains 17 --domain clk:0-15 --domain axi_clk:16

# Timing sessions at once in flat timing and the budget check, each with the threads of its command
CHECK_SESSIONS ?= 4

# The top's routed layout where it exists, or else its placement
top_layout = $(firstword $(wildcard $(TOP_BUILD)/final.$(1)) $(TOP_BUILD)/$(2))
flat_libraries = LEF_FILES="$(LEFS)" LIBERTY_SS="$(LIBS_SS)" LIBERTY_FF="$(LIBS_FF)" BLOCK_SDC=constraints/lke_bank.func.sdc

.PHONY: checks checks-bank checks-top scan-shift scan-shift-bank scan-shift-top xcheck check-slvt check-cells \
	check-clock-tree check-clock-tree-bank flat-netlist flat-timing check-budgets check-scan-chains \
	check-spares check-spares-bank check-spares-top check-slvt-bank check-slvt-top check-spares-tests check-sram-gates \
	check-bank-abstract check-same-netlists check-row-fill-bank check-row-fill-top check-row-fill-tests

# Checks of the bank and the RTL, run once, and the checks of one top, run on each top that make signoff
# signs off. Release 5.0's top, which release 5.1 replaces, is checked by make signoff-5.0.
# A top folder given on the command line, as for a late change, is checked alone.
# The large table's levels are not yet products, and make signoff-6.0 checks them.
PRODUCT_BANKS = $(filter-out $(LARGE_TABLE_BANKS),$(BANKS))
PRODUCT_TOPS = $(filter-out $(LARGE_TABLE_TOPS),$(TOPS))
CHECKED_TOPS := $(filter-out lke_top_ar,$(PRODUCT_TOPS))
ifeq ($(origin TOP_BUILD),command line)
checks: checks-bank checks-top
else
checks: checks-bank $(foreach bank,$(filter-out lke_bank,$(PRODUCT_BANKS)),checks-bank-$(bank)) $(foreach top,$(CHECKED_TOPS),checks-top-$(top))
endif
checks-bank: scan-shift-bank xcheck check-slvt-bank check-spares-bank check-sram-gates check-row-fill-bank
checks-top: scan-shift-top check-slvt-top check-cells check-clock-tree flat-timing check-budgets check-scan-chains \
	check-spares-top check-bank-abstract check-row-fill-top

# Check folder of each level, CHECKS-level unless named here
# Release 3.1's levels keep build/checks, so that their figures are rebuilt in the same place, and the
# area-recovered bank and top share build/checks-ar.
CHECKS_lke_top := $(CHECKS)
CHECKS_lke_top_l6 := $(CHECKS)-l6
CHECKS_lke_top_ar := $(CHECKS)-ar
CHECKS_lke_bank_ar := $(CHECKS)-ar
checks_folder = $(or $(CHECKS_$(1)),$(CHECKS)-$(1))

# The bank checks of another bank level, in a make of their own
define checks_bank_rules
.PHONY: checks-bank-$(1)
checks-bank-$(1):
	@echo "== own checks of $(1), runs in $(call checks_folder,$(1))"
	@$$(MAKE) --no-print-directory BANK_BUILD=$(BUILD)/$(1) CHECKS=$(call checks_folder,$(1)) checks-bank
endef
$(foreach bank,$(filter-out lke_bank,$(BANKS)),$(eval $(call checks_bank_rules,$(bank))))

# The checks of one top in a make of their own, with the top's layout, folder and sign-off report
# Note that make passes no -o option down, so a stage stamp taken as made here is not taken so there.
define checks_top_rules
.PHONY: checks-top-$(1)
checks-top-$(1):
	@echo "== own checks of $(1), runs in $(call checks_folder,$(1))"
	@$$(MAKE) --no-print-directory TOP_BUILD=$(BUILD)/$(1) BANK_BUILD=$(BUILD)/$(TOP_BANK_$(1)) CHECKS=$(call checks_folder,$(1)) \
		TOP_SIGNOFF_REPORT=$(BUILD)/signoff/$(TOP_CONFIG_$(1))/report.json checks-top
endef
$(foreach top,$(TOPS),$(eval $(call checks_top_rules,$(top))))

# Scan shift through every chain of each routed netlist
scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank:
	@echo "== lke_bank scan shift, log in $(CHECKS)/scan-lke_bank"
	@scripts/scan-shift $(BANK_BUILD)/final.v --top lke_bank --chains 4 --domain clk:0-3 --hold rst_n=1 $(bank_used_spares) \
		--cells $(CELL_MODELS) --model $(SRAM_MODEL) --work $(CHECKS)/scan-lke_bank \
		--simulator "$(call check_sim_command,scan_shift_tb)"

scan-shift-top:
	@echo "== $(TOP_NAME) scan shift, log in $(CHECKS)/scan-lke_top"
	@scripts/scan-shift $(TOP_BUILD)/final.v $(BANK_BUILD)/final.v --top lke_top $(TOP_SCAN_CHAINS) \
		--hold rst_n=1 --hold axi_rst_n=1 $(used_spares) \
		--cells $(CELL_MODELS) --model $(SRAM_MODEL) --work $(CHECKS)/scan-lke_top \
		--simulator "$(call check_sim_command,scan_shift_tb)"

# Control outputs known after reset, on the RTL
# A bank level at another geometry is checked in the engine of its own design description, whose defines
# set that geometry.
XCHECK_DESIGN ?= $(or $(XCHECK_DESIGN_$(BANK_LEVEL)),design.json)
xcheck: $(SOURCE_TREE_TARGET)
	@echo "== unknown-value check of the RTL$(if $(SOURCE_TREE), in $(SOURCE_TREE)), log in $(CHECKS)/xcheck"
	@scripts/xcheck $(if $(SOURCE_TREE),--root $(SOURCE_TREE)) --design $(XCHECK_DESIGN) --cells $(CELL_MODELS) --model $(SRAM_MODEL) \
		--work $(CHECKS)/xcheck --simulator "$(call check_sim_command,lke_xcheck_tb)"

# SLVT share at each level
check-slvt:
	@echo "== SLVT share of each level"
	@scripts/check-slvt lke_bank=$(firstword $(wildcard $(BANK_BUILD)/final.v) $(BANK_BUILD)/place.def) \
		lke_top=$(call top_layout,v,place.def) --limit $(SLVT_LIMIT)

check-slvt-bank:
	@echo "== SLVT share of the bank"
	@scripts/check-slvt lke_bank=$(firstword $(wildcard $(BANK_BUILD)/final.v) $(BANK_BUILD)/place.def) --limit $(SLVT_LIMIT)

check-slvt-top:
	@echo "== SLVT share of $(TOP_NAME)"
	@scripts/check-slvt lke_top=$(call top_layout,v,place.def) --limit $(SLVT_LIMIT)

# A clock gate of x4 or more for each SRAM clock pin of the bank, driving that pin alone
check-sram-gates:
	@echo "== SRAM clock gates of the bank"
	@scripts/report-gating --netlist $(BANK_BUILD)/final.v --top lke_bank --check 4

# The synthesized netlists of each other layout of a level against release 3.1's
# Release 5.0 lays release 3.1's netlists out again, so each must equal the level it shares a module with.
SAME_NETLISTS := lke_bank_ar=lke_bank lke_top_ar=lke_top
check-same-netlists: $(foreach pair,$(SAME_NETLISTS),$(foreach level,$(subst =, ,$(pair)),$(BUILD)/$(level)/synth.done))
	@echo "== synthesized netlists against release 3.1's"
	@status=0; for pair in $(SAME_NETLISTS); do \
		level=$${pair%=*}; reference=$${pair#*=}; \
		if cmp -s $(BUILD)/$$level/synth.v $(BUILD)/$$reference/synth.v; then \
			echo "pass  $$level/synth.v equals $$reference/synth.v"; \
		else echo "FAIL  $$level/synth.v differs from $$reference/synth.v"; status=1; fi; \
	done; exit $$status

# SRAMs of the large table: eight in its synthesized bank and 64 in its engine's flat netlist
TABLE_BANK_NETLIST ?= $(BUILD)/lke_bank_2k/synth.v
TABLE_FLAT_NETLIST ?= $(BUILD)/flat/lke_top_2k_flat.v
.PHONY: check-table-srams check-table-srams-flat
check-table-srams: $(BUILD)/lke_bank_2k/synth.done
	@echo "== SRAMs of the large table's bank"
	@scripts/check-table-srams $(TABLE_BANK_NETLIST) --top lke_bank --expect 8

check-table-srams-flat:
	@echo "== SRAMs of the large table's engine"
	@scripts/check-table-srams $(TABLE_FLAT_NETLIST) --top lke_top --expect 64

# The bank abstract that the top was placed and routed with, against the routed bank level
# Two bank levels are the macro lke_bank with different outlines, so a top must be held to its own.
check-bank-abstract:
	@echo "== bank abstract of $(TOP_NAME) against $(BANK_LEVEL)"
	@scripts/check-bank-abstract $(TOP_BUILD)/final.def --bank-def $(BANK_BUILD)/final.def \
		--bank-lef $(BANK_BUILD)/views/lke_bank.lef

# Every site of every row covered by a cell, in each level's routed layout
check-row-fill-bank:
	@echo "== row fill of $(BANK_LEVEL)"
	@scripts/check-row-fill $(BANK_BUILD)/final.def $(foreach lef,$(LEFS),--lef $(lef)) --level $(BANK_LEVEL)

check-row-fill-top:
	@echo "== row fill of $(TOP_NAME)"
	@scripts/check-row-fill $(TOP_BUILD)/final.def $(foreach lef,$(LEFS) $(BANK_BUILD)/views/lke_bank.lef,--lef $(lef)) \
		--level $(TOP_NAME)

# The row-fill check on its test layouts, every bad one of which must fail
check-row-fill-tests:
	@echo "== row-fill check on its test layouts, logs in $(CHECKS)/row-fill-tests"
	@tests/row-fill/run $(CHECKS)/row-fill-tests $(LEFS)

# Cells as placed over both levels
check-cells:
	@echo "== cells as placed"
	@scripts/check-cells --top lke_top=$(call top_layout,v,place.def) \
		--block lke_bank=$(firstword $(wildcard $(BANK_BUILD)/final.v) $(BANK_BUILD)/place.def) \
		--plan $(PLANNED_CELLS) $(used_spares)

# Clock insertion and skew across both levels, and on the bank alone
check-clock-tree:
	@echo "== clock tree across both levels, logs in $(CHECKS)/clock-tree"
	@$(flat_libraries) scripts/check-clock-tree --top lke_top --netlist $(TOP_BUILD)/final.v \
		--spef $(TOP_BUILD)/final.spef --sdc constraints/lke_top.func.sdc \
		--block lke_bank --block-netlist $(BANK_BUILD)/final.v --block-spef $(BANK_BUILD)/final.spef \
		--block-sdc constraints/lke_bank.func.sdc --period clk=833 --period axi_clk=1666 \
		--work $(CHECKS)/clock-tree --tool "$(check_timing_command)"

check-clock-tree-bank:
	@echo "== clock tree of the bank, logs in $(CHECKS)/clock-tree-lke_bank"
	@$(flat_libraries) scripts/check-clock-tree --top lke_bank --netlist $(BANK_BUILD)/final.v \
		--spef $(BANK_BUILD)/final.spef --sdc constraints/lke_bank.func.sdc --period clk=833 \
		--work $(CHECKS)/clock-tree-lke_bank --tool "$(check_timing_command)"

# One netlist of both levels, which flat timing, the budget check and the hand-off read
flat-netlist: $(FLAT_NETLIST)

$(FLAT_NETLIST): $(TOP_BUILD)/final.done $(BANK_BUILD)/final.done scripts/flat-netlist
	@echo "== flat netlist of $(TOP_NAME) and $(notdir $(BANK_BUILD))"
	@LEF_FILES="$(LEFS)" scripts/flat-netlist $(TOP_BUILD)/final.v $(BANK_BUILD)/final.v \
		--top lke_top --block lke_bank $(foreach box,$(GDS_ALLOW_EMPTY),--black-box $(box)) --output $@

# Flat timing of both levels in both modes, each mode and corner in a session of its own
flat-timing: $(FLAT_NETLIST)
	@echo "== flat timing, logs and paths in $(CHECKS)/flat-timing"
	@$(flat_libraries) scripts/flat-timing --top lke_top --netlist $(FLAT_NETLIST) \
		--spef $(TOP_BUILD)/final.spef --block lke_bank --block-spef $(BANK_BUILD)/final.spef \
		--mode func=constraints/lke_top.func.sdc --mode shift=constraints/lke_top.shift.sdc \
		$(if $(TOP_SIGNOFF_REPORT),--signoff-report $(TOP_SIGNOFF_REPORT)) --sessions $(CHECK_SESSIONS) \
		--work $(CHECKS)/flat-timing --tool "$(check_timing_command)"

# The top's share of each path through the bank's pins, against the bank's port budgets
check-budgets: $(FLAT_NETLIST)
	@echo "== partition budgets, logs and tables in $(CHECKS)/budgets"
	@$(flat_libraries) scripts/check-budgets --top lke_top --netlist $(FLAT_NETLIST) \
		--spef $(TOP_BUILD)/final.spef --block lke_bank --block-spef $(BANK_BUILD)/final.spef \
		--mode func=constraints/lke_top.func.sdc,constraints/lke_bank.func.sdc \
		--mode shift=constraints/lke_top.shift.sdc,constraints/lke_bank.shift.sdc \
		--sessions $(CHECK_SESSIONS) --work $(CHECKS)/budgets --tool "$(check_timing_command)"

# Scan chains of the top's layout, through every copy of the bank, against the floorplan's scan targets
check-scan-chains:
	@echo "== $(TOP_NAME) scan chains as laid out"
	@scripts/check-scan-chains $(call top_layout,def,place.def) \
		$(foreach lef,$(LEFS) $(BANK_BUILD)/views/lke_bank.lef,--lef $(lef)) \
		--block-def $(firstword $(wildcard $(BANK_BUILD)/final.def) $(BANK_BUILD)/place.def) $(TOP_SCAN_CHAINS) $(used_spares)

# Spare cells of each level, in its routed layout where it exists, or else in its placement
# $(1) level of the plan, $(2) its build folder, $(3) the placement's record, $(4) the spares that a change used,
# $(5) the module where it is not named as the level, $(6) LEF views of its macros beyond the kit's
# The check measures around the macros, so the top's check takes the bank's view.
spare_stage = $(if $(wildcard $(2)/final.def),$(2)/final,$(2)/place)
spare_check = scripts/check-spares $(1) $(if $(5),--design $(5)) --def $(call spare_stage,$(1),$(2)).def \
	--netlist $(call spare_stage,$(1),$(2)).v --csv $(3) $(if $(4),--used $(4)) --plan flow/common/spares.json \
	$(foreach lef,$(LEFS) $(6),--lef $(lef))
top_module = $(if $(filter-out lke_top,$(TOP_SPARE_LEVEL)),lke_top)
top_spare_lefs = $(BANK_BUILD)/views/lke_bank.lef
top_spare_check = $(call spare_check,$(TOP_SPARE_LEVEL),$(TOP_BUILD),$(TOP_SPARE_RECORD),$(TOP_USED_SPARES),$(top_module),$(top_spare_lefs))
bank_spare_level = $(or $(filter $(BANKS),$(BANK_LEVEL)),lke_bank)
bank_spare_check = $(call spare_check,$(bank_spare_level),$(BANK_BUILD),$(BANK_SPARE_RECORD),$(BANK_USED_SPARES),$(if $(filter-out lke_bank,$(bank_spare_level)),lke_bank))

check-spares:
	@echo "== spare cells of $(notdir $(BANK_BUILD)) and $(TOP_NAME)"
	@status=0; $(bank_spare_check) || status=1; \
		$(top_spare_check) || status=1; exit $$status

# The same check on one level
check-spares-bank:
	@echo "== spare cells of $(notdir $(BANK_BUILD))"
	@$(bank_spare_check)

check-spares-top:
	@echo "== spare cells of $(TOP_NAME), against the plan of $(TOP_SPARE_LEVEL)"
	@$(top_spare_check)

# The spare check on its test layouts, every bad one of which must fail
check-spares-tests:
	@echo "== spare check on its test layouts, logs in $(CHECKS)/spares-tests"
	@tests/spares/run $(CHECKS)/spares-tests $(LEFS)

# Pictures of each level's spare clusters, boxed, on the final layout unless the placement is newer
# $(1) block, $(2) resolution in um per pixel
define spares_picture_rules
.PHONY: $(1)-spares-picture
$(1)-spares-picture:
	@stage=$$$$(test $(BUILD)/$(1)/final.done -nt $(BUILD)/$(1)/place.done && echo final || echo place); \
	BLOCK_DIR=$(BUILD)/$(1) STAGE=$$$$stage RESOLUTION=$(2) QT_QPA_PLATFORM=offscreen \
		LEF_FILES="$(LEFS) $(if $(filter $(TOPS),$(1)),$(BANK_BUILD)/views/lke_bank.lef)" \
		openroad -no_init -no_splash -exit scripts/spares_picture.tcl > $(BUILD)/$(1)/spares_picture.log 2>&1 || \
		{ tail -5 $(BUILD)/$(1)/spares_picture.log; exit 1; }; \
	convert $(BUILD)/$(1)/$$$$stage.spares.png -fill none -stroke yellow -strokewidth 2 \
		-draw "$$$$(tr '\n' ' ' < $(BUILD)/$(1)/$$$$stage.spares.boxes)" $(BUILD)/$(1)/spares.png && \
	echo "== wrote $(BUILD)/$(1)/spares.png from its $$$$stage layout"
endef
$(eval $(call spares_picture_rules,lke_bank,0.05))
$(eval $(call spares_picture_rules,lke_top,0.2))
$(eval $(call spares_picture_rules,lke_top_l6,0.2))
$(eval $(call spares_picture_rules,lke_bank_ar,0.05))
$(eval $(call spares_picture_rules,lke_top_ar,0.2))

# Pictures of the global route's overflowing gcell edges of each level, on the routed cells
# $(1) block, $(2) resolution in um per pixel
define congestion_picture_rules
.PHONY: $(1)-congestion-picture
$(1)-congestion-picture: $(BUILD)/$(1)/final.done
	@BLOCK_DIR=$(BUILD)/$(1) STAGE=route RESOLUTION=$(2) QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEFS) $($(1)_LEFS)" \
		openroad -no_init -no_splash -exit scripts/congestion_picture.tcl > $(BUILD)/$(1)/congestion_picture.log 2>&1 || \
		{ tail -5 $(BUILD)/$(1)/congestion_picture.log; exit 1; }
	@convert $(BUILD)/$(1)/route.congestion.png -fill 'rgba(255,0,0,0.6)' -stroke red \
		-draw "$$$$(tr '\n' ' ' < $(BUILD)/$(1)/route.congestion.boxes)" $(BUILD)/$(1)/congestion.png
	@grep "^congestion picture" $(BUILD)/$(1)/congestion_picture.log
	@echo "== wrote $(BUILD)/$(1)/congestion.png"
endef
$(foreach block,$(BLOCKS),$(eval $(call congestion_picture_rules,$(block),$(if $(filter $(TOPS),$(block)),0.2,0.05))))
