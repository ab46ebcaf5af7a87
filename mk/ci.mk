# Checks that run at every landing (.ci/run): the bench, coverage and mutants of both levels, the flow through
# placement of kv_core with its equivalence proofs and floorplan check, and the early sign-off of both levels.

SIGNOFF ?= signoff
CI_DIR := $(BUILD_DIR)/signoff
CI_CHECKS := lock,design,bench,coverage,mutants
LEVELS := kv_core calypso_kvc

# The function checks need only the sources, and the top's early run only its netlist, so make runs them beside
# the layout of kv_core. The cores given to the four sign-off runs add up to the machine's 15, and the layout
# takes its own THREADS for the two minutes it needs. Every count is fixed, so that a run repeats exactly.
# A clean clone with an empty HOME took 931 s at commit b4840cb, on a machine that other runs shared (mean
# load 16). The top's function checks set that time (927 s), and kv_core's layout with its three proofs was
# done after 126 s.
CI_JOBS := 6

.PHONY: ci ci-function ci-layout ci-early ci-function-kv_core ci-function-calypso_kvc ci-function-1g2 ci-early-kv_core \
	ci-early-calypso_kvc

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-function ci-layout ci-early

ci-function: ci-function-calypso_kvc ci-function-kv_core ci-function-1g2 unit-tests

# The 1.2 GHz configurations read the same sources; CI runs their bench at 833 ps, and leaves coverage and
# mutants, which do not depend on the period, to the 1.1 GHz runs and to the whole sign-off.
CI_CHECKS_1G2 := design,bench
ci-function-1g2:
	$(SIGNOFF) run signoff/kv_core_1g2.toml --only $(CI_CHECKS_1G2) -j 2 --out $(CI_DIR)/ci_kv_core_1g2
	$(SIGNOFF) run signoff/calypso_kvc_1g2.toml --only $(CI_CHECKS_1G2) -j 2 --out $(CI_DIR)/ci_calypso_kvc_1g2

ci-function-calypso_kvc:
	$(SIGNOFF) run signoff/calypso_kvc.toml --only $(CI_CHECKS) -j 6 --out $(CI_DIR)/ci_calypso_kvc

ci-function-kv_core:
	$(SIGNOFF) run signoff/kv_core.toml --only $(CI_CHECKS) -j 4 --out $(CI_DIR)/ci_kv_core

ci-layout: $(KV)/4_place.odb equivalence check-kv_core

$(KV)/4_place.def: $(KV)/4_place.odb ;

ci-early: ci-early-kv_core ci-early-calypso_kvc

ci-early-kv_core: $(KV)/4_place.def
	$(SIGNOFF) run signoff/kv_core.toml --early $(KV)/4_place.def -j 2

ci-early-calypso_kvc: $(TOP)/synth.v
	$(SIGNOFF) run signoff/calypso_kvc.toml --early $(TOP)/synth.v -j 2

# The whole sign-off, outside CI: both levels to GDS, the sign-off command at kv_core and then at the top, whose
# check of levels needs kv_core's passing run, the project's own checks on the final netlists while the top
# signs off (among them the spare-cell distance check, the gating activity check and the unit tests), then flat
# timing, the hand-off views of that build and the check that the top's LEF equals release 1.1's. Every step
# runs, and the target fails if any of them failed. SIGNOFF_FLAGS passes options to the sign-off command, such
# as --release.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
FINAL_NETLISTS := SCAN_TOP_NETLIST=$(TOP)/8_eco.v SCAN_KV_NETLIST=$(KV)/8_eco.v \
	POWERDOWN_TOP_NETLIST=$(TOP)/8_eco.v POWERDOWN_KV_NETLIST=$(KV)/8_eco.v SLVT_DEFS="$(KV)/8_eco.def $(TOP)/8_eco.def" \
	XPROP_NETLISTS="synth:$(TOP)/synth.v:$(KV)/synth.v route:$(TOP)/8_eco.v:$(KV)/8_eco.v"

NETLIST_STEPS := check-xprop check-scan check-powerdown check-gating check-slvt hold-classes check-spares unit-tests
SIGNOFF_STEPS := check-flat check-flat-1g2 handoff check-lef-1.1

# Both speed grades are signed off on the same build: kv_core's two configurations side by side, then the top's
# two, each with half the cores, while the netlist checks run.
SIGNOFF_HALF := $(shell echo $$(( $(SIGNOFF_CORES) / 2 )))

.PHONY: signoff check-flat-1g2
signoff: gds abstract
	@status=0; \
	$(SIGNOFF) run signoff/kv_core_1g2.toml -j $(SIGNOFF_HALF) $(SIGNOFF_FLAGS) > $(BUILD_DIR)/signoff_kv_core_1g2.log 2>&1 & fast=$$!; \
	$(SIGNOFF) run signoff/kv_core.toml -j $(SIGNOFF_HALF) $(SIGNOFF_FLAGS) || status=1; \
	wait $$fast || status=1; \
	cat $(BUILD_DIR)/signoff_kv_core_1g2.log; \
	$(SIGNOFF) run signoff/calypso_kvc.toml -j $(SIGNOFF_HALF) $(SIGNOFF_FLAGS) > $(BUILD_DIR)/signoff_calypso_kvc.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/calypso_kvc_1g2.toml -j $(SIGNOFF_HALF) $(SIGNOFF_FLAGS) > $(BUILD_DIR)/signoff_calypso_kvc_1g2.log 2>&1 & top_fast=$$!; \
	for step in $(NETLIST_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(FINAL_NETLISTS) || status=1; \
	done; \
	wait $$top || status=1; \
	wait $$top_fast || status=1; \
	cat $(BUILD_DIR)/signoff_calypso_kvc.log $(BUILD_DIR)/signoff_calypso_kvc_1g2.log; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(FINAL_NETLISTS) || status=1; \
	done; \
	exit $$status

# flat timing at 1.2 GHz against kv_core's budgets of that grade, on the same sign-off outputs
check-flat-1g2:
	@$(MAKE) --no-print-directory check-flat FLAT_GRADE=1g2
