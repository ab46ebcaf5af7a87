# Views of the routed top for chip integration, in $(BUILD_DIR)/handoff

HANDOFF ?= $(BUILD_DIR)/handoff
# the top's final stage, which a release's ECO replaces
TOP_FINAL ?= $(TOP)/8_eco
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIB_MODES := func kvoff
HANDOFF_SDC_MODES := func kvoff shift
HANDOFF_FILES := $(addprefix $(HANDOFF)/,calypso_kvc.gds calypso_kvc.lef calypso_kvc.v kv_core.v calypso_kvc.upf) \
	$(foreach mode,$(HANDOFF_LIB_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/calypso_kvc_$(mode)_%.lib)) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/calypso_kvc_%.spef) $(HANDOFF)/kv_core.spef \
	$(HANDOFF_SDC_MODES:%=$(HANDOFF)/calypso_kvc_%.sdc) $(HANDOFF_SDC_MODES:%=$(HANDOFF)/calypso_kvc_1g2_%.sdc)
# Python with the klayout module
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.csv

$(TOP_FINAL).v: $(TOP_FINAL).odb ;
$(KV)/8_eco.v: $(KV)/8_eco.odb ;

# cell libraries of each corner, with kv_core's model of the same corner
HANDOFF_LIBS_ss = $(SLOW_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ss.lib
HANDOFF_LIBS_tt = $(TYPICAL_LIBS) $(MACRO_LIBS) $(KV)/kv_core_tt.lib
HANDOFF_LIBS_ff = $(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib

# Each view gets a session of its own; the sign-off corner is loaded wherever no corner is named.
HANDOFF_ENV = $(TOP_ENV) SDC_FILE= STAGE_IN=$(TOP_FINAL).odb OUTPUT=$@
handoff_layout = mkdir -p $(HANDOFF)/log && $(call layout,$(HANDOFF)/log/$(notdir $@).log,flow/handoff.tcl,$(1))

# Every rule leaves the commit that wrote its view beside the view's log, with the state of the tree, for the
# manifest.
handoff_stamp = mkdir -p $(HANDOFF)/log && { git rev-parse HEAD && \
	{ test -z "$$(git status --porcelain --untracked-files=no)" && echo clean || echo dirty; }; } > $(HANDOFF)/log/$(notdir $@).commit
handoff_copy = mkdir -p $(HANDOFF) && cp $< $@ && $(handoff_stamp)

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_FILES) flow/manifest.py
	@python3 flow/manifest.py $@ $(HANDOFF)/log $(HANDOFF_FILES)

# The GDS must hold kv_core's whole layout, cell for cell as in the partition's own GDS, and not an empty cell
# of that name.
$(HANDOFF)/calypso_kvc.gds: $(TOP_FINAL).gds $(KV)/8_eco.gds flow/check_gds.py
	@mkdir -p $(HANDOFF)/log && cp $< $@
	@$(HANDOFF_PYTHON) flow/check_gds.py $@ calypso_kvc $(KV)/8_eco.gds kv_core 'fakeram7_.*' \
		> $(HANDOFF)/log/$(notdir $@).check.log 2>&1; status=$$?; cat $(HANDOFF)/log/$(notdir $@).check.log; exit $$status
	@$(handoff_stamp)

$(HANDOFF)/calypso_kvc.v: $(TOP_FINAL).v
	@$(handoff_copy)

$(HANDOFF)/kv_core.v: $(KV)/8_eco.v
	@$(handoff_copy)

$(HANDOFF)/calypso_kvc.lef: $(TOP_FINAL).odb flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=lef)
	@$(handoff_stamp)

# The power intent with the netlist's name for the clamp enable, then every name in it looked up in the
# netlist and the LEF.
$(HANDOFF)/calypso_kvc.upf: constraints/calypso_kvc.upf $(TOP_FINAL).odb $(HANDOFF)/calypso_kvc.v $(HANDOFF)/calypso_kvc.lef \
		flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=upf UPF_SOURCE=$<)
	@$(call layout,$(HANDOFF)/log/$(notdir $@).check.log,flow/handoff.tcl,$(HANDOFF_ENV) STAGE_IN= \
		NETLIST=$(HANDOFF)/calypso_kvc.v LEF_FILE=$(HANDOFF)/calypso_kvc.lef UPF_FILE=$@ VIEW=upf_check)
	@tail -1 $(HANDOFF)/log/$(notdir $@).check.log
	@$(handoff_stamp)

# The parasitics are those that sign-off extracted and timed, one file a corner, copied from its run of each
# level; the kit has one set of extraction rules, so the three corners' files hold the same values. kv_core's
# parasitics go with its netlist for flat timing. Without a sign-off run there is no hand-off SPEF. A release's
# ECO names its own run of the top.
SIGNOFF_RUNS ?= $(BUILD_DIR)/signoff
SIGNOFF_TOP_RUN ?= $(SIGNOFF_RUNS)/calypso_kvc

$(HANDOFF)/calypso_kvc_ss.spef: $(SIGNOFF_TOP_RUN)/parasitics/SS.spef
	@$(handoff_copy)

$(HANDOFF)/calypso_kvc_tt.spef: $(SIGNOFF_TOP_RUN)/parasitics/TT.spef
	@$(handoff_copy)

$(HANDOFF)/calypso_kvc_ff.spef: $(SIGNOFF_TOP_RUN)/parasitics/FF.spef
	@$(handoff_copy)

$(HANDOFF)/kv_core.spef: $(SIGNOFF_RUNS)/kv_core/parasitics/SS.spef
	@$(handoff_copy)

# timing models, one corner a session
$(HANDOFF)/calypso_kvc_func_%.lib: $(TOP_FINAL).odb $(HANDOFF)/calypso_kvc_%.spef $(KV)/kv_core_%.lib \
		constraints/calypso_kvc.func.sdc constraints/calypso_kvc.common.sdc flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=lib MODE=func LIB_FILES="$(HANDOFF_LIBS_$*)" PARASITICS=$(HANDOFF)/calypso_kvc_$*.spef)
	@$(handoff_stamp)

$(HANDOFF)/calypso_kvc_kvoff_%.lib: $(TOP_FINAL).odb $(HANDOFF)/calypso_kvc_%.spef $(KV)/kv_core_%.lib \
		constraints/calypso_kvc.kvoff.sdc constraints/calypso_kvc.common.sdc flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=lib MODE=kvoff LIB_FILES="$(HANDOFF_LIBS_$*)" PARASITICS=$(HANDOFF)/calypso_kvc_$*.spef)
	@$(handoff_stamp)

# Each mode's constraints with the sign-off procedures resolved, then read back on the final netlist.
$(HANDOFF)/calypso_kvc_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).v $(HANDOFF)/calypso_kvc_ss.spef $(KV)/kv_core_ss.lib \
		constraints/calypso_kvc.%.sdc flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) VIEW=sdc MODE=$* PARASITICS=$(HANDOFF)/calypso_kvc_ss.spef)
	@$(call layout,$(HANDOFF)/log/$(notdir $@).check.log,flow/handoff.tcl,$(HANDOFF_ENV) STAGE_IN= \
		NETLIST=$(TOP_FINAL).v SDC_FILE=$@ VIEW=sdc_check)
	@$(handoff_stamp)

$(HANDOFF)/calypso_kvc_func.sdc $(HANDOFF)/calypso_kvc_kvoff.sdc: constraints/calypso_kvc.common.sdc

# The same at the 1.2 GHz speed grade (constraints/grade.tcl); the Liberty views serve both grades.
$(HANDOFF)/calypso_kvc_1g2_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).v $(HANDOFF)/calypso_kvc_ss.spef $(KV)/kv_core_ss.lib \
		constraints/calypso_kvc.%.sdc constraints/grade.tcl flow/handoff.tcl flow/setup.tcl
	@$(call handoff_layout,$(HANDOFF_ENV) GRADE=1g2 VIEW=sdc MODE=$* PARASITICS=$(HANDOFF)/calypso_kvc_ss.spef)
	@$(call layout,$(HANDOFF)/log/$(notdir $@).check.log,flow/handoff.tcl,$(HANDOFF_ENV) GRADE=1g2 STAGE_IN= \
		NETLIST=$(TOP_FINAL).v SDC_FILE=$@ VIEW=sdc_check)
	@$(handoff_stamp)

$(HANDOFF)/calypso_kvc_1g2_func.sdc $(HANDOFF)/calypso_kvc_1g2_kvoff.sdc: constraints/calypso_kvc.common.sdc

# The top's pins, pin order and outline stay those of releases 1.0 and 1.1: its hand-off LEF must equal release
# 1.1's byte for byte.
.PHONY: check-lef-1.1
check-lef-1.1: $(HANDOFF)/calypso_kvc.lef
	@expected=$$(awk '$$2 == "1.1/calypso_kvc.lef" { print $$1 }' runs/release_hand-off.sha256); \
	actual=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "check-lef-1.1: PASS, the LEF equals release 1.1's"; \
	else echo "check-lef-1.1: FAIL, the LEF's SHA-256 $$actual is not release 1.1's $${expected:-(none recorded)}"; exit 1; fi

# The LEF and the func Liberty at SS written again from the final database as it stands, into a folder of their
# own, with the checks that make handoff runs on them. Nothing is remade first, so a copied build whose dates
# are off is checked as it is.
HANDOFF_RECHECK := $(BUILD_DIR)/checks/handoff
RECHECK_ENV = $(TOP_ENV) SDC_FILE= STAGE_IN=$(TOP_FINAL).odb

.PHONY: check-handoff-lef check-handoff-lib check-handoff-upf check-handoff-sdc
check-handoff-lef:
	@mkdir -p $(HANDOFF_RECHECK)
	@$(call layout,$(HANDOFF_RECHECK)/calypso_kvc.lef.log,flow/handoff.tcl,$(RECHECK_ENV) \
		OUTPUT=$(HANDOFF_RECHECK)/calypso_kvc.lef VIEW=lef)
	@echo "check-handoff-lef: PASS, VDD, VDD_KV and VSS on M9"

check-handoff-lib:
	@mkdir -p $(HANDOFF_RECHECK)
	@$(call layout,$(HANDOFF_RECHECK)/calypso_kvc_func_ss.lib.log,flow/handoff.tcl,$(RECHECK_ENV) \
		OUTPUT=$(HANDOFF_RECHECK)/calypso_kvc_func_ss.lib VIEW=lib MODE=func LIB_FILES="$(HANDOFF_LIBS_ss)" \
		PARASITICS=$(TOP_FINAL).spef)
	@tail -1 $(HANDOFF_RECHECK)/calypso_kvc_func_ss.lib.log

# The power intent and the func constraints, written again and checked in the same way. The UPF is checked
# against the LEF that check-handoff-lef writes.
check-handoff-upf: check-handoff-lef
	@$(call layout,$(HANDOFF_RECHECK)/calypso_kvc.upf.log,flow/handoff.tcl,$(RECHECK_ENV) \
		OUTPUT=$(HANDOFF_RECHECK)/calypso_kvc.upf VIEW=upf UPF_SOURCE=constraints/calypso_kvc.upf)
	@$(call layout,$(HANDOFF_RECHECK)/calypso_kvc.upf.check.log,flow/handoff.tcl,$(RECHECK_ENV) STAGE_IN= \
		NETLIST=$(TOP_FINAL).v LEF_FILE=$(HANDOFF_RECHECK)/calypso_kvc.lef UPF_FILE=$(HANDOFF_RECHECK)/calypso_kvc.upf \
		OUTPUT=$(HANDOFF_RECHECK)/calypso_kvc.upf VIEW=upf_check)
	@tail -1 $(HANDOFF_RECHECK)/calypso_kvc.upf.check.log

check-handoff-sdc:
	@mkdir -p $(HANDOFF_RECHECK)
	@$(call layout,$(HANDOFF_RECHECK)/calypso_kvc_func.sdc.log,flow/handoff.tcl,$(RECHECK_ENV) \
		OUTPUT=$(HANDOFF_RECHECK)/calypso_kvc_func.sdc VIEW=sdc MODE=func PARASITICS=$(TOP_FINAL).spef)
	@$(call layout,$(HANDOFF_RECHECK)/calypso_kvc_func.sdc.check.log,flow/handoff.tcl,$(RECHECK_ENV) STAGE_IN= \
		NETLIST=$(TOP_FINAL).v SDC_FILE=$(HANDOFF_RECHECK)/calypso_kvc_func.sdc OUTPUT=$(HANDOFF_RECHECK)/calypso_kvc_func.sdc \
		VIEW=sdc_check)
	@tail -1 $(HANDOFF_RECHECK)/calypso_kvc_func.sdc.check.log
