# Release 1.1: the free-list low mark, as an ECO on the top's routed database of release 1.0. The committed RTL
# stays that of 1.0; the change is a patch, applied to a copy of the tree under build/.

ECO_DIR := $(BUILD_DIR)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/low_mark.patch
ECO_TOP := $(ECO_DIR)/calypso_kvc
ECO_STAGE := $(ECO_TOP)/9_low_mark
TRACKED_FILES := $(shell git ls-files 2>/dev/null)

.PHONY: eco-tree eco-design eco-synth eco-layout eco-gds

eco-tree: $(ECO_TREE)/.patched
eco-design: $(ECO_DIR)/design.json
eco-synth: $(ECO_TOP)/synth.v
eco-layout: $(ECO_STAGE).odb
eco-gds: $(ECO_STAGE).gds

# The committed files as they stand in the work tree, then the patch. The copy is staged and then synced by
# content, so that a file whose content is unchanged keeps its date and what is built from it is not redone.
$(ECO_TREE)/.patched: $(ECO_PATCH) $(TRACKED_FILES)
	@echo "eco tree"
	@rm -rf $(ECO_DIR)/staged && mkdir -p $(ECO_DIR)/staged $(ECO_TREE)
	@git ls-files -z | rsync -a --from0 --files-from=- . $(ECO_DIR)/staged/
	@patch -p1 -s -d $(ECO_DIR)/staged < $(ECO_PATCH)
	@rsync -rlc --delete --exclude .patched $(ECO_DIR)/staged/ $(ECO_TREE)/
	@rm -rf $(ECO_DIR)/staged
	@touch $@

# The patched RTL's content, rewritten only when it changes, so that the synthesis below follows content.
$(ECO_DIR)/rtl.sha256: $(ECO_TREE)/.patched
	@cd $(ECO_TREE) && sha256sum rtl/*.v rtl/models/*.v > ../rtl.sha256.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the patched top, synthesized as in release 1.0 with kv_core as a black box
ECO_RTL_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/*.v))

$(ECO_TOP)/synth.v: $(ECO_DIR)/rtl.sha256 constraints/calypso_kvc.common.sdc constraints/calypso_kvc.flow.sdc tools/synth.tcl
	@$(call synthesize,calypso_kvc,$(ECO_TOP),constraints/calypso_kvc.flow.sdc,$(ECO_RTL_FILES),kv_core)

$(ECO_TOP)/synth.v: RTL_DIR = $(ECO_TREE)/rtl

# the cones of the new registers and of those whose next state the patch changes: the bridge's response
# takes the new read word and the new address decode
ECO_CHANGED := 'u_apb\.rsp_rdata\[([0-9]|10)\].*' 'u_apb\.rsp_err.*'

$(ECO_TOP)/cones.tcl: $(TOP)/synth.v $(ECO_TOP)/synth.v $(KV)/kv_core.lef scripts/eco_cones.py
	@python3 scripts/eco_cones.py $(patsubst %,--lef %,$(CELL_LEFS) $(MACRO_LEFS) $(KV)/kv_core.lef) \
		$(patsubst %,--changed %,$(ECO_CHANGED)) $(TOP)/synth.v $(ECO_TOP)/synth.v $@ > $(ECO_TOP)/cones.log
	@cat $(ECO_TOP)/cones.log | head -3

ECO_ENV = $(TOP_ENV) LEVEL_DIR=$(ECO_TOP) STAGE_IN=$(TOP)/8_eco.odb ECO_CONES=$(ECO_TOP)/cones.tcl \
	SCAN_CHAINS_IN=$(TOP)/scan_chains.txt

$(ECO_STAGE).odb: $(TOP)/8_eco.odb $(ECO_TOP)/cones.tcl $(TOP)/scan_chains.txt flow/calypso_kvc/eco_low_mark.tcl $(FLOW_COMMON)
	@$(call layout,$(ECO_STAGE).log,flow/calypso_kvc/eco_low_mark.tcl,$(ECO_ENV) $(TOP_FAST))

$(ECO_STAGE).def $(ECO_STAGE).v $(ECO_TOP)/scan_chains.txt $(ECO_TOP)/frozen.toml: $(ECO_STAGE).odb ;

$(ECO_STAGE).gds: $(ECO_STAGE).def $(KV)/8_eco.gds flow/stream.py
	@$(call stream,$<,calypso_kvc,$(MACRO_LEFS) $(KV)/kv_core.lef,$(KV)/8_eco.gds,fakeram7_.*,$@)

# The patched design as sign-off reads it, from the project's root: sources, bench and model in the copy.
$(ECO_DIR)/design.json: $(ECO_TREE)/.patched
	@python3 -c 'import json, sys; tree = sys.argv[1]; design = json.load(open(tree + "/design.json")); \
	design["files"] = [tree + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
	design["model"] = tree + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_TREE) $@

# hold by class on the ECO's database, as for release 1.0
$(ECO_TOP)/hold_classes.csv: $(ECO_STAGE).odb $(KV)/kv_core_ff.lib flow/hold_classes.tcl
	@$(call layout,$(ECO_TOP)/hold_classes.log,flow/hold_classes.tcl,$(TOP_ENV) LEVEL_DIR=$(ECO_TOP) STAGE_IN=$< \
		LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib" PARASITICS=$(ECO_STAGE).spef OUTPUT=$@)

# The 1.1 hand-off set, made by the same rules from the ECO's database. kv_core and the top's abstract are those
# of release 1.0, so the LEF must come out equal to 1.0's.
ECO_HANDOFF := $(ECO_DIR)/handoff

.PHONY: eco-handoff eco-checks
eco-handoff: $(ECO_STAGE).gds
	@$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) TOP_FINAL=$(ECO_STAGE)
	@$(MAKE) --no-print-directory $(HANDOFF)/calypso_kvc.lef
	@cmp $(HANDOFF)/calypso_kvc.lef $(ECO_HANDOFF)/calypso_kvc.lef \
		&& echo "eco hand-off: PASS, the LEF equals release 1.0's" \
		|| { echo "eco hand-off: FAIL, the LEF differs from release 1.0's"; exit 1; }

# Our own checks on the ECO's final netlist, run in the patched copy so that they take its bench. Each runs even
# after another has failed.
ECO_ABS := $(abspath $(ECO_DIR))
ECO_CHECK_VARS = BUILD_DIR=$(ECO_ABS)/build KV=$(abspath $(KV)) TOP=$(abspath $(ECO_TOP)) THREADS=$(THREADS) \
	XPROP_NETLISTS="synth:$(abspath $(ECO_TOP)/synth.v):$(abspath $(KV)/synth.v) route:$(abspath $(ECO_STAGE).v):$(abspath $(KV)/8_eco.v)" \
	SCAN_TOP_NETLIST=$(abspath $(ECO_STAGE).v) SCAN_TOP_CHAINS=$(abspath $(ECO_TOP)/scan_chains.txt) \
	SCAN_KV_NETLIST=$(abspath $(KV)/8_eco.v) SCAN_KV_CHAINS=$(abspath $(KV)/scan_chains.txt) \
	POWERDOWN_TOP_NETLIST=$(abspath $(ECO_STAGE).v) POWERDOWN_KV_NETLIST=$(abspath $(KV)/8_eco.v) \
	SLVT_DEFS="$(abspath $(KV)/8_eco.def $(ECO_STAGE).def)" \
	FLAT_TOP_DIR=$(abspath $(BUILD_DIR)/signoff/calypso_kvc_1_1) FLAT_KV_DIR=$(abspath $(BUILD_DIR)/signoff/kv_core)
ECO_CHECKS := check-xprop check-scan check-powerdown check-slvt

# The one-cycle rules of the low mark, which the chip's ports cannot show, on the register block alone
.PHONY: check-low-mark-unit
check-low-mark-unit: $(ECO_TREE)/.patched
	@cd $(ECO_TREE) && $(SIM) $(SIM_FILES) tests/unit/low_mark.f $(SIM_TOP) tb_low_mark > $(ECO_ABS)/low_mark_unit.log 2>&1; \
	tail -1 $(ECO_ABS)/low_mark_unit.log; grep -q "^low_mark unit: PASS" $(ECO_ABS)/low_mark_unit.log

eco-checks: $(ECO_STAGE).odb $(ECO_DIR)/design.json
	@status=0; \
	for step in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ECO_TREE) $$step $(ECO_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-low-mark-unit || status=1; \
	$(MAKE) --no-print-directory $(ECO_TOP)/hold_classes.csv || status=1; \
	exit $$status

# flat timing across kv_core and the ECO's top, from their sign-off runs
.PHONY: eco-check-flat
eco-check-flat: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory -C $(ECO_TREE) check-flat $(ECO_CHECK_VARS)

# Release 1.0 must rebuild bit for bit: each level's synthesized netlist, final DEF and GDS against the SHA-256
# of the release run.
.PHONY: check-rebuild-1.0
check-rebuild-1.0: $(KV)/synth.v $(KV)/8_eco.def $(KV)/8_eco.gds $(TOP)/synth.v $(TOP)/8_eco.def $(TOP)/8_eco.gds
	@grep -v '^#' runs/release_1_0.sha256 | (cd $(BUILD_DIR) && sha256sum --check --strict) \
		&& echo "check-rebuild-1.0: PASS" || { echo "check-rebuild-1.0: FAIL"; exit 1; }

# the top after the ECO, its new cells in colour, from the final DEF
$(ECO_TOP)/calypso_kvc_low_mark.png: $(ECO_STAGE).def $(KV)/kv_core.lef scripts/eco_picture.py
	@$(HANDOFF_PYTHON) scripts/eco_picture.py $< eco_low_mark_,u_regs.low_mark_q,u_regs.free_low_q $@ $(CELL_LEFS) $(MACRO_LEFS) $(KV)/kv_core.lef
