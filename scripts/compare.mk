# =============================================================================
# compare.mk : port comparison of the RTL against release 2.0
# =============================================================================

ifndef own_simulate_rtl
include tools/own_checks.mk
endif

COMPARE_RTL   ?= rtl
COMPARE_OUT   ?= build/compare
COMPARE_PATCH ?=
COMPARE_SEED  ?= 1
COMPARE_CASES := reset_one_cycle_bist_read reset_mid_retrain bist_done_cycle bist_abort \
                 retrain_cut_by_bist scan_entry_exit idle_wakeup random

compare_bench = tb/fdeq_tb_pkg.sv $(sort $(wildcard tb/models/*.v)) tests/compare/compare_tb.sv
compare_files = -f $(COMPARE_OUT)/rtl/files.f -f $(COMPARE_OUT)/reference/files.f $(compare_bench)

.PHONY: compare compare-prepare $(addprefix compare-,$(COMPARE_CASES))

# =============================================================================
# Both copies of the RTL
# =============================================================================
# The RTL under test is copied first, so that every case reads the same
# sources while rtl/ changes, and a fault patch is applied to the copy.
compare-prepare:
	@rm -rf $(COMPARE_OUT)/rtl $(COMPARE_OUT)/*.log $(COMPARE_OUT)/*.verdict
	@mkdir -p $(COMPARE_OUT)/rtl
	@tests/compare/reference.sh $(COMPARE_OUT)/reference > $(COMPARE_OUT)/reference.log 2>&1 \
	  || { cat $(COMPARE_OUT)/reference.log; exit 1; }
	@ls $(COMPARE_RTL)/fdeq_slice.sv $(COMPARE_RTL)/fdeq_pkg.sv > /dev/null && cp $(COMPARE_RTL)/*.sv $(COMPARE_OUT)/rtl/
	@if [ -n "$(COMPARE_PATCH)" ]; then \
	  [ -f "$(COMPARE_PATCH)" ] || { echo "compare: no patch $(COMPARE_PATCH)"; exit 1; }; \
	  for source in $(COMPARE_OUT)/rtl/*.sv; do sed -i -f $(COMPARE_PATCH) $$source || exit 1; done; \
	  changed=$$(for source in $(COMPARE_RTL)/*.sv; do \
	    cmp -s $$source $(COMPARE_OUT)/rtl/$$(basename $$source) || basename $$source; done); \
	  [ -n "$$changed" ] || { echo "compare: $(COMPARE_PATCH) changes nothing in $(COMPARE_RTL)"; exit 1; }; \
	  echo "compare: $(COMPARE_PATCH) applied to" $$changed; \
	fi
	@{ echo $(COMPARE_OUT)/rtl/fdeq_pkg.sv; ls $(COMPARE_OUT)/rtl/*.sv | grep -v '/fdeq_pkg\.sv$$'; } \
	  > $(COMPARE_OUT)/rtl/files.f

# =============================================================================
# Cases
# =============================================================================
# A case passes only with a PASS verdict and a clean exit. Every case runs
# whatever the others give, and the summary fails afterwards.
$(addprefix compare-,$(COMPARE_CASES)): compare-%: compare-prepare
	@$(call own_simulate_rtl,compare_tb) $(compare_files) +case=$* +seed=$(COMPARE_SEED) \
	  > $(COMPARE_OUT)/$*.log 2>&1; status=$$?; \
	verdict=$$(grep -h "^compare $*: \(PASS\|FAIL\)" $(COMPARE_OUT)/$*.log); \
	[ -n "$$verdict" ] || verdict="compare $*: FAIL, no verdict, see $(COMPARE_OUT)/$*.log"; \
	if [ $$status -ne 0 ] && echo "$$verdict" | grep -q ": PASS"; then \
	  verdict="compare $*: FAIL, exit status $$status after a PASS verdict"; fi; \
	grep -h "^mismatch\|^bench error\|^ERROR" $(COMPARE_OUT)/$*.log | head -n 5; \
	echo "$$verdict" | tee $(COMPARE_OUT)/$*.verdict

compare: $(addprefix compare-,$(COMPARE_CASES))
	@failed=0; \
	for name in $(COMPARE_CASES); do \
	  grep -q "^compare $$name: PASS" $(COMPARE_OUT)/$$name.verdict 2> /dev/null || failed=$$((failed + 1)); \
	done; \
	echo "compare: $$failed of $(words $(COMPARE_CASES)) cases failed against release 2.0 (seed $(COMPARE_SEED))"; \
	[ $$failed -eq 0 ]
