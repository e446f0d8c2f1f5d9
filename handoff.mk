# Hand-off to chip integration

# Release of the hand-off, and the build folders and targets of its levels
# Release 3.1 is the 1.2 GHz grade with its SRAM clocks gated, laid out anew from the RTL. PREVIOUS_RELEASE
# names the release whose hand-off, in PREVIOUS_HANDOFF, both levels' views are compared with, and
# PREVIOUS_TARGET the target that builds it first. Release 3.0's hand-off and sign-off reports come from
# make release-3.0, and where they are absent the comparison is left out (PREVIOUS_OPTIONAL).
# HANDOFF_METAL_ONLY also compares the GDS of both levels with the previous release's, where only metal and
# via layers may differ.
HANDOFF_RELEASE := 3.1
HANDOFF_GOAL := handoff
HANDOFF_TOP := $(BUILD)/lke_top
HANDOFF_TOP_TARGET := lke_top-final
HANDOFF_BANK := $(BUILD)/lke_bank
HANDOFF_BANK_FINAL_TARGET := lke_bank-final
HANDOFF_BANK_VIEWS_TARGET := lke_bank-views
HANDOFF_METAL_ONLY :=
PREVIOUS_RELEASE := 3.0
PREVIOUS_HANDOFF := $(BUILD)/release-3.0/tree/build/handoff
PREVIOUS_TARGET :=
PREVIOUS_MAKE := release-3.0
PREVIOUS_OPTIONAL := yes
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)-work
HANDOFF_FLAT_NETLIST := $(HANDOFF_WORK)/lke_top_flat.v
PIN_ORDER_DOC := doc/pin_order.rst
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF := $(firstword $(LEFS))
HANDOFF_MODES := func shift

# Largest difference of port slack between the top's view and flat timing, in ps
# It leaves room for the few ps that the view's tables interpolate over slew and load, and stays
# below the top's smallest hold margin at sign-off, so that a view that would hide a hold miss fails.
VIEW_TOLERANCE := 5

# Sign-off reports whose power and drop figures changes.txt compares
HANDOFF_POWER_TOP := $(BUILD)/signoff/lke_top_lp/report.json
HANDOFF_POWER_BANK := $(BUILD)/signoff/lke_bank_lp/report.json
PREVIOUS_POWER_TOP := $(BUILD)/release-3.0/tree/build/signoff/lke_top_fast/report.json
PREVIOUS_POWER_BANK := $(BUILD)/release-3.0/tree/build/signoff/lke_bank_fast/report.json

# Hand-off whose lke_bank folder this one's must match, as check-same-bank compares them
HANDOFF_SAME_BANK :=

.PHONY: pin-order handoff handoff-release handoff-views handoff-abstract handoff-sdc handoff-flat check-views \
	check-gds-blocks handoff-4.0 handoff-5.0 handoff-5.1

# Release 4.0, the six-column layout of the same top around the same bank
# A second run of these rules takes release 4.0's settings after release 3.1's hand-off is complete, and
# compares the two. Its pin tables stay in its work folder, so that the documents keep those of release 3.1.
# Options -o are not passed down to a second make, so it is given the levels' stamps to hold. This make has
# brought them up to date or held them itself, and the hand-off's files follow the levels' content.
HANDOFF_FOLLOWING := handoff-4.0
HANDOFF_4_0 := $(BUILD)/handoff-4.0
HANDOFF_4_0_TOP := $(BUILD)/lke_top_l6
HANDOFF_4_0_POWER_TOP := $(BUILD)/signoff/lke_top_l6/report.json
handoff_4_0_levels := $(HANDOFF_4_0_TOP)/final.done $(HANDOFF_BANK)/final.done $(HANDOFF_BANK)/views.done

handoff-4.0: handoff-release $(handoff_4_0_levels)
	@echo "== hand-off of release 4.0 from $(HANDOFF_4_0_TOP) in $(HANDOFF_4_0)"
	@$(MAKE) --no-print-directory handoff-release $(foreach stamp,$(handoff_4_0_levels),-o $(stamp)) \
		HANDOFF_RELEASE=4.0 HANDOFF_GOAL=handoff HANDOFF=$(HANDOFF_4_0) HANDOFF_TOP=$(HANDOFF_4_0_TOP) \
		HANDOFF_TOP_TARGET=$(notdir $(HANDOFF_4_0_TOP))-final HANDOFF_BANK=$(HANDOFF_BANK) \
		HANDOFF_BANK_FINAL_TARGET=$(HANDOFF_BANK_FINAL_TARGET) HANDOFF_BANK_VIEWS_TARGET=$(HANDOFF_BANK_VIEWS_TARGET) \
		HANDOFF_METAL_ONLY= PREVIOUS_RELEASE=$(HANDOFF_RELEASE) PREVIOUS_HANDOFF=$(HANDOFF) PREVIOUS_TARGET= \
		PREVIOUS_MAKE=handoff PREVIOUS_OPTIONAL= HANDOFF_POWER_TOP=$(HANDOFF_4_0_POWER_TOP) \
		HANDOFF_POWER_BANK=$(HANDOFF_POWER_BANK) PREVIOUS_POWER_TOP=$(HANDOFF_POWER_TOP) \
		PREVIOUS_POWER_BANK=$(HANDOFF_POWER_BANK) HANDOFF_SAME_BANK=$(HANDOFF) HANDOFF_FOLLOWING= \
		PIN_ORDER_DOC=$(HANDOFF_4_0)-work/pin_order.rst

# Release 5.0, the area recovery, with its own bank and top, compared with release 3.1
# It follows release 3.1's hand-off as release 4.0's does, and its bank is compared with release 3.1's
# rather than held to it. Its sign-off report comes from make signoff-5.0.
HANDOFF_5_0 := $(BUILD)/handoff-5.0
HANDOFF_5_0_TOP := $(BUILD)/lke_top_ar
HANDOFF_5_0_BANK := $(BUILD)/lke_bank_ar
HANDOFF_5_0_POWER_TOP := $(BUILD)/signoff/lke_top_ar/report.json
HANDOFF_5_0_POWER_BANK := $(BUILD)/signoff/lke_bank_ar/report.json
handoff_5_0_levels := $(HANDOFF_5_0_TOP)/final.done $(HANDOFF_5_0_BANK)/final.done $(HANDOFF_5_0_BANK)/views.done

handoff-5.0: handoff-release $(handoff_5_0_levels) $(HANDOFF_5_0_POWER_TOP)
	@echo "== hand-off of release 5.0 from $(HANDOFF_5_0_TOP) and $(HANDOFF_5_0_BANK) in $(HANDOFF_5_0)"
	@$(MAKE) --no-print-directory handoff-release $(foreach stamp,$(handoff_5_0_levels),-o $(stamp)) \
		HANDOFF_RELEASE=5.0 HANDOFF_GOAL=handoff HANDOFF=$(HANDOFF_5_0) HANDOFF_TOP=$(HANDOFF_5_0_TOP) \
		HANDOFF_TOP_TARGET=$(notdir $(HANDOFF_5_0_TOP))-final HANDOFF_BANK=$(HANDOFF_5_0_BANK) \
		HANDOFF_BANK_FINAL_TARGET=$(notdir $(HANDOFF_5_0_BANK))-final HANDOFF_BANK_VIEWS_TARGET=$(notdir $(HANDOFF_5_0_BANK))-views \
		HANDOFF_METAL_ONLY= PREVIOUS_RELEASE=$(HANDOFF_RELEASE) PREVIOUS_HANDOFF=$(HANDOFF) PREVIOUS_TARGET= \
		PREVIOUS_MAKE=handoff PREVIOUS_OPTIONAL= HANDOFF_POWER_TOP=$(HANDOFF_5_0_POWER_TOP) \
		HANDOFF_POWER_BANK=$(HANDOFF_5_0_POWER_BANK) PREVIOUS_POWER_TOP=$(HANDOFF_POWER_TOP) \
		PREVIOUS_POWER_BANK=$(HANDOFF_POWER_BANK) HANDOFF_SAME_BANK= HANDOFF_FOLLOWING= \
		PIN_ORDER_DOC=$(HANDOFF_5_0)-work/pin_order.rst

# A missing report of release 5.0's top names the target that writes it
ifeq ($(filter $(HANDOFF_5_0_POWER_TOP),$(HANDOFF_POWER_TOP) $(PREVIOUS_POWER_TOP)),)
$(HANDOFF_5_0_POWER_TOP):
	@echo "handoff: no sign-off report $@ of release 5.0's top, which make signoff-5.0 writes"; exit 1
endif

# Release 5.1, release 5.0's top with its plain channels filled, compared with release 5.0
# make handoff builds it after release 3.1's and 4.0's, with release 5.0's hand-off ahead of it, since
# its changes.txt compares the two. The filled top's GDS is the only file that may differ, and
# HANDOFF_FILL adds the comparison of both tops' DEF and GDS and of every other file. The flat netlist's
# header comment names the build folders that it was written from, so that file is compared without it.
HANDOFF_FOLLOWING += handoff-5.1
HANDOFF_5_1 := $(BUILD)/handoff-5.1
HANDOFF_5_1_TOP := $(BUILD)/lke_top_ar_eco
HANDOFF_5_1_POWER_TOP := $(BUILD)/signoff/lke_top_ar_eco/report.json
handoff_5_1_levels := $(HANDOFF_5_1_TOP)/final.done $(HANDOFF_5_0_BANK)/final.done $(HANDOFF_5_0_BANK)/views.done
HANDOFF_FILL :=
FILL_START_DEF := $(HANDOFF_5_0_TOP)/final.def

handoff-5.1: handoff-5.0 $(handoff_5_1_levels)
	@echo "== hand-off of release 5.1 from $(HANDOFF_5_1_TOP) and $(HANDOFF_5_0_BANK) in $(HANDOFF_5_1)"
	@$(MAKE) --no-print-directory handoff-release $(foreach stamp,$(handoff_5_1_levels),-o $(stamp)) \
		HANDOFF_RELEASE=5.1 HANDOFF_GOAL=handoff HANDOFF=$(HANDOFF_5_1) HANDOFF_TOP=$(HANDOFF_5_1_TOP) \
		HANDOFF_TOP_TARGET=$(notdir $(HANDOFF_5_1_TOP))-final HANDOFF_BANK=$(HANDOFF_5_0_BANK) \
		HANDOFF_BANK_FINAL_TARGET=$(notdir $(HANDOFF_5_0_BANK))-final HANDOFF_BANK_VIEWS_TARGET=$(notdir $(HANDOFF_5_0_BANK))-views \
		HANDOFF_METAL_ONLY= HANDOFF_FILL=yes PREVIOUS_RELEASE=5.0 PREVIOUS_HANDOFF=$(HANDOFF_5_0) PREVIOUS_TARGET= \
		PREVIOUS_MAKE=handoff PREVIOUS_OPTIONAL= HANDOFF_POWER_TOP=$(HANDOFF_5_1_POWER_TOP) \
		HANDOFF_POWER_BANK=$(HANDOFF_5_0_POWER_BANK) PREVIOUS_POWER_TOP=$(HANDOFF_5_0_POWER_TOP) \
		PREVIOUS_POWER_BANK=$(HANDOFF_5_0_POWER_BANK) HANDOFF_SAME_BANK=$(HANDOFF_5_0) HANDOFF_FOLLOWING= \
		PIN_ORDER_DOC=$(HANDOFF_5_1)-work/pin_order.rst

# Build folder of each level, and the bank's views that the top's sessions read
# $(1) block
level_build = $(if $(filter lke_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_BANK))
handoff_bank_views := $(HANDOFF_BANK)/views

# Bank view of a corner, for the top alone
# $(1) block, $(2) corner
level_libs = $(if $(filter lke_top,$(1)),$(handoff_bank_views)/lke_bank_$(2).lib)
level_lefs = $(if $(filter lke_top,$(1)),$(handoff_bank_views)/lke_bank.lef)

# Layout session with its log in the work folder
# run_layout writes its log under $(BUILD); the loop variable stands in for it here, so that
# the layouts' folders stay untouched.
# $(1) block, $(2) log name, $(3) script
handoff_layout = $(foreach BUILD,$(HANDOFF_WORK),$(call run_layout,$(1),$(2),$(3)))

# Drop the manifest before a file of the hand-off is written
# A hand-off that is being rebuilt then reads as incomplete until its checks have passed again.
drop_manifest = rm -f $(HANDOFF)/MANIFEST.txt

# Inputs stamped by content, so that a session reruns only when one of them changes
# $(1) stamp, $(2) input files, $(3) targets that make the inputs
define handoff_stamp
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Timing views of the top, one corner a session
# A session with several corners loaded gives the fast view the slow clock-to-output. The second BLOCK_DIR
# takes the place of the stage's own, so that the session opens the hand-off's top.
# $(1) corner
define top_view_rules
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/lke_top/views_$(1).stamp,$(HANDOFF_TOP)/final.odb \
	$(HANDOFF_TOP)/final.spef $(LIBS_$(1)) $(call level_libs,lke_top,$(1)) $(call level_lefs,lke_top) $(lke_top_SDC) \
	flow/lke_top/views.tcl flow/lke_top/rc.tcl flow/common/setup.tcl flow/common/constraints.tcl, \
	$(HANDOFF_TOP)/final.done $(HANDOFF_BANK)/views.done))

$(HANDOFF_WORK)/lke_top/lke_top_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_WORK)/lke_top/lke_top.abstract.lef) &: \
		$(HANDOFF_WORK)/lke_top/views_$(1).stamp
	@echo "== lke_top view at $(1), log in $(HANDOFF_WORK)/lke_top"
	@$(call stage_env,lke_top,views,final,$(1)) BLOCK_DIR=$(HANDOFF_TOP) VIEW_DIR=$(HANDOFF_WORK)/lke_top \
		SPEF_FILE=$(HANDOFF_TOP)/final.spef LEF_FILES="$(LEFS) $(call level_lefs,lke_top)" \
		LIBERTY_FILES="$(LIBS_$(1)) $(call level_libs,lke_top,$(1))" \
		$(call handoff_layout,lke_top,views_$(1),flow/lke_top/views.tcl)
endef
$(foreach corner,$(CORNERS),$(eval $(call top_view_rules,$(corner))))

# Resolved constraints of each level and mode
# The SDC sources sign-off's procedures, which count the port budgets from the mean clock arrival of
# the layout. The hand-off gets the constraints as write_sdc gives them on the final database with
# the propagated clock, and a second session must time the layout alike with the written file alone.
# $(1) block, $(2) mode
define sdc_rules
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/$(1)/sdc_$(2).stamp,$(call level_build,$(1))/final.odb \
	$(call level_build,$(1))/final.spef constraints/$(1).$(2).sdc $(LIBS_SS) $(LIBS_$(HOLD_CORNER)) \
	$(call level_libs,$(1),SS) $(call level_libs,$(1),$(HOLD_CORNER)) $(call level_lefs,$(1)) \
	flow/common/resolved_sdc.tcl flow/common/setup.tcl flow/common/constraints.tcl, \
	$(call level_build,$(1))/final.done $(if $(call level_libs,$(1),SS),$(HANDOFF_BANK)/views.done)))

$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF_WORK)/$(1)/sdc_$(2).stamp
	@echo "== $(1) constraints of mode $(2), logs in $(HANDOFF_WORK)/$(1)"
	@mkdir -p $(HANDOFF_WORK)/$(1) $$(@D)
	@$(call sdc_session,$(1),constraints/$(1).$(2).sdc) OUTPUT_SDC=$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc \
		$(call handoff_layout,$(1),sdc_$(2),flow/common/resolved_sdc.tcl)
	@$(call sdc_session,$(1),$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc) $(call handoff_layout,$(1),sdc_$(2)_check,flow/common/resolved_sdc.tcl)
	@if grep -n -E '^\s*source|at_mean_arrival' $(HANDOFF_WORK)/$(1)/$(1).$(2).sdc; then \
		echo "$(1) $(2): the written constraints still source sign-off's procedures"; exit 1; fi
	@grep '^sdc: slack' $(HANDOFF_WORK)/$(1)/sdc_$(2).log > $(HANDOFF_WORK)/$(1)/sdc_$(2).slack
	@grep '^sdc: slack' $(HANDOFF_WORK)/$(1)/sdc_$(2)_check.log > $(HANDOFF_WORK)/$(1)/sdc_$(2)_check.slack
	@if ! cmp -s $(HANDOFF_WORK)/$(1)/sdc_$(2).slack $(HANDOFF_WORK)/$(1)/sdc_$(2)_check.slack; then \
		diff $(HANDOFF_WORK)/$(1)/sdc_$(2).slack $(HANDOFF_WORK)/$(1)/sdc_$(2)_check.slack; \
		echo "$(1) $(2): the written constraints time the layout differently"; exit 1; fi
	@sed 's/^sdc: slack/$(1) $(2): worst slack/' $(HANDOFF_WORK)/$(1)/sdc_$(2)_check.slack
	@$(drop_manifest)
	@cp $(HANDOFF_WORK)/$(1)/$(1).$(2).sdc $$@
endef

# Session on a level's final database at the slow and the hold corner
# $(1) block, $(2) constraints
sdc_session = $(call stage_env,$(1),sdc,final) BLOCK_DIR=$(call level_build,$(1)) HOLD_CORNER=$(HOLD_CORNER) \
	LEF_FILES="$(LEFS) $(call level_lefs,$(1))" LIBERTY_FILES="$(LIBS_SS) $(call level_libs,$(1),SS)" \
	HOLD_LIBERTY_FILES="$(LIBS_$(HOLD_CORNER)) $(call level_libs,$(1),$(HOLD_CORNER))" MODE_SDC=$(2) \
	SPEF_FILE=$(call level_build,$(1))/final.spef

$(foreach block,lke_bank lke_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rules,$(block),$(mode)))))

# Abstract of the top, with the notch obstructed on every routing and cut layer
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/lke_top/abstract.stamp,$(HANDOFF_TOP)/final.def scripts/complete-abstract \
	$(TECH_LEF),$(HANDOFF_TOP)/final.done))

$(HANDOFF)/lke_top/lke_top.lef: $(HANDOFF_WORK)/lke_top/lke_top.abstract.lef $(HANDOFF_WORK)/lke_top/abstract.stamp
	@echo "== lke_top abstract"
	@mkdir -p $(@D)
	@$(drop_manifest)
	@scripts/complete-abstract --lef $< --def $(HANDOFF_TOP)/final.def --tech-lef $(TECH_LEF) --output $@.new
	@mv $@.new $@

# Files of the hand-off, each with its line in the manifest
# $(1) file in the hand-off, $(2) level, $(3) corner or mode, $(4) target that wrote it
define handoff_entry
handoff_files += $(HANDOFF)/$(1)
handoff_manifest += $(1),$(2),$(3),$(strip $(4))
endef

# Files copied from the flow's outputs
# A file is copied again only where its content changed, so that a level held with make -o still
# passes a new layout on.
# $(1) file in the hand-off, $(2) source, $(3) target that makes the source, $(4) level, $(5) corner or mode,
# $(6) target that wrote the source
define handoff_file
$(HANDOFF)/$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@if ! cmp -s $(2) $$@; then $(drop_manifest) && cp $(2) $$@ && echo "== $$@"; fi

$(call handoff_entry,$(1),$(4),$(5),$(6))
endef

# Bank
$(eval $(call handoff_file,lke_bank/lke_bank.gds,$(HANDOFF_BANK)/final.gds,$(HANDOFF_BANK)/final.done,lke_bank,all,\
	$(HANDOFF_BANK_FINAL_TARGET)))
$(eval $(call handoff_file,lke_bank/lke_bank.lef,$(handoff_bank_views)/lke_bank.lef,$(HANDOFF_BANK)/views.done,lke_bank,all,\
	$(HANDOFF_BANK_VIEWS_TARGET)))
$(foreach corner,$(CORNERS),$(eval $(call handoff_file,lke_bank/lke_bank_$(corner).lib,$(handoff_bank_views)/lke_bank_$(corner).lib,\
	$(HANDOFF_BANK)/views.done,lke_bank,$(corner),$(HANDOFF_BANK_VIEWS_TARGET))))
$(eval $(call handoff_file,lke_bank/lke_bank.v,$(HANDOFF_BANK)/final.v,$(HANDOFF_BANK)/final.done,lke_bank,all,\
	$(HANDOFF_BANK_FINAL_TARGET)))
$(eval $(call handoff_file,lke_bank/lke_bank.spef,$(HANDOFF_BANK)/final.spef,$(HANDOFF_BANK)/final.done,lke_bank,all,\
	$(HANDOFF_BANK_FINAL_TARGET)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_entry,lke_bank/lke_bank.$(mode).sdc,lke_bank,$(mode),handoff-sdc)))

# Top
$(eval $(call handoff_file,lke_top/lke_top.gds,$(HANDOFF_TOP)/final.gds,$(HANDOFF_TOP)/final.done,lke_top,all,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_entry,lke_top/lke_top.lef,lke_top,all,handoff-abstract))
$(foreach corner,$(CORNERS),$(eval $(call handoff_file,lke_top/lke_top_$(corner).lib,$(HANDOFF_WORK)/lke_top/lke_top_$(corner).lib,\
	$(HANDOFF_WORK)/lke_top/lke_top_$(corner).lib,lke_top,$(corner),handoff-views)))
$(eval $(call handoff_file,lke_top/lke_top.v,$(HANDOFF_TOP)/final.v,$(HANDOFF_TOP)/final.done,lke_top,all,$(HANDOFF_TOP_TARGET)))
$(eval $(call handoff_file,lke_top/lke_top.spef,$(HANDOFF_TOP)/final.spef,$(HANDOFF_TOP)/final.done,lke_top,all,$(HANDOFF_TOP_TARGET)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_entry,lke_top/lke_top.$(mode).sdc,lke_top,$(mode),handoff-sdc)))

# Pin order of each level
# The CSV files go to the hand-off, and the tables to the documents, where they are committed.
PIN_ORDER_FILES := $(HANDOFF)/lke_top/lke_top_pins.csv $(HANDOFF)/lke_bank/lke_bank_pins.csv
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/pin_order.stamp,$(HANDOFF_TOP)/final.def $(HANDOFF_BANK)/final.def \
	scripts/pin-order rtl/lke_top.sv rtl/lke_bank.sv,$(HANDOFF_TOP)/final.done $(HANDOFF_BANK)/final.done))

$(PIN_ORDER_FILES) &: $(HANDOFF_WORK)/pin_order.stamp
	@echo "== pin order of both levels, CSV files in $(HANDOFF)"
	@$(drop_manifest)
	@scripts/pin-order $(HANDOFF_TOP)/final.def --rtl rtl/lke_top.sv \
		--block $(HANDOFF_BANK)/final.def --block-rtl rtl/lke_bank.sv \
		--csv-dir $(HANDOFF) --rst $(PIN_ORDER_DOC)

pin-order: $(PIN_ORDER_FILES)
$(eval $(call handoff_entry,lke_top/lke_top_pins.csv,lke_top,all,pin-order))
$(eval $(call handoff_entry,lke_bank/lke_bank_pins.csv,lke_bank,all,pin-order))
handoff_files += $(PIN_ORDER_FILES)

# Both levels flat, written in the work folder from the hand-off's own levels
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/flat.stamp,$(HANDOFF_TOP)/final.v $(HANDOFF_BANK)/final.v \
	scripts/flat-netlist,$(HANDOFF_TOP)/final.done $(HANDOFF_BANK)/final.done))

$(HANDOFF_FLAT_NETLIST): $(HANDOFF_WORK)/flat.stamp
	@echo "== flat netlist of $(notdir $(HANDOFF_TOP)) and $(notdir $(HANDOFF_BANK))"
	@mkdir -p $(@D)
	@LEF_FILES="$(LEFS)" scripts/flat-netlist $(HANDOFF_TOP)/final.v $(HANDOFF_BANK)/final.v \
		--top lke_top --block lke_bank $(foreach box,$(GDS_ALLOW_EMPTY),--black-box $(box)) --output $@

handoff-flat: $(HANDOFF_FLAT_NETLIST)
$(eval $(call handoff_file,lke_top_flat.v,$(HANDOFF_FLAT_NETLIST),$(HANDOFF_FLAT_NETLIST),both,all,handoff-flat))

# Targets of each part
handoff-views: $(foreach corner,$(CORNERS),$(HANDOFF)/lke_top/lke_top_$(corner).lib)
handoff-abstract: $(HANDOFF)/lke_top/lke_top.lef
handoff-sdc: $(foreach block,lke_bank lke_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(block)/$(block).$(mode).sdc))

# Checks of the hand-off
check-views: $(foreach corner,$(CORNERS),$(HANDOFF)/lke_top/lke_top_$(corner).lib) $(HANDOFF_FLAT_NETLIST)
	@echo "== timing views of lke_top against flat timing, logs in $(HANDOFF_WORK)/check-views"
	@$(foreach corner,$(CORNERS),LIBERTY_$(corner)="$(LIBS_$(corner))") scripts/check-views --top lke_top \
		--netlist $(HANDOFF_FLAT_NETLIST) --spef $(HANDOFF_TOP)/final.spef --block lke_bank \
		--block-spef $(HANDOFF_BANK)/final.spef --sdc $(lke_top_SDC) \
		$(foreach corner,$(CORNERS),--view $(corner)=$(HANDOFF)/lke_top/lke_top_$(corner).lib) \
		--interface acq0='acq0_*' --interface acq1='acq1_*' --interface rel0='rel0_*' --interface rel1='rel1_*' \
		--interface s_axi='s_axi_*' --tolerance $(VIEW_TOLERANCE) --work $(HANDOFF_WORK)/check-views \
		--tool "$(check_timing_command)"

check-gds-blocks: $(HANDOFF)/lke_top/lke_top.gds $(HANDOFF)/lke_bank/lke_bank.gds
	@echo "== banks in the top's GDS"
	@$(HANDOFF_PYTHON) scripts/check-gds-blocks --gds $(HANDOFF)/lke_top/lke_top.gds --top lke_top \
		--def $(HANDOFF_TOP)/final.def --block lke_bank --block-gds $(HANDOFF)/lke_bank/lke_bank.gds

# The same check on the levels' own layouts, before any hand-off is built
# LAYOUT_TOP and LAYOUT_BANK name the levels' build folders.
LAYOUT_TOP ?= $(HANDOFF_TOP)
LAYOUT_BANK ?= $(HANDOFF_BANK)
.PHONY: check-gds-blocks-layout
check-gds-blocks-layout:
	@echo "== banks in the top's GDS in $(LAYOUT_TOP)"
	@$(HANDOFF_PYTHON) scripts/check-gds-blocks --gds $(LAYOUT_TOP)/final.gds --top lke_top \
		--def $(LAYOUT_TOP)/final.def --block lke_bank --block-gds $(LAYOUT_BANK)/final.gds

# Levels reused from a release, against that release's hand-off by content
# REUSE_HANDOFF names the released hand-off, REUSE_BUILD the release's build folder, which holds the
# final DEF that the hand-off lacks, and REUSE_SIGNOFF the release's sign-off folder, by default those that
# make release-3.1 builds from release 3.1's commit. The top's LEF and
# Liberty views are written by make handoff rather than by the top's build, so they are not compared here.
REUSE_LEVELS := lke_bank lke_top
REUSE_VIEWS_LEVELS := lke_bank
REUSE_HANDOFF ?= $(RELEASE_3_1_TREE)/build/handoff
REUSE_BUILD ?= $(RELEASE_3_1_TREE)/build
REUSE_SIGNOFF ?= $(RELEASE_3_1_TREE)/build/signoff
REUSE_REPORTS ?= $(BUILD)/reuse
reuse_config_lke_bank := lke_bank_lp
reuse_config_lke_top := $(TOP_CONFIG_lke_top)

# Comparison of one level, with its report in REUSE_REPORTS
# $(1) level
reuse_command = echo "== $(1) in $(BUILD)/$(1) against $(REUSE_HANDOFF)/$(1), report in $(REUSE_REPORTS)/$(1).txt" && \
	$(HANDOFF_PYTHON) scripts/compare-reuse --level $(1) --build $(BUILD)/$(1) --handoff $(REUSE_HANDOFF) \
	$(if $(filter $(1),$(REUSE_VIEWS_LEVELS)),--views $(BUILD)/$(1)/views $(foreach corner,$(CORNERS),--corner $(corner))) \
	$(if $(REUSE_BUILD),--def-reference $(REUSE_BUILD)/$(1)/final.def --synth $(BUILD)/$(1)/synth.v $(REUSE_BUILD)/$(1)/synth.v) --report $(BUILD)/signoff/$(reuse_config_$(1))/report.json \
	--reference-report $(REUSE_SIGNOFF)/$(reuse_config_$(1))/report.json --layer-map $(LAYER_MAP) --threads $(THREADS) \
	--python $(HANDOFF_PYTHON) --work $(REUSE_REPORTS)/work --output $(REUSE_REPORTS)/$(1).txt
reuse_settings = test -n "$(REUSE_HANDOFF)" -a -n "$(REUSE_SIGNOFF)" || { echo "check-reuse: FAIL, give the released" \
	"hand-off in REUSE_HANDOFF, its build folder in REUSE_BUILD and its sign-off folder in REUSE_SIGNOFF"; exit 1; }

.PHONY: check-reuse $(addprefix check-reuse-,$(REUSE_LEVELS))
check-reuse:
	@$(reuse_settings)
	@status=0; $(foreach level,$(REUSE_LEVELS),$(call reuse_command,$(level)) || status=1;) exit $$status

$(addprefix check-reuse-,$(REUSE_LEVELS)): check-reuse-%:
	@$(reuse_settings)
	@$(call reuse_command,$*)

# Views of both levels against the previous release's hand-off
handoff_checks := check-views check-gds-blocks
ifneq ($(PREVIOUS_RELEASE),)
ifeq ($(PREVIOUS_OPTIONAL)$(wildcard $(PREVIOUS_HANDOFF)/MANIFEST.txt),yes)
.PHONY: previous-handoff-absent

# Leave out the comparison where the previous release's hand-off is optional and absent
previous-handoff-absent:
	@echo "handoff: no hand-off of release $(PREVIOUS_RELEASE) in $(PREVIOUS_HANDOFF), so changes.txt is left out;" \
		"make $(PREVIOUS_MAKE) builds it"
	@$(drop_manifest)
	@rm -f $(HANDOFF)/changes.txt
handoff_checks += previous-handoff-absent

previous_release_note = echo; \
	echo "This hand-off has no changes.txt. Release $(PREVIOUS_RELEASE)'s hand-off, which make $(PREVIOUS_MAKE) builds,"; \
	echo "was not found in $(PREVIOUS_HANDOFF), so the views were not compared with it.";
else
.PHONY: compare-releases previous-handoff

# The previous release's hand-off must exist and be complete
previous-handoff: $(PREVIOUS_TARGET)
	@test -f $(PREVIOUS_HANDOFF)/MANIFEST.txt || { echo "handoff: no hand-off of release $(PREVIOUS_RELEASE) in" \
		"$(PREVIOUS_HANDOFF); build it with make $(or $(PREVIOUS_TARGET),$(PREVIOUS_MAKE))"; exit 1; }

# Pins, outline and every port timing arc that moved, largest first, of each level against the
# previous release, and the GDS of a metal-only release layer by layer
# A layer that differs fails the GDS comparison unless the layer map names it a metal or via layer.
# The failed comparison's report stays beside changes.txt.
compare-releases: $(HANDOFF)/changes.txt

# Sign-off reports of each level
power_report_lke_top := $(HANDOFF_POWER_TOP)
power_report_lke_bank := $(HANDOFF_POWER_BANK)
previous_power_report_lke_top := $(PREVIOUS_POWER_TOP)
previous_power_report_lke_bank := $(PREVIOUS_POWER_BANK)

# A missing report names the sign-off run that writes it
$(sort $(foreach block,lke_top lke_bank,$(power_report_$(block)) $(previous_power_report_$(block)))):
	@echo "handoff: no sign-off report $@, which signoff run writes with --out $(@D)"; exit 1

$(HANDOFF)/changes.txt: $(foreach block,lke_top lke_bank,$(HANDOFF)/$(block)/$(block).lef $(HANDOFF)/$(block)/$(block)_pins.csv \
		$(HANDOFF)/$(block)/$(block).gds $(foreach corner,$(CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib)) \
		$(foreach block,lke_top lke_bank,$(power_report_$(block)) $(previous_power_report_$(block))) \
		previous-handoff scripts/compare-releases scripts/compare-gds \
		$(if $(HANDOFF_FILL),scripts/compare-fill $(FILL_START_DEF) $(HANDOFF_TOP)/final.def \
		$(filter-out %/changes.txt %/MANIFEST.txt,$(handoff_files)))
	@echo "== views of release $(HANDOFF_RELEASE) against release $(PREVIOUS_RELEASE) in $(PREVIOUS_HANDOFF)"
	@$(drop_manifest)
	@rm -f $@ $@.*
	@$(foreach block,lke_top lke_bank,scripts/compare-releases --top $(block) $(foreach corner,$(CORNERS),--corner $(corner)) \
		--every-arc --over 1 --old $(PREVIOUS_RELEASE)=$(PREVIOUS_HANDOFF) --new $(HANDOFF_RELEASE)=$(HANDOFF) \
		--power $(PREVIOUS_RELEASE)=$(previous_power_report_$(block)) --power $(HANDOFF_RELEASE)=$(power_report_$(block)) \
		--output $@.$(block) > /dev/null && \
		$(if $(HANDOFF_METAL_ONLY),$(HANDOFF_PYTHON) scripts/compare-gds --top $(block) --layer-map $(LAYER_MAP) \
		--old $(PREVIOUS_RELEASE)=$(PREVIOUS_HANDOFF) --new $(HANDOFF_RELEASE)=$(HANDOFF) --threads $(THREADS) \
		--output $@.$(block).gds && cat $@.$(block).gds >> $@.$(block) && rm $@.$(block).gds &&) ) true
	$(if $(HANDOFF_FILL),@$(HANDOFF_PYTHON) scripts/compare-fill --top lke_top --old $(PREVIOUS_RELEASE)=$(PREVIOUS_HANDOFF) \
		--new $(HANDOFF_RELEASE)=$(HANDOFF) --old-def $(FILL_START_DEF) --new-def $(HANDOFF_TOP)/final.def \
		--layer-map $(LAYER_MAP) $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) --without-comments lke_top_flat.v --threads $(THREADS) \
		--output $@.fill > $(HANDOFF_WORK)/compare-fill.log 2>&1 || { tail -20 $(HANDOFF_WORK)/compare-fill.log; exit 1; })
	@cat $@.lke_top $@.lke_bank $(if $(HANDOFF_FILL),$@.fill) > $@
	@rm -f $@.lke_top $@.lke_bank $@.fill
	@echo "== wrote $@"

$(eval $(call handoff_entry,changes.txt,both,all,compare-releases))

# Lines of the manifest on the previous release
previous_release_note = echo; \
	echo "changes.txt compares the pins, outline and port timing arcs at each corner of both levels with those"; \
	echo "of release $(PREVIOUS_RELEASE)'s hand-off, built by make $(or $(PREVIOUS_TARGET),$(PREVIOUS_MAKE))$(if \
		$(PREVIOUS_TARGET), from release $(PREVIOUS_RELEASE)'s levels in the same build,$(if \
		$(filter handoff,$(PREVIOUS_MAKE)), in $(PREVIOUS_HANDOFF) just before this one, from that release's commit))."; \
	echo "Its power and drop figures come from the sign-off reports $(PREVIOUS_POWER_TOP) and"; \
	echo "$(PREVIOUS_POWER_BANK) of release $(PREVIOUS_RELEASE), and $(HANDOFF_POWER_TOP) and"; \
	echo "$(HANDOFF_POWER_BANK) of release $(HANDOFF_RELEASE)."; \
	$(metal_only_note)
ifneq ($(HANDOFF_FILL),)
metal_only_note = echo "It also compares release $(HANDOFF_RELEASE)'s top with release $(PREVIOUS_RELEASE)'s: both final DEFs, the GDS"; \
	echo "layer by layer and every other file of the hand-off. make handoff fails on a change that is not a"; \
	echo "fill cell in a plain channel, on a removed blockage that is not a channel's, and on any other file that differs.";
endif
ifneq ($(HANDOFF_METAL_ONLY),)
metal_only_note = echo "It also compares the GDS of each level with release $(PREVIOUS_RELEASE)'s layer by layer, and make handoff"; \
	echo "fails where a layer differs that is not a metal or via layer.";
endif
endif
endif

# The reused bank against the hand-off that it was released in first
# The columns u_bankN_x_um and u_bankN_y_um of the bank's pin file place the pins of each copy in the top,
# so they follow the top's layout and are left out of the comparison. Every other column and file must
# be the same, byte for byte.
ifneq ($(HANDOFF_SAME_BANK),)
.PHONY: check-same-bank
bank_own_columns = awk -F, '{ sub(/\r$$/, "") } NR == 1 { for (i = 1; i <= NF; i++) own[i] = $$i !~ /^u_bank[0-9]+_[xy]_um$$/ } \
	{ line = ""; for (i = 1; i <= NF; i++) if (own[i]) line = line (line == "" ? "" : ",") $$i; print line }' $(1) > $(2)

check-same-bank: $(filter $(HANDOFF)/lke_bank/%,$(handoff_files))
	@echo "== lke_bank against $(HANDOFF_SAME_BANK)/lke_bank"
	@test -f $(HANDOFF_SAME_BANK)/MANIFEST.txt || { echo "check-same-bank: FAIL, no complete hand-off in $(HANDOFF_SAME_BANK)"; \
		exit 1; }
	@diff -rq -x lke_bank_pins.csv $(HANDOFF_SAME_BANK)/lke_bank $(HANDOFF)/lke_bank || { \
		echo "check-same-bank: FAIL, lke_bank differs from $(HANDOFF_SAME_BANK)/lke_bank"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@$(call bank_own_columns,$(HANDOFF_SAME_BANK)/lke_bank/lke_bank_pins.csv,$(HANDOFF_WORK)/same_bank_before.csv)
	@$(call bank_own_columns,$(HANDOFF)/lke_bank/lke_bank_pins.csv,$(HANDOFF_WORK)/same_bank_pins.csv)
	@test -s $(HANDOFF_WORK)/same_bank_pins.csv && cmp $(HANDOFF_WORK)/same_bank_before.csv $(HANDOFF_WORK)/same_bank_pins.csv || { \
		echo "check-same-bank: FAIL, the bank's own columns of lke_bank_pins.csv differ"; exit 1; }
	@echo "check-same-bank: PASS, $$(ls $(HANDOFF)/lke_bank | wc -l) files the same, lke_bank_pins.csv apart from" \
		"$$(head -1 $(HANDOFF)/lke_bank/lke_bank_pins.csv | tr -d '\r' | tr , '\n' | grep -c -E '^u_bank[0-9]+_[xy]_um$$') columns" \
		"of the copies in the top"
handoff_checks += check-same-bank

same_bank_note = echo; \
	echo "Every file of lke_bank/ is the same as in the hand-off in $(HANDOFF_SAME_BANK), byte for byte, apart"; \
	echo "from the columns u_bankN_x_um and u_bankN_y_um of lke_bank_pins.csv, which place the pins of each copy"; \
	echo "in this release's top. make handoff checks this before it writes the manifest.";
endif

# Manifest of the hand-off, written once every file is in place and checked
$(HANDOFF)/MANIFEST.txt: $(handoff_files) $(handoff_checks)
	@( echo "Izumora-LKE hand-off of release $(HANDOFF_RELEASE), written by make $(HANDOFF_GOAL)"; \
	echo "lke_top comes from the layout in $(HANDOFF_TOP), and lke_bank from that in $(HANDOFF_BANK)."; \
	echo "Each file was copied here from the output of the target named beside it."; \
	echo; \
	printf '%-28s %-9s %-12s %-17s %s\n' file level "corner/mode" target md5; \
	$(foreach entry,$(handoff_manifest),printf '%-28s %-9s %-12s %-17s %s\n' $(subst $(comma),$(space),$(entry)) \
		"$$(md5sum < $(HANDOFF)/$(firstword $(subst $(comma),$(space),$(entry))) | cut -c1-32)";) \
	echo; \
	echo "Corner 'all' marks a file that is the same at every corner, and level 'both' the flat netlist of both levels."; \
	echo "The Liberty views are of mode func. Time them with the cell derates of the func constraints:"; \
	echo "their clock-to-output arcs carry none of their own, while their setup and hold arcs hold them."; \
	echo "The SDC files stand alone: each was written by write_sdc from a session on the level's final"; \
	echo "database with that mode's constraints and the propagated clock, so the port budgets are plain"; \
	echo "numbers against a named register clock pin, and no other file is sourced."; \
	$(same_bank_note) \
	$(previous_release_note) ) > $@.new
	@mv $@.new $@
	@echo "== wrote $@"

# Hand-off of this make's release, and of those built after it
handoff-release: $(HANDOFF)/MANIFEST.txt

handoff: handoff-release $(HANDOFF_FOLLOWING)
