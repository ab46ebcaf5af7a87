# Reports on the final databases that the specification's budgets are derived from

.PHONY: hold-classes
hold-classes: $(KV)/hold_classes.csv $(TOP)/hold_classes.csv

$(KV)/hold_classes.csv: $(KV)/8_eco.odb flow/hold_classes.tcl
	@$(call layout,$(KV)/hold_classes.log,flow/hold_classes.tcl,$(KV_ENV) STAGE_IN=$< \
		LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)" PARASITICS=$(KV)/8_eco.spef OUTPUT=$@)

$(TOP)/hold_classes.csv: $(TOP)/8_eco.odb $(KV)/kv_core_ff.lib flow/hold_classes.tcl
	@$(call layout,$(TOP)/hold_classes.log,flow/hold_classes.tcl,$(TOP_ENV) STAGE_IN=$< \
		LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib" PARASITICS=$(TOP)/8_eco.spef OUTPUT=$@)

# each level's final layout with its spare cells in red and its decap in blue
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: spare-pictures
spare-pictures: $(KV)/kv_core_spares.png $(TOP)/calypso_kvc_spares.png

$(KV)/kv_core_spares.png: $(KV)/8_eco.def scripts/highlight_picture.py
	@$(HANDOFF_PYTHON) scripts/highlight_picture.py $< spare_ $@ $(CELL_LEFS) $(MACRO_LEFS)

$(TOP)/calypso_kvc_spares.png: $(TOP)/8_eco.def $(KV)/kv_core.lef scripts/highlight_picture.py
	@$(HANDOFF_PYTHON) scripts/highlight_picture.py $< spare_ $@ $(CELL_LEFS) $(MACRO_LEFS) $(KV)/kv_core.lef
