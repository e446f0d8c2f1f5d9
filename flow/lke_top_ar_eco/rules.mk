# lke_top_ar_eco stages

# Release 5.1 is release 5.0's routed top with its plain channels filled. It starts from the final
# database of lke_top_ar, fills the channels' rows once, after the last stage that places a cell, and
# writes its final layout as every other top does. The bank is release 5.0's.
BLOCKS += lke_top_ar_eco
lke_top_ar_eco_START := lke_top_ar
lke_top_ar_eco_START_FILES := spares.csv
lke_top_ar_eco_STAGES := start fill final
lke_top_ar_eco_DESIGN := lke_top
lke_top_ar_eco_CHECK_STAGE := final
$(foreach variable,RTL BLACK_BOXES SDC STAGE_SDC MODES LEFS LIBS_SS LIBS_FF GDS,\
	$(eval lke_top_ar_eco_$(variable) := $(lke_top_ar_$(variable))))
lke_top_ar_eco_SCRIPTS := $(lke_top_ar_SCRIPTS) flow/lke_top_ar_eco/channels.tcl
$(BUILD)/lke_top_ar_eco/start.stamp: $(BUILD)/lke_top_ar/final.done

TOPS += lke_top_ar_eco
TOP_CONFIG_lke_top_ar_eco := lke_top_ar_eco
TOP_BANK_lke_top_ar_eco := lke_bank_ar
lke_top_ar_eco_BANK := lke_bank_ar
$(BUILD)/lke_top_ar_eco/final.done: $(BUILD)/lke_bank_ar/final.done
SPARE_CONFIG_lke_top_ar := lke_top_ar_eco
$(eval $(call top_rules,lke_top_ar_eco))
