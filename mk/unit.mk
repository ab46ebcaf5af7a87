# Unit tests of single modules, each a self-checking bench under tests/unit/ with its file list (the test's name
# with underscores for dashes). Each target runs the simulator in its own folder and passes only when the run
# ends without an error and its log holds the bench's PASS line. unit-tests runs them all, one after another,
# each even after another has failed.

UNIT_DIR := $(BUILD_DIR)/unit

UNIT_TESTS := compress control egress gating-egress gating-free-list gating-memory gating-page-table gating-paging \
	gating-rotate gating-scan ingress ingress-idle ingress-packer ingress-ring-wait kv-clock kv-core-rate kv-core-smoke \
	low-mark paging refused rotate

# bench tops and PASS lines
UNIT_TOP_compress := kvc_compress_tb
UNIT_PASS_compress := PASS
UNIT_TOP_control := tb_control
UNIT_PASS_control := PASS tb_control
UNIT_TOP_egress := kvc_egress_tb
UNIT_PASS_egress := PASS kvc_egress_tb
UNIT_TOP_gating-egress := tb_gating_egress
UNIT_PASS_gating-egress := PASS tb_gating_egress
UNIT_TOP_gating-free-list := tb_gating_free_list
UNIT_PASS_gating-free-list := PASS tb_gating_free_list
UNIT_TOP_gating-memory := tb_gating_memory
UNIT_PASS_gating-memory := PASS tb_gating_memory
UNIT_TOP_gating-page-table := tb_gating_page_table
UNIT_PASS_gating-page-table := PASS tb_gating_page_table
UNIT_TOP_gating-paging := tb_gating_paging
UNIT_PASS_gating-paging := PASS tb_gating_paging
UNIT_TOP_gating-rotate := tb_gating_rotate
UNIT_PASS_gating-rotate := PASS tb_gating_rotate
UNIT_TOP_gating-scan := tb_gating_scan
UNIT_PASS_gating-scan := PASS tb_gating_scan
UNIT_TOP_ingress := tb_ingress
UNIT_PASS_ingress := ingress unit: PASS
UNIT_TOP_ingress-idle := tb_ingress_idle
UNIT_PASS_ingress-idle := ingress idle unit: PASS
UNIT_TOP_ingress-packer := tb_ingress_packer
UNIT_PASS_ingress-packer := PASS
UNIT_TOP_ingress-ring-wait := tb_ingress_ring_wait
UNIT_PASS_ingress-ring-wait := ingress ring wait unit: PASS
UNIT_TOP_kv-clock := tb_kv_clock
UNIT_PASS_kv-clock := kv_clock unit: PASS
UNIT_TOP_kv-core-rate := tb_kv_core_rate
UNIT_PASS_kv-core-rate := kv_core rate unit: PASS
UNIT_TOP_kv-core-smoke := tb_kv_core_smoke
UNIT_PASS_kv-core-smoke := PASS
UNIT_TOP_low-mark := tb_low_mark
UNIT_PASS_low-mark := low_mark unit: PASS
UNIT_TOP_paging := kvc_paging_tb
UNIT_PASS_paging := PASS kvc_paging_tb
UNIT_TOP_refused := tb_refused
UNIT_PASS_refused := refused unit: PASS
UNIT_TOP_rotate := kvc_rotate_tb
UNIT_PASS_rotate := PASS

.PHONY: unit-tests $(UNIT_TESTS:%=check-unit-%)

unit-tests:
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  $(MAKE) --no-print-directory check-unit-$$test || failed=$$((failed + 1)); \
	done; \
	echo "unit-tests: $$failed of $(words $(UNIT_TESTS)) failed"; \
	[ $$failed -eq 0 ]

# On a failure the first errors of the log are printed with the verdict.
$(UNIT_TESTS:%=check-unit-%): check-unit-%:
	@mkdir -p $(UNIT_DIR)/$*
	@log=$(UNIT_DIR)/$*/sim.log; start=$$(date +%s%N); \
	$(SIM) $(SIM_FILES) tests/unit/$(subst -,_,$*).f $(SIM_TOP) $(UNIT_TOP_$*) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ $$status -eq 0 ] && grep -qxF "$(UNIT_PASS_$*)" $$log; then \
	  echo "check-unit-$*: PASS ($$seconds s)"; \
	else \
	  grep -m 5 -e ERROR -e FAIL $$log; \
	  echo "check-unit-$*: FAIL (exit $$status, $$seconds s, $$log)"; \
	  exit 1; \
	fi
