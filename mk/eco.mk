# Release 1.3: STATUS.REFUSED, as a metal-only ECO on the spare cells of release 1.2's routed top. The committed
# RTL stays that of 1.2; the change is a patch, applied to a copy of the tree under build/.

ECO_DIR := $(BUILD_DIR)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/refused.patch
ECO_TOP := $(ECO_DIR)/calypso_kvc
ECO_STAGE := $(ECO_TOP)/9_refused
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
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/staged < $(ECO_PATCH)
	@rsync -rlc --delete --exclude .patched $(ECO_DIR)/staged/ $(ECO_TREE)/
	@rm -rf $(ECO_DIR)/staged
	@touch $@

# The patched RTL's content, rewritten only when it changes, so that the synthesis below follows content.
$(ECO_DIR)/rtl.sha256: $(ECO_TREE)/.patched
	@cd $(ECO_TREE) && sha256sum rtl/*.v rtl/models/*.v > ../rtl.sha256.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the patched top, synthesized as in release 1.2 with kv_core as a black box: the ECO's equivalence reference
ECO_RTL_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/*.v $(ECO_TREE)/rtl/*.sv))

$(ECO_TOP)/synth.v: $(ECO_DIR)/rtl.sha256 constraints/calypso_kvc.common.sdc constraints/calypso_kvc.flow.sdc tools/synth.tcl
	@$(call synthesize,calypso_kvc,$(ECO_TOP),constraints/calypso_kvc.flow.sdc,$(ECO_RTL_FILES),kv_core)

$(ECO_TOP)/synth.v: RTL_DIR = $(ECO_TREE)/rtl

# The top's spare list, written by its spare check. That check rewrites the list only when its content
# changes, so a later run of it does not make the ECO stale.
$(TOP)/spares_cells.csv: $(TOP)/8_eco.odb
	@$(MAKE) --no-print-directory check-spares-calypso_kvc
	@touch $@

# The ECO on the top's routed database, in the metal layers alone, in three sessions: the edit, the route of the
# touched nets in a scratch design that holds every other wire, and the touched nets' routes encoded into the
# edited database. The route diff holds the spliced DEF to the change's own nets and to M1 to M4 with their vias,
# and the database must write that DEF again.
ECO_LAYERS := M1,V1,M2,V2,M3,V3,M4
ECO_ENV = $(TOP_ENV) $(TOP_FAST) LEVEL_DIR=$(ECO_TOP) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

$(ECO_STAGE).odb: $(TOP)/8_eco.odb $(TOP)/8_eco.def $(TOP)/scan_chains.txt $(TOP)/spares_cells.csv \
		flow/calypso_kvc/eco_refused.tcl flow/eco_route.tcl flow/calypso_kvc/eco_refused_final.tcl \
		scripts/splice_routes.py scripts/route_diff.py $(LAYOUT_HOOKS) $(FLOW_COMMON)
	@mkdir -p $(ECO_TOP)
	@$(call layout,$(ECO_STAGE)_edit.log,flow/calypso_kvc/eco_refused.tcl,$(ECO_ENV) STAGE_IN=$(TOP)/8_eco.odb \
		SPARES_IN=$(TOP)/spares_cells.csv SCAN_CHAINS_IN=$(TOP)/scan_chains.txt)
	@$(call layout,$(ECO_STAGE)_route.log,flow/eco_route.tcl,$(ECO_ENV) DEF_IN=$(ECO_STAGE)_edit.def \
		NETS_FILE=$(ECO_STAGE)_nets.txt ROUTE_LAYERS=M2-M4 DRC_REPORT=$(ECO_STAGE)_drc.rpt \
		DEF_OUT=$(ECO_STAGE)_scratch.def)
	@python3 scripts/splice_routes.py $(ECO_STAGE)_edit.def $(ECO_STAGE)_scratch.def $(ECO_STAGE)_nets.txt \
		$(ECO_STAGE)_spliced.def --routes $(ECO_STAGE)_routes.txt
	@python3 scripts/route_diff.py $(TOP)/8_eco.def $(ECO_STAGE)_spliced.def --nets $(ECO_STAGE)_nets.txt \
		--layers $(ECO_LAYERS) --report $(ECO_STAGE)_routes.csv
	@$(call layout,$(ECO_STAGE).log,flow/calypso_kvc/eco_refused_final.tcl,$(ECO_ENV) \
		STAGE_IN=$(ECO_STAGE)_edit.odb ROUTES=$(ECO_STAGE)_routes.txt DEF_UNITS=1000)
	@cmp -s $(ECO_STAGE).def $(ECO_STAGE)_spliced.def || { echo "eco: the database's DEF differs from the spliced DEF"; exit 1; }

$(ECO_STAGE).def $(ECO_STAGE).spef $(ECO_STAGE)_spares.csv $(ECO_STAGE)_nets.txt $(ECO_STAGE)_routes.csv \
		$(ECO_TOP)/scan_chains.txt: $(ECO_STAGE).odb ;

# the hand-off rules declare the netlist of their final stage themselves
ifneq ($(TOP_FINAL),$(ECO_STAGE))
$(ECO_STAGE).v: $(ECO_STAGE).odb ;
endif

$(ECO_STAGE).gds: $(ECO_STAGE).def $(KV)/8_eco.gds flow/stream.py
	@$(call stream,$<,calypso_kvc,$(MACRO_LEFS) $(KV)/kv_core.lef,$(KV)/8_eco.gds,fakeram7_.*,$@)

# The patched design as sign-off reads it, from the project's root: sources, bench and model in the copy.
$(ECO_DIR)/design.json: $(ECO_TREE)/.patched
	@python3 -c 'import json, sys; tree = sys.argv[1]; design = json.load(open(tree + "/design.json")); \
	inside = lambda names: [tree + "/" + name for name in names or []]; \
	design["files"] = inside(design["files"]); design["inc"] = inside(design.get("inc")); \
	design["bench"]["files"] = inside(design["bench"]["files"]); \
	design["bench"]["inc"] = inside(design["bench"].get("inc")); \
	design["bench"]["data"] = inside(design["bench"].get("data")); \
	design["model"] = tree + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_TREE) $@

# The patched bench's REFUSED runs in the simulator, each as sign-off runs it: from the root, with the first
# clock's period last, passing when its last line is BENCH PASS and it printed no BENCH FAIL.
ECO_TEST := refused
ECO_BENCH_DIR := $(ECO_DIR)/bench

.PHONY: eco-bench
eco-bench: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	@python3 -c 'import glob, json, sys; design_file, tree, out, test = sys.argv[1:]; design = json.load(open(design_file)); \
	models = sorted(glob.glob(tree + "/rtl/models/*.v") + glob.glob(tree + "/tests/models/*.v")); \
	open(out + "/bench.f", "w").write("\n".join(models + design["files"] + design["bench"]["files"]) + "\n"); \
	open(out + "/top", "w").write(design["bench"]["top"] + "\n"); \
	open(out + "/period", "w").write("+period_ns=%g\n" % design["clocks"][0]["period_ns"]); \
	runs = [run for run in design["bench"]["plusargs"] if "+test=" + test in run.split()]; \
	open(out + "/runs", "w").write("".join(run + "\n" for run in runs))' $< $(ECO_TREE) $(ECO_BENCH_DIR) $(ECO_TEST)
	@[ -s $(ECO_BENCH_DIR)/runs ] || { echo "eco-bench: FAIL, the patched design has no +test=$(ECO_TEST) run"; exit 1; }
	@failed=0; runs=0; \
	while read -r run; do \
	  runs=$$((runs + 1)); \
	  log=$(ECO_BENCH_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
	  $(SIM) $(SIM_FILES) $(ECO_BENCH_DIR)/bench.f $(SIM_TOP) $$(cat $(ECO_BENCH_DIR)/top) $$run \
	    $$(cat $(ECO_BENCH_DIR)/period) > $$log 2>&1 < /dev/null; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run: FAIL ($$log)"; grep -m 5 FAIL $$log; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs; \
	echo "eco-bench: $$failed of $$runs runs failed"; \
	[ $$failed -eq 0 ]

# the new bit's unit test, in the patched copy
ECO_ABS := $(abspath $(ECO_DIR))

.PHONY: eco-unit
eco-unit: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_TREE) check-unit-$(ECO_TEST) BUILD_DIR=$(ECO_ABS)/build

# hold by class on the ECO's database, as for release 1.2
$(ECO_TOP)/hold_classes.csv: $(ECO_STAGE).odb $(KV)/kv_core_ff.lib flow/hold_classes.tcl
	@$(call layout,$(ECO_TOP)/hold_classes.log,flow/hold_classes.tcl,$(TOP_ENV) LEVEL_DIR=$(ECO_TOP) STAGE_IN=$< \
		LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib" PARASITICS=$(ECO_STAGE).spef OUTPUT=$@)

# floorplan and scan chains of the ECO's database, which must still hold release 1.2's floorplan
.PHONY: eco-check-floorplan eco-check-spares
eco-check-floorplan: $(ECO_STAGE).odb flow/check_floorplan.tcl
	@$(call layout,$(ECO_TOP)/check.log,flow/check_floorplan.tcl,$(TOP_ENV) LEVEL_DIR=$(ECO_TOP) STAGE_IN=$(ECO_STAGE).odb)
	@tail -1 $(ECO_TOP)/check.log

# The spare clusters of the ECO's top, with the spares that the ECO used, listed beside the ECO and not over
# release 1.2's list, which the ECO stage reads. kv_core is release 1.2's, and make check-spares covers it.
eco-check-spares: $(ECO_STAGE).odb $(ECO_STAGE)_spares.csv flow/check_spares.tcl
	@$(call layout,$(ECO_TOP)/check_spares.log,flow/check_spares.tcl,$(TOP_ENV) SDC_FILE= LEVEL_DIR=$(ECO_TOP) \
		STAGE_IN=$(ECO_STAGE).odb USED_SPARES=$(ECO_STAGE)_spares.csv SPARE_SUPPLY=VDD OUTPUT=$(ECO_TOP)/spares.csv)
	@grep -h "^spares\|^check-spares" $(ECO_TOP)/check_spares.log

# The 1.3 hand-off set, made by the same rules from the ECO's database and its sign-off run. The pins and the
# outline stay release 1.1's, so the LEF is held to 1.1's SHA-256 as release 1.2's is.
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF_RUN = $(BUILD_DIR)/signoff/calypso_kvc_1_3
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) TOP_FINAL=$(ECO_STAGE) SIGNOFF_TOP_RUN=$(ECO_SIGNOFF_RUN)

.PHONY: eco-handoff eco-checks eco-check-flat
eco-handoff: $(ECO_STAGE).gds
	@status=0; \
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS) || status=1; \
	$(MAKE) --no-print-directory check-lef-1.1 $(ECO_HANDOFF_VARS) || status=1; \
	exit $$status

# Our own checks on the ECO's final netlist and database. Those that simulate run in the patched copy, so that
# they take its RTL and bench. Each runs even after another has failed.
ECO_CHECK_VARS = BUILD_DIR=$(ECO_ABS)/build KV=$(abspath $(KV)) TOP=$(abspath $(ECO_TOP)) THREADS=$(THREADS) \
	XPROP_NETLISTS="synth:$(abspath $(ECO_TOP)/synth.v):$(abspath $(KV)/synth.v) route:$(abspath $(ECO_STAGE).v):$(abspath $(KV)/8_eco.v)" \
	SCAN_TOP_NETLIST=$(abspath $(ECO_STAGE).v) SCAN_TOP_CHAINS=$(abspath $(ECO_TOP)/scan_chains.txt) \
	SCAN_KV_NETLIST=$(abspath $(KV)/8_eco.v) SCAN_KV_CHAINS=$(abspath $(KV)/scan_chains.txt) \
	POWERDOWN_TOP_NETLIST=$(abspath $(ECO_STAGE).v) POWERDOWN_KV_NETLIST=$(abspath $(KV)/8_eco.v) \
	SLVT_DEFS="$(abspath $(KV)/8_eco.def $(ECO_STAGE).def)" \
	FLAT_TOP_DIR=$(abspath $(ECO_SIGNOFF_RUN)) FLAT_KV_DIR=$(abspath $(BUILD_DIR)/signoff/kv_core)
ECO_TREE_CHECKS := check-xprop check-scan check-powerdown check-slvt unit-tests
ECO_CHECKS := eco-check-floorplan eco-check-spares eco-equivalence $(ECO_TOP)/hold_classes.csv

eco-checks: $(ECO_STAGE).odb $(ECO_STAGE).v $(ECO_TOP)/synth.v $(ECO_DIR)/design.json
	@status=0; \
	for step in $(ECO_TREE_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ECO_TREE) $$step $(ECO_CHECK_VARS) || status=1; \
	done; \
	for step in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# flat timing across kv_core and the ECO's top, from their sign-off runs
eco-check-flat: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory -C $(ECO_TREE) check-flat $(ECO_CHECK_VARS)

# Release 1.2 must rebuild bit for bit: each level's synthesized netlist, final DEF and GDS against the SHA-256
# of the release run.
.PHONY: check-rebuild-1.2
check-rebuild-1.2: $(KV)/synth.v $(KV)/8_eco.def $(KV)/8_eco.gds $(TOP)/synth.v $(TOP)/8_eco.def $(TOP)/8_eco.gds
	@grep -v '^#' runs/release_1_2.sha256 | (cd $(BUILD_DIR) && sha256sum --check --strict) \
		&& echo "check-rebuild-1.2: PASS" || { echo "check-rebuild-1.2: FAIL"; exit 1; }

# the change's region with the used spares in red and the rerouted wires by layer
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/calypso_kvc_refused.png

$(ECO_TOP)/calypso_kvc_refused.png: $(ECO_STAGE).def $(ECO_STAGE)_spares.csv $(ECO_STAGE)_nets.txt scripts/eco_picture.py
	@$(HANDOFF_PYTHON) scripts/eco_picture.py $< $(ECO_STAGE)_spares.csv $(ECO_STAGE)_nets.txt $@ $(CELL_LEFS) $(MACRO_LEFS)
