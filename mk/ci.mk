# Checks that run at every landing (.ci/run): the bench, coverage and mutants of both levels, the flow through
# placement of kv_core with its equivalence proofs and floorplan check, and the early sign-off of both levels.

SIGNOFF ?= signoff
CI_DIR := $(BUILD_DIR)/signoff
LEVELS := kv_core calypso_kvc

.PHONY: ci ci-function ci-layout ci-early

ci: ci-function ci-layout ci-early

ci-function:
	$(SIGNOFF) run signoff/calypso_kvc.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/ci_calypso_kvc
	$(SIGNOFF) run signoff/kv_core.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/ci_kv_core

ci-layout: $(KV)/4_place.odb equivalence check-kv_core

$(KV)/4_place.def: $(KV)/4_place.odb ;

ci-early: $(KV)/4_place.def $(TOP)/synth.v
	$(SIGNOFF) run signoff/kv_core.toml --early $(KV)/4_place.def -j 6
	$(SIGNOFF) run signoff/calypso_kvc.toml --early $(TOP)/synth.v -j 6
