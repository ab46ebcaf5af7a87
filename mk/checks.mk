# Checks of our own beside sign-off: reset X-propagation, scan shift, power-down, the threshold mix and clock
# gating.
# Each prints a PASS or FAIL line and exits non-zero on a failure. Netlists are taken as they stand,
# never rebuilt from here, so a missing one fails the check.

CHECKS_DIR := $(BUILD_DIR)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v

# synthesized netlists, and the placed ones where present
XPROP_NETLISTS ?= synth:$(TOP)/synth.v:$(KV)/synth.v \
	$(if $(wildcard $(TOP)/4_place.v $(KV)/4_place.v),place:$(TOP)/4_place.v:$(KV)/4_place.v)

# placed, scan-stitched netlists and their chain lists
SCAN_TOP_NETLIST ?= $(TOP)/4_place.v
SCAN_KV_NETLIST ?= $(KV)/4_place.v
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.txt
SCAN_KV_CHAINS ?= $(KV)/scan_chains.txt

# the final netlists replace these once routing is done
POWERDOWN_TOP_NETLIST ?= $(TOP)/4_place.v
POWERDOWN_KV_NETLIST ?= $(KV)/4_place.v
# one run of the bench's power test for each seed
POWERDOWN_SEEDS ?= 5 11 17

# final netlists, run through the bench's workload test that sign-off takes its power from
GATING_TOP_NETLIST ?= $(TOP)/8_eco.v
GATING_KV_NETLIST ?= $(KV)/8_eco.v

SLVT_DEFS ?= $(KV)/4_place.def $(TOP)/4_place.def
SLVT_MAX_SHARE ?= 0.25

.PHONY: checks check-xprop check-scan check-powerdown check-gating check-slvt cell-models

checks: check-xprop check-scan check-powerdown check-gating check-slvt

cell-models: $(CELL_MODELS)

# simulation models of the LVT and SLVT cells, made from the kit's RVT ones
$(CELL_MODELS): tests/cells/cell_models.py
	@mkdir -p $(dir $@)
	@python3 tests/cells/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

check-xprop: $(CELL_MODELS)
	@$(SIM_ENV) tests/xprop/xprop.sh $(CHECKS_DIR)/xprop $(CELL_MODELS) "$(RTL_FILES)" $(XPROP_NETLISTS)

check-scan: $(CELL_MODELS)
	@$(SIM_ENV) python3 tests/scan/scan_check.py $(CHECKS_DIR)/scan $(CELL_MODELS) \
		$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_KV_NETLIST) $(SCAN_KV_CHAINS)

# Every seed runs even after one has failed, and the target fails if any did.
check-powerdown: $(CELL_MODELS)
	@[ $(words $(POWERDOWN_SEEDS)) -ge 3 ] || { echo "check-powerdown: FAIL (fewer than three seeds)"; exit 1; }
	@failed=0; \
	for seed in $(POWERDOWN_SEEDS); do \
	  $(MAKE) --no-print-directory check-powerdown-$$seed || failed=$$((failed + 1)); \
	done; \
	echo "check-powerdown: $$failed of $(words $(POWERDOWN_SEEDS)) seeds failed"; \
	[ $$failed -eq 0 ]

check-powerdown-%: $(CELL_MODELS)
	@$(SIM_ENV) python3 tests/powerdown/powerdown.py $(CHECKS_DIR)/powerdown/seed$* $(CELL_MODELS) \
		$(POWERDOWN_TOP_NETLIST) $(POWERDOWN_KV_NETLIST) +test=power +seed=$*

# Every memory's clock must be gated and toggle only on an access; the gates' enabled shares go to a table.
check-gating: $(CELL_MODELS)
	@$(SIM_ENV) python3 tests/gating/gating.py $(CHECKS_DIR)/gating $(CELL_MODELS) \
		$(GATING_TOP_NETLIST) $(GATING_KV_NETLIST) +test=workload +seed=1

check-slvt:
	@python3 tests/slvt/vt_mix.py --max-share $(SLVT_MAX_SHARE) \
		$(patsubst %,--lef %,$(CELL_LEFS) $(MACRO_LEFS) $(KV)/kv_core.lef) $(SLVT_DEFS)

# Flat timing across both levels, from the sign-off runs' final netlists and parasitics
FLAT_TOP_DIR ?= $(BUILD_DIR)/signoff/calypso_kvc
FLAT_KV_DIR ?= $(BUILD_DIR)/signoff/kv_core
# The speed grade that the flat run times (constraints/grade.tcl): 1g1 or 1g2, each in a folder of its own and
# against kv_core's budgets of that grade. Both grades read the same netlists and parasitics.
FLAT_GRADE ?= 1g1
FLAT_DIR := $(BUILD_DIR)/checks/$(if $(filter 1g1,$(FLAT_GRADE)),flat,flat_$(FLAT_GRADE))
FLAT_MODES := func kvoff shift
FLAT_CORNERS := SS FF
# Port registers must lie within this (ps) or 5% of the period, whichever is larger, of their clock's flat
# mean, as in the sign-off clock check on ASAP7.
FLAT_CLOCK_LIMIT ?= 30
# the port budgets that kv_core is signed off against
FLAT_BUDGETS ?= constraints/$(if $(filter 1g1,$(FLAT_GRADE)),kv_core,kv_core_$(FLAT_GRADE)).budgets.csv

.PHONY: check-flat
check-flat:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    libs="$(SLOW_LIBS) $(MACRO_LIBS)"; \
	    [ $$corner = FF ] && libs="$(FAST_LIBS) $(MACRO_LIBS)"; \
	    GRADE=$(FLAT_GRADE) MODE=$$mode CORNER=$$corner TOP_DIR=$(FLAT_TOP_DIR) KV_DIR=$(FLAT_KV_DIR) LIBS="$$libs" \
	      REPORT=$(FLAT_DIR)/$$mode.$$corner.rpt CLOCK_LIMIT=$(FLAT_CLOCK_LIMIT) \
	      BUDGETS=$(FLAT_DIR)/budgets.$$corner.csv BUDGET_TABLE=$(FLAT_BUDGETS) \
	      sta -no_splash -exit tests/flat/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1; \
	    grep -h "^flat \|FLAT FAIL" $(FLAT_DIR)/$$mode.$$corner.log || echo "FLAT FAIL: $$mode $$corner did not finish"; \
	    grep -q "FLAT PASS" $(FLAT_DIR)/$$mode.$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Flat timing where no sign-off run has been made: each level's final netlist and the layout's own extraction,
# laid out as the sign-off folders hold them. The one extraction stands for every corner. A release's ECO names
# its own final stage of the top.
FLAT_LAYOUT_DIR := $(BUILD_DIR)/checks/flat_layout
FLAT_LAYOUT_STAGES ?= kv_core:$(KV)/8_eco calypso_kvc:$(TOP)/8_eco

.PHONY: check-flat-layout
check-flat-layout:
	@for pair in $(FLAT_LAYOUT_STAGES); do \
	  level=$${pair%%:*}; stage=$${pair#*:}; \
	  mkdir -p $(FLAT_LAYOUT_DIR)/$$level/layout $(FLAT_LAYOUT_DIR)/$$level/parasitics && \
	  ln -sfr $$stage.v $(FLAT_LAYOUT_DIR)/$$level/layout/final.v && \
	  for corner in $(FLAT_CORNERS); do \
	    ln -sfr $$stage.spef $(FLAT_LAYOUT_DIR)/$$level/parasitics/$$corner.spef; \
	  done; \
	done
	@$(MAKE) --no-print-directory check-flat FLAT_TOP_DIR=$(FLAT_LAYOUT_DIR)/calypso_kvc FLAT_KV_DIR=$(FLAT_LAYOUT_DIR)/kv_core

# Spare clusters on each level's final database: every register within 25 um of a cluster, and every cluster
# whole, tied and idle. Each level writes its list of clusters beside its layout.
SPARE_KV_DB ?= $(KV)/8_eco.odb
SPARE_TOP_DB ?= $(TOP)/8_eco.odb

.PHONY: check-spares check-spares-kv_core check-spares-calypso_kvc
check-spares:
	@status=0; \
	$(MAKE) --no-print-directory check-spares-kv_core || status=1; \
	$(MAKE) --no-print-directory check-spares-calypso_kvc || status=1; \
	exit $$status

check-spares-kv_core:
	@$(call layout,$(KV)/check_spares.log,flow/check_spares.tcl,$(KV_ENV) SDC_FILE= STAGE_IN=$(SPARE_KV_DB) \
		SPARE_SUPPLY=VDD OUTPUT=$(KV)/spares.csv)
	@grep -h "^spares\|^check-spares" $(KV)/check_spares.log

# The top's lists are written aside and copied over only when their content changes, so that a metal-only ECO
# that reads the list of cells is not made again after each check.
check-spares-calypso_kvc:
	@mkdir -p $(TOP)/check_spares
	@$(call layout,$(TOP)/check_spares.log,flow/check_spares.tcl,$(TOP_ENV) SDC_FILE= STAGE_IN=$(SPARE_TOP_DB) \
		SPARE_SUPPLY=VDD OUTPUT=$(TOP)/check_spares/spares.csv)
	@for list in spares.csv spares_cells.csv; do \
	  cmp -s $(TOP)/check_spares/$$list $(TOP)/$$list || cp $(TOP)/check_spares/$$list $(TOP)/$$list; \
	done
	@grep -h "^spares\|^check-spares" $(TOP)/check_spares.log
