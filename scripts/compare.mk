# =============================================================================
# compare.mk : port comparison of the RTL against release 2.1
# =============================================================================

ifndef own_simulate_rtl
include tools/own_checks.mk
endif

COMPARE_RTL   ?= rtl
COMPARE_OUT   ?= build/compare
COMPARE_PATCH ?=
COMPARE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
COMPARE_CASES := reset_one_cycle_bist_read reset_mid_retrain bist_done_cycle bist_abort \
                 retrain_cut_by_bist scan_entry_exit idle_wakeup random reset_sweep reset_gate_closed

compare_runs  := $(foreach name,$(COMPARE_CASES),$(foreach seed,$(COMPARE_SEEDS),$(name).$(seed)))
compare_bench  = tb/fdeq_tb_pkg.sv $(sort $(wildcard tb/models/*.v)) tests/compare/compare_tb.sv
compare_files  = -f $(COMPARE_OUT)/rtl/files.f -f $(COMPARE_OUT)/reference/files.f $(compare_bench)

# Assertion reports of either copy leave the exit status alone, so that the
# verdict can count them by copy. The bench still exits non-zero on a fault.
compare_simulate = $(call own_simulate_counting,compare_tb)

.PHONY: compare compare-prepare $(addprefix compare-,$(COMPARE_CASES) $(compare_runs))

# =============================================================================
# Both copies of the RTL
# =============================================================================
# The RTL under test is copied first, so that every case reads the same
# sources while rtl/ changes, and a fault patch is applied to the copy.
compare-prepare:
	@rm -rf $(COMPARE_OUT)/rtl $(COMPARE_OUT)/*.log $(COMPARE_OUT)/*.verdict $(COMPARE_OUT)/*.positions $(COMPARE_OUT)/*.reports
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
# Runs, one for each case and seed
# =============================================================================
# compare-CASE.SEED runs one case at one seed. A run passes only with a PASS
# verdict from the bench, a clean exit, no assertion report under the RTL
# under test, and in the sweep a report under release 2.1 at a position
# where it leaks. Every run goes ahead whatever the others give, and the
# summary fails afterwards.
$(addprefix compare-,$(compare_runs)): compare-%: compare-prepare
	@$(compare_simulate) $(compare_files) +case=$(basename $*) +seed=$(subst .,,$(suffix $*)) \
	  > $(COMPARE_OUT)/$*.log 2>&1; status=$$?; \
	$(call own_reports,$(COMPARE_OUT)/$*.log) > $(COMPARE_OUT)/$*.reports; \
	verdict=$$(tclsh tests/compare/verdict.tcl $(COMPARE_OUT)/$*.log $(COMPARE_OUT)/$*.reports $(basename $*) \
	  $(subst .,,$(suffix $*)) $$status $(COMPARE_OUT)/$*.positions 2>&1 | tail -n 1); \
	echo "$$verdict" | grep -q "^compare $(basename $*) seed [0-9]*: \(PASS\|FAIL\)" \
	  || verdict="compare $(basename $*) seed $(subst .,,$(suffix $*)): FAIL, no verdict, see $(COMPARE_OUT)/$*.log"; \
	echo "$$verdict" | grep -q ": PASS" || grep -h "^mismatch\|^bench error\|^rtl lane\|^ERROR" $(COMPARE_OUT)/$*.log | head -n 5; \
	echo "$$verdict" | tee $(COMPARE_OUT)/$*.verdict

# compare-CASE runs one case at every seed
$(addprefix compare-,$(COMPARE_CASES)): compare-%: $(foreach seed,$(COMPARE_SEEDS),compare-%.$(seed))

compare: $(addprefix compare-,$(compare_runs))
	@failed=0; \
	for name in $(COMPARE_CASES); do \
	  seeds=""; \
	  for seed in $(COMPARE_SEEDS); do \
	    grep -q "^compare $$name seed $$seed: PASS" $(COMPARE_OUT)/$$name.$$seed.verdict 2> /dev/null \
	      || { seeds="$$seeds $$seed"; failed=$$((failed + 1)); }; \
	  done; \
	  [ -z "$$seeds" ] || echo "compare $$name: failed at seeds$$seeds"; \
	done; \
	echo "compare: $$failed of $(words $(compare_runs)) runs failed against release 2.1 (seeds $(firstword $(COMPARE_SEEDS)) to $(lastword $(COMPARE_SEEDS)))"; \
	[ $$failed -eq 0 ]
