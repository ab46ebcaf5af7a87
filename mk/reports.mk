# Reports on the final databases that the specification's budgets are derived from

# The two levels' hold cells together must stay within the specification's budget.
HOLD_BUDGET ?= 2500

.PHONY: hold-classes
hold-classes: $(KV)/hold_classes.csv $(TOP)/hold_classes.csv
	@awk -F, -v budget=$(HOLD_BUDGET) 'FNR == 1 { files++; next } $$1 == "class" { next } \
		NF < 3 || $$3 !~ /^[0-9]+$$/ { bad = 1; next } { cells += $$3; lines++ } \
		END { if (bad || files != 2 || lines != 12) { print "hold-classes: FAIL (the class tables cannot be read)"; exit 1 } \
		verdict = cells <= budget ? "PASS" : "FAIL"; \
		printf "hold-classes: %s (%d hold cells in both levels, budget %d)\n", verdict, cells, budget; exit cells > budget }' \
		$(KV)/hold_classes.csv $(TOP)/hold_classes.csv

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

# each level's power density at the workload, from its sign-off run's per-instance table
POWER_RUNS ?= $(BUILD_DIR)/signoff
.PHONY: power-pictures
power-pictures: $(KV)/power_kv_core.png $(TOP)/power_calypso_kvc.png

$(KV)/power_kv_core.png: $(POWER_RUNS)/kv_core/power/instances.tsv $(KV)/8_eco.def scripts/power_picture.py
	@python3 scripts/power_picture.py $< $(KV)/8_eco.def $@ --max 4000 --title "kv_core at the workload"

$(TOP)/power_calypso_kvc.png: $(POWER_RUNS)/calypso_kvc/power/instances.tsv $(TOP)/8_eco.def $(KV)/kv_core.lef \
		$(POWER_RUNS)/kv_core/power/instances.tsv scripts/power_picture.py
	@python3 scripts/power_picture.py $< $(TOP)/8_eco.def $@ --max 6000 --lef $(KV)/kv_core.lef \
		--block u_core=$(POWER_RUNS)/kv_core/power/instances.tsv --title "calypso_kvc at the workload"

# Endpoints by setup slack and the worst path of each unit at SS in func, from the sign-off runs' final netlists
# and parasitics: both levels flat and kv_core alone, at each speed grade (scripts/timing_record.tcl), with
# the tables of scripts/slack_bins.py.
RECORD_DIR := $(BUILD_DIR)/checks/record
RECORD_GRADES := 1g1 1g2

.PHONY: timing-record
timing-record:
	@mkdir -p $(RECORD_DIR)
	@status=0; \
	for grade in $(RECORD_GRADES); do \
	  for level in flat kv_core; do \
	    LEVEL=$$level GRADE=$$grade MODE=func CORNER=SS TOP_DIR=$(FLAT_TOP_DIR) KV_DIR=$(FLAT_KV_DIR) \
	      LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" OUT=$(RECORD_DIR)/$$level.$$grade \
	      sta -no_splash -exit scripts/timing_record.tcl > $(RECORD_DIR)/$$level.$$grade.log 2>&1; \
	    grep -h "^RECORD" $(RECORD_DIR)/$$level.$$grade.log || echo "RECORD FAIL: $$level $$grade did not finish"; \
	    grep -q "RECORD PASS" $(RECORD_DIR)/$$level.$$grade.log || status=1; \
	  done; \
	done; \
	[ $$status -eq 0 ] && python3 scripts/slack_bins.py $(RECORD_DIR)/*.endpoints.csv > $(RECORD_DIR)/bins.rst; \
	exit $$status
