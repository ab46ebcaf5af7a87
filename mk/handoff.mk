# Views of the routed top for chip integration, in $(BUILD_DIR)/handoff

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIB_MODES := func kvoff
HANDOFF_SDC_MODES := func kvoff shift

.PHONY: handoff
handoff: $(HANDOFF)/calypso_kvc.gds $(HANDOFF)/calypso_kvc.lef $(HANDOFF)/calypso_kvc.v $(HANDOFF)/kv_core.v \
	$(foreach mode,$(HANDOFF_LIB_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/calypso_kvc_$(mode)_%.lib)) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/calypso_kvc_%.spef) $(HANDOFF_SDC_MODES:%=$(HANDOFF)/calypso_kvc_%.sdc)

$(TOP)/8_eco.v: $(TOP)/8_eco.odb ;
$(KV)/8_eco.v: $(KV)/8_eco.odb ;

# cell libraries of each corner, with kv_core's model of the same corner
HANDOFF_LIBS_ss = $(SLOW_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ss.lib
HANDOFF_LIBS_tt = $(TYPICAL_LIBS) $(MACRO_LIBS) $(KV)/kv_core_tt.lib
HANDOFF_LIBS_ff = $(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib

# Each view gets a session of its own; the sign-off corner is loaded wherever no corner is named.
HANDOFF_ENV = $(TOP_ENV) SDC_FILE= STAGE_IN=$(TOP)/8_eco.odb OUTPUT=$@
handoff_layout = mkdir -p $(HANDOFF)/log && $(call layout,$(HANDOFF)/log/$(notdir $@).log,flow/handoff.tcl,$(1))

# copies
$(HANDOFF)/calypso_kvc.gds: $(TOP)/8_eco.gds
	@mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/calypso_kvc.v: $(TOP)/8_eco.v
	@mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/kv_core.v: $(KV)/8_eco.v
	@mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/calypso_kvc.lef: $(TOP)/8_eco.odb flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=lef)

# The kit has one extraction rule file, with no corners in it, so the typical and fast parasitics are copies of
# the one extraction.
$(HANDOFF)/calypso_kvc_ss.spef: $(TOP)/8_eco.odb flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=spef)

$(HANDOFF)/calypso_kvc_tt.spef $(HANDOFF)/calypso_kvc_ff.spef: $(HANDOFF)/calypso_kvc_ss.spef
	@cp $< $@

# timing models, one corner a session
$(HANDOFF)/calypso_kvc_func_%.lib: $(TOP)/8_eco.odb $(HANDOFF)/calypso_kvc_%.spef $(KV)/kv_core_%.lib \
		constraints/calypso_kvc.func.sdc constraints/calypso_kvc.common.sdc flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=lib MODE=func LIB_FILES="$(HANDOFF_LIBS_$*)" PARASITICS=$(HANDOFF)/calypso_kvc_$*.spef)

$(HANDOFF)/calypso_kvc_kvoff_%.lib: $(TOP)/8_eco.odb $(HANDOFF)/calypso_kvc_%.spef $(KV)/kv_core_%.lib \
		constraints/calypso_kvc.kvoff.sdc constraints/calypso_kvc.common.sdc flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=lib MODE=kvoff LIB_FILES="$(HANDOFF_LIBS_$*)" PARASITICS=$(HANDOFF)/calypso_kvc_$*.spef)

# Each mode's constraints with the sign-off procedures resolved, then read back on the final netlist.
$(HANDOFF)/calypso_kvc_%.sdc: $(TOP)/8_eco.odb $(TOP)/8_eco.v $(HANDOFF)/calypso_kvc_ss.spef $(KV)/kv_core_ss.lib \
		constraints/calypso_kvc.%.sdc flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=sdc MODE=$* PARASITICS=$(HANDOFF)/calypso_kvc_ss.spef)
	@$(call layout,$(HANDOFF)/log/$(notdir $@).check.log,flow/handoff.tcl,$(HANDOFF_ENV) STAGE_IN= \
		NETLIST=$(TOP)/8_eco.v SDC_FILE=$@ VIEW=sdc_check)

$(HANDOFF)/calypso_kvc_func.sdc $(HANDOFF)/calypso_kvc_kvoff.sdc: constraints/calypso_kvc.common.sdc
