# Reports on the final databases that the specification's budgets are derived from

.PHONY: hold-classes
hold-classes: $(KV)/hold_classes.csv $(TOP)/hold_classes.csv

$(KV)/hold_classes.csv: $(KV)/8_eco.odb flow/hold_classes.tcl
	@$(call layout,$(KV)/hold_classes.log,flow/hold_classes.tcl,$(KV_ENV) STAGE_IN=$< \
		LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)" PARASITICS=$(KV)/8_eco.spef OUTPUT=$@)

$(TOP)/hold_classes.csv: $(TOP)/8_eco.odb $(KV)/kv_core_ff.lib flow/hold_classes.tcl
	@$(call layout,$(TOP)/hold_classes.log,flow/hold_classes.tcl,$(TOP_ENV) STAGE_IN=$< \
		LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib" PARASITICS=$(TOP)/8_eco.spef OUTPUT=$@)
