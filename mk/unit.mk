# Unit tests of single modules, each a self-checking bench under tests/unit/ with its file list. Each target
# runs the simulator in its own folder and passes only on the bench's PASS line; unit-tests runs them all, each
# even after another has failed.

UNIT_DIR := $(BUILD_DIR)/unit

UNIT_TESTS := low-mark

.PHONY: unit-tests $(UNIT_TESTS:%=check-unit-%)

unit-tests:
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  $(MAKE) --no-print-directory check-unit-$$test || failed=$$((failed + 1)); \
	done; \
	echo "unit-tests: $$failed of $(words $(UNIT_TESTS)) failed"; \
	[ $$failed -eq 0 ]

# the one-cycle rules of the low mark, which the chip's ports cannot show, on the register block alone
check-unit-low-mark:
	@mkdir -p $(UNIT_DIR)/low-mark
	@$(SIM) $(SIM_FILES) tests/unit/low_mark.f $(SIM_TOP) tb_low_mark > $(UNIT_DIR)/low-mark/sim.log 2>&1; \
	tail -1 $(UNIT_DIR)/low-mark/sim.log; grep -q "^low_mark unit: PASS" $(UNIT_DIR)/low-mark/sim.log
