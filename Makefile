# Izumora-LKE build

BUILD := build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/flow.mk

# Kit views
# The SRAM has one typical Liberty view, which every corner takes.
VTS := RVT LVT SLVT
NLDM := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VTS),$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(NLDM)/asap7sc7p5t_$(kind))) \
	$(NLDM)/fakeregfile_128x64.lib
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeregfile_128x64
CORNERS := SS TT FF

# Stages from the clock tree on also read the fast corner, at which they repair and report hold
HOLD_STAGES := cts route eco final
HOLD_CORNER := FF

# DFFHQx4 has no scan twin, and the fractional-drive cells are barred as in the kit's flow, to ease routing.
# Clock gates stay in RVT, while the trees' buffers are LVT. A gate is one stage of its branch, and the
# gated and free branches stay within a few ps of each other at the fast corner.
# Synthesis also leaves out the SDFH scan flops, which are swapped in after the floorplan.
DONT_USE_CELLS := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

# Largest share of SLVT cells in percent, at each level
SLVT_LIMIT := 35

# Blocks
# A block is a list of stages. Stage S of block B runs flow/B/S.tcl, or flow/common/S.tcl where the
# block has none, reads the previous stage's database and writes build/B/S.odb and build/B/S.def.
# B_LEFS, B_LIBS_SS, B_LIBS_FF and B_GDS add views of hardened blocks, and B_BLACK_BOXES names them for synthesis.
# B_SCRIPTS names further scripts that the block's stages source, so that a change to them reruns the stages.
# B_DESIGN names the RTL module where a block is another layout of one (default B), and B_FLOW the folder
# of its stage scripts (default B). B_SCRIPT_S names the script of stage S where it stands in another
# folder. The stages get the module as BLOCK and the block as LEVEL, and a top's
# stages get the build folder of its bank level B_BANK as BANK_DIR.
# B_STAGE_SDC replaces B_SDC in the layout stages, where repair needs more than the sign-off constraints.
# B_SYNTH_LIBS_SS replaces B_LIBS_SS in synthesis.
# B_DEFINES names the defines of a level that elaborates the RTL at another geometry. Every tool that reads
# the RTL for that level takes them.
# The equivalence check, the floorplan check and the picture take the database of B_CHECK_STAGE.
BLOCKS := lke_bank
lke_bank_STAGES := synth floorplan place cts route eco final views
lke_bank_RTL := $(addprefix rtl/,lke_bank.sv lke_bank_decide.sv lke_bank_way.sv lke_wait_list.sv lke_clock_gate.sv lke_sram_128x64.sv)
lke_bank_SDC := constraints/lke_bank.func.sdc
lke_bank_CHECK_STAGE := place

# Further blocks, each with its own rules
include $(wildcard flow/*/rules.mk)

.PHONY: all $(BLOCKS) FORCE
all: $(BLOCKS)

# Stage inputs, stamped by content
# $(1) block, $(2) stage, $(3) previous stage
level_design = $(or $($(1)_DESIGN),$(1))
stage_script = $(or $($(1)_SCRIPT_$(2)),$(firstword $(wildcard flow/$(or $($(1)_FLOW),$(1))/$(2).tcl) flow/common/$(2).tcl))
stage_output = $(BUILD)/$(1)/$(if $(filter synth,$(2)),synth.v,$(if $(filter views,$(2)),views/$(1)_SS.lib,$(2).odb))
stage_inputs = $(wildcard constraints/$(call level_design,$(1)).*.sdc) \
	$(if $(filter synth,$(2)),tools/synth.tcl $($(1)_RTL),$(if $(filter start,$(2)),$(call start_files,$(1)),\
	$(wildcard flow/common/*.tcl flow/common/*.py flow/common/*.json) \
	$(call stage_script,$(1),$(2)) $(wildcard $(FLOW_HOOKS)/$(2).tcl) $(call stage_output,$(1),$(3)))) \
	$($(1)_LEFS) $($(1)_LIBS_SS) $($(1)_LIBS_FF) $($(1)_SCRIPTS) $(if $(filter synth,$(2)),$($(1)_SYNTH_LIBS_SS))
# A level that begins as another level's routed layout names that level in B_START. Its first stage, start,
# copies the final database as start.odb, with the files of B_START_FILES that its checks read, and its
# stages see the other level's stages ahead of their own, so that they time the clock tree as built.
start_files = $(BUILD)/$($(1)_START)/final.odb $(addprefix $(BUILD)/$($(1)_START)/,$($(1)_START_FILES))
stage_settings = $(VTS) $(SYNTH_DONT_USE_CELLS) $(SLVT_LIMIT) $(PLATFORM_DIR) $(CORNERS) $(HOLD_STAGES) $(HOLD_CORNER)

stage_env = BLOCK=$(call level_design,$(1)) LEVEL=$(1) STAGE=$(2) PREV_STAGE=$(3) STAGES="$(strip $(if $($(1)_START),$($($(1)_START)_STAGES)) $($(1)_STAGES))" BLOCK_DIR=$(BUILD)/$(1) SDC_FILE=$(or $($(1)_STAGE_SDC),$($(1)_SDC)) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEFS) $($(1)_LEFS)" \
	LIBERTY_FILES="$(LIBS_$(or $(4),SS)) $($(1)_LIBS_$(or $(4),SS))" CORNER=$(or $(4),SS) \
	$(if $(filter $(2),$(HOLD_STAGES)),HOLD_CORNER=$(HOLD_CORNER) \
	HOLD_LIBERTY_FILES="$(LIBS_$(HOLD_CORNER)) $($(1)_LIBS_$(HOLD_CORNER))") \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(if $($(1)_BANK),BANK_DIR=$(BUILD)/$($(1)_BANK)) \
	$(if $($(1)_START),START_LEVEL=$($(1)_START))

# Command of each kind of stage
stage_command = $(if $(filter start,$(2)),cp $(BUILD)/$($(1)_START)/final.odb $(BUILD)/$(1)/start.odb \
		$(foreach file,$($(1)_START_FILES),&& cp $(BUILD)/$($(1)_START)/$(file) $(BUILD)/$(1)/$(file)),\
	$(if $(filter synth,$(2)),$(call stage_env,$(1),synth,none) SDC_FILE=$($(1)_SDC) SYNTH_LIBS="$(LIBS_SS) $(or $($(1)_SYNTH_LIBS_SS),$($(1)_LIBS_SS))" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SLVT_LIMIT=$(SLVT_LIMIT) BLACK_BOXES="$($(1)_BLACK_BOXES)" \
		RTL_FILES="$($(1)_RTL)" DEFINES="$($(1)_DEFINES)" $(call run_synth,$(1)),\
	$(if $(filter views,$(2)),mkdir -p $(BUILD)/$(1)/views $(foreach corner,$(CORNERS),&& \
		$(call stage_env,$(1),views,$(3),$(corner)) $(call run_layout,$(1),views_$(corner),$(call stage_script,$(1),views))),\
	$(call stage_env,$(1),$(2),$(3)) $(call run_layout,$(1),$(2),$(call stage_script,$(1),$(2)))$(if $(filter final,$(2)), && \
		$(call final_outputs,$(1))))))

# GDS and picture of the final stage
# The cells keep their own layout as instances. A cell named in GDS_ALLOW_EMPTY has no layout in the kit
# and stays an empty cell, which sign-off takes as a black box.
# $(1) block
final_outputs = klayout -zz -r flow/common/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd gds_file=$(BUILD)/$(1)/final.gds \
		-rd lefs="$(LEFS) $($(1)_LEFS)" -rd cells="$(CELL_GDS) $($(1)_GDS)" -rd layers=$(LAYER_MAP) \
		-rd empty="$(GDS_ALLOW_EMPTY)" > $(BUILD)/$(1)/gds.log 2>&1 && \
	BLOCK_DIR=$(BUILD)/$(1) STAGE=final LEF_FILES="$(LEFS) $($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$(1)/final_image.log 2>&1

define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(if $(3),$(BUILD)/$(1)/$(3).done) FORCE
	@mkdir -p $(BUILD)/$(1)
	@( md5sum $(call stage_inputs,$(1),$(2),$(3)); echo "$(stage_settings)$(if $($(1)_DEFINES), defines $($(1)_DEFINES))" | md5sum ) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).stamp
	@echo "== $(1) $(2), log in $(BUILD)/$(1)"
	@$(call stage_command,$(1),$(2),$(3))
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).done
endef

# Rules of each stage, chained to the one before it
# $(1) block, $(2) previous stage, $(3) stages left
stage_chain = $(if $(3),$(eval $(call stage_rules,$(1),$(firstword $(3)),$(2)))$(call stage_chain,$(1),$(firstword $(3)),$(wordlist 2,999,$(3))))

define block_rules
$(call stage_chain,$(1),,$($(1)_STAGES))
$(1): $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).done
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# Equivalence of the checked stage's netlist with the RTL, in functional mode
# $(1) block
define equiv_rules
.PHONY: $(1)-equiv
$(1)-equiv: $(BUILD)/$(1)/$($(1)_CHECK_STAGE).done
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/inputs
	@echo "== $(1) equivalence, log in $(BUILD)/$(1)/equiv"
	@$(call run_reference,$(call level_design,$(1)),$(BUILD)/$(1)/equiv/inputs/reference.v,$(1))
	@test -f $(BUILD)/$(1)/equiv/inputs/reference.v.boxes || touch $(BUILD)/$(1)/equiv/inputs/reference.v.boxes
	@$(call stage_env,$(1),netlist,$($(1)_CHECK_STAGE)) NETLIST_FILE=$(BUILD)/$(1)/equiv/inputs/netlist.v \
		$(call run_layout,$(1),equiv/netlist,flow/common/netlist.tcl)
	@cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/equiv/inputs/stages
	@sed -e 's|@TOP@|$(call level_design,$(1))|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $($(1)_LIBS_SS),'$(abspath $(lib))'))|" \
		$(EQUIV_JOB) > $(BUILD)/$(1)/equiv/job.yaml
	@$(call run_equiv,$(BUILD)/$(1)/equiv) && echo "$(1): equivalent" || { tail -5 $(BUILD)/$(1)/equiv/equiv.log 2>/dev/null; echo "$(1): equivalence FAILED"; exit 1; }
endef
space := $(subst ,, )
comma := ,

# Floorplan check of the placed layout
define check_rules
.PHONY: $(1)-check
$(1)-check: $(BUILD)/$(1)/$($(1)_CHECK_STAGE).done
	@echo "== $(1) floorplan check"
	@scripts/check-floorplan $(BUILD)/$(1)/$($(1)_CHECK_STAGE).def $(foreach lef,$(LEFS),--lef $(lef)) \
		--floorplan $(call stage_script,$(1),floorplan) --rc flow/common/rc.tcl $($(1)_CHECK_ARGS)
endef

# Picture of the placed layout
define image_rules
.PHONY: $(1)-image
$(1)-image: $(BUILD)/$(1)/$($(1)_CHECK_STAGE).done
	@BLOCK_DIR=$(BUILD)/$(1) STAGE=$($(1)_CHECK_STAGE) LEF_FILES="$(LEFS) $($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$(1)/image.log 2>&1
	@echo "== wrote $(BUILD)/$(1)/$($(1)_CHECK_STAGE).png"
endef

$(foreach block,$(BLOCKS),$(eval $(call equiv_rules,$(block)))$(eval $(call check_rules,$(block)))$(eval $(call image_rules,$(block))))

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS))

# Continuous-integration checks, the test command of the README
.PHONY: ci
ci:
	scripts/ci

# Protocol models, outside CI
.PHONY: model
model:
	scripts/run-models

# Own checks of the layouts and netlists
include $(wildcard checks.mk)
include faults.mk
include spares.mk
include releases.mk
include handoff.mk
include eco.mk
include power.mk
include bench.mk

# Sign-off of every level from the RTL to GDS, with the own checks
.PHONY: signoff signoff-5.0 signoff-6.0
signoff:
	scripts/run-signoff

# Sign-off of release 5.0's bank and top, whose own checks fail on the top's unfilled plain channels
signoff-5.0:
	scripts/run-signoff 5.0

# Sign-off of the large table's bank and top, with their own checks, however far they are from closure
signoff-6.0:
	scripts/run-signoff 6.0

# Layout picture of the README, scaled down from the routed top's picture without the upper straps
doc/images/lke_top.png: lke_top-final-picture
	convert $(BUILD)/lke_top/final.picture.png -resize 560x $@

# Layout picture of the six-column top, at the same scale as the five-column top's
doc/images/lke_top_l6.png: lke_top_l6-final-picture
	convert $(BUILD)/lke_top_l6/final.picture.png -resize 672x $@

# Layout picture of the area-recovered top, at the same scale as the five-column top's
doc/images/lke_top_ar.png: lke_top_ar-final-picture
	convert $(BUILD)/lke_top_ar/final.picture.png -resize 511x $@

# Layout picture of the filled top, at the same scale as release 5.0's
doc/images/lke_top_ar_eco.png: lke_top_ar_eco-final-picture
	convert $(BUILD)/lke_top_ar_eco/final.picture.png -resize 511x $@

# Layout picture of the large-table top, at the same scale as the five-column top's
doc/images/lke_top_2k.png: lke_top_2k-final-picture
	convert $(BUILD)/lke_top_2k/final.picture.png -resize 960x $@

# Detail of the plain channel between u_bank1 and u_bank3 where it meets the spine band, release 5.0's
# top left of release 5.1's, with the cells and M1 only
CHANNEL_AREA := 38 78 48.5 92
channel_picture = BLOCK_DIR=$(BUILD)/$(1) AREA="$(CHANNEL_AREA)" RESOLUTION=0.01 PICTURE=$(BUILD)/$(1)/channel.png \
	LEF_FILES="$(LEFS) $($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/channel_picture.tcl > $(BUILD)/$(1)/channel_picture.log 2>&1
doc/images/lke_top_ar_eco_channel.png: $(BUILD)/lke_top_ar/final.done $(BUILD)/lke_top_ar_eco/final.done
	$(call channel_picture,lke_top_ar)
	$(call channel_picture,lke_top_ar_eco)
	convert $(BUILD)/lke_top_ar/channel.png $(BUILD)/lke_top_ar_eco/channel.png -resize 40% \
		-bordercolor white -border 6 +append $@

# Layout pictures of the routed banks, scaled down for the documents, at one scale
doc/images/lke_bank.png: $(BUILD)/lke_bank/final.png
	convert $< -resize x560 $@

doc/images/lke_bank_ar.png: $(BUILD)/lke_bank_ar/final.png
	convert $< -resize x560 $@

doc/images/lke_bank_2k.png: $(BUILD)/lke_bank_2k/final.png
	convert $< -resize x560 $@

# Global route of the placed banks by region, release 5.0's left of the large table's
doc/images/lke_bank_2k_congestion.png: lke_bank_ar-global-route lke_bank_2k-global-route
	convert $(BUILD)/lke_bank_ar/place_congestion.png $(BUILD)/lke_bank_2k/place_congestion.png -resize x500 +append +repage $@

# Global route's overflowing gcell edges of both banks, release 3.1's left of release 5.0's
doc/images/lke_bank_congestion.png: lke_bank-congestion-picture lke_bank_ar-congestion-picture
	convert $(BUILD)/lke_bank/congestion.png $(BUILD)/lke_bank_ar/congestion.png -resize x500 +append +repage $@

# Pictures of the spare clusters for the documents, scaled down
doc/images/lke_top_spares.png: lke_top-spares-picture
	convert $(BUILD)/lke_top/spares.png -resize 700x $@

doc/images/lke_bank_spares.png: lke_bank-spares-picture
	convert $(BUILD)/lke_bank/spares.png -resize x560 $@
