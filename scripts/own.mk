# =============================================================================
# own.mk : the project's own checks of the targets
# =============================================================================

include tools/own_checks.mk

OWN ?= build/own

# =============================================================================
# Inputs
# =============================================================================
# Placed netlists until the final ones exist. OWN_STAGE=final also asks for
# the extracted parasitics of each level, and the checks fail without them.
OWN_STAGE     ?= place
LANE_NETLIST  ?= build/fdeq_lane/$(OWN_STAGE).v
SLICE_NETLIST ?= build/fdeq_slice/$(OWN_STAGE).v
LANE_LEF      ?= build/fdeq_lane/views/fdeq_lane.lef

ifeq ($(OWN_STAGE),final)
SPEF_ROOT ?= build/signoff
endif
own_spef = $(if $(SPEF_ROOT),$(SPEF_ROOT)/$(1)/parasitics/$(2).spef)

# The grade whose core clock the simulations, power and flat timing use,
# and the sign-off runs whose parasitics stand for each level.
OWN_GRADE       ?= 1250
own_period_1250 := 0.8
own_period_1062 := 0.941
OWN_PERIOD_NS   := $(own_period_$(OWN_GRADE))
OWN_SLICE_RUN   ?= fdeq_slice_1250
OWN_LANE_RUN    ?= fdeq_lane_1250

own_netlist_fdeq_lane  = $(LANE_NETLIST)
own_netlist_fdeq_slice = $(SLICE_NETLIST)

OWN_TB     ?= tb
OWN_BENCH  := $(OWN_TB)/fdeq_tb_pkg.sv $(OWN_TB)/fdeq_model.sv $(OWN_TB)/fdeq_tb.sv
OWN_MODELS := $(sort $(wildcard $(OWN_TB)/models/*.v tests/own/models/*.v))
OWN_CELLS  := $(OWN)/cells/asap7_cells.v
OWN_RUNS   := workload idle quarter
OWN_LEVELS := fdeq_lane fdeq_slice
OWN_CHECKS := scan slvt gating power sram-idle flat-timing floorplan xprop clock hold compare spares equivalence

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

# Keeps a check's log, prints its verdict lines, and fails with the check or
# when the check printed no verdict.
# $(call own_run,COMMAND,LOG,PREFIX)
own_run = mkdir -p $(dir $(2)); { $(1); } > $(2) 2>&1; status=$$?; \
  grep -h "^$(3)" $(2) || { echo "$(3): FAIL, no verdict, see $(2)"; tail -n 5 $(2); status=1; }; \
  exit $$status

# =============================================================================
# All checks
# =============================================================================
# The netlists are copied first, so that every check reads the same ones
# while the layout goes on. A copy is replaced only when its content changes,
# and then dates every result made from it as stale. Every check runs
# whatever the others give. Each check's lines are printed, then one summary
# line a check.
OWN_COPIES := LANE_NETLIST=$(OWN)/netlists/fdeq_lane.v SLICE_NETLIST=$(OWN)/netlists/fdeq_slice.v

own-checks:
	@mkdir -p $(OWN)/netlists
	@for pair in $(LANE_NETLIST):fdeq_lane $(SLICE_NETLIST):fdeq_slice; do \
	  copy=$(OWN)/netlists/$${pair#*:}.v; \
	  cp $${pair%%:*} $$copy.new || exit 1; \
	  if cmp -s $$copy.new $$copy; then rm $$copy.new; else mv $$copy.new $$copy; fi; \
	done
	@cd $(OWN)/netlists && sha256sum fdeq_lane.v fdeq_slice.v | sed 's/^/own-checks: netlist /'
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k own-$$check $(OWN_COPIES) > $(OWN)/$$check.out 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  grep -v "^make" $(OWN)/$$check.out | sed 's/^/  /'; \
	  printf "own-checks: %-12s %s\n" $$check $$verdict; \
	done; \
	exit $$failed

# =============================================================================
# Cell models
# =============================================================================
# Cell functions from the kit's Liberty at all three thresholds. Liberty has
# no model of the clock gate, which comes with the testbench's models, and
# none of fill, taps and decaps, which get empty modules.
OWN_LIBERTY := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)

$(OWN_CELLS):
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -p "$(foreach lib,$(OWN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; rm -f $@; exit 1; }
	@awk '/^MACRO (FILLER|TAPCELL|DECAP)/ { printf "module %s ();\nendmodule\n", $$2 }' \
	  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) >> $@

# =============================================================================
# 1 Scan shift
# =============================================================================
# Each level's scan flip-flops are counted in its netlist. The bench finds
# every chain's length and polarity by shifting, and checks that the chains
# of a level hold all of its scan flip-flops.
own_scan_flops = $$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' $(1))

own_scan_fdeq_lane  = -DSCAN_LANE $(LANE_NETLIST) +lane_flops=$(call own_scan_flops,$(LANE_NETLIST))
own_scan_fdeq_slice = $(LANE_NETLIST) $(SLICE_NETLIST) +lane_flops=$(call own_scan_flops,$(LANE_NETLIST)) \
  +top_flops=$(call own_scan_flops,$(SLICE_NETLIST))

own-scan: $(addprefix own-scan-,$(OWN_LEVELS))

own-scan-%: $(OWN_CELLS)
	@$(call own_run,$(call own_simulate,scan_shift_tb,$(OWN_THREADS)) tests/own/scan_shift_tb.sv tb/fdeq_tb_pkg.sv \
	  $(OWN_MODELS) $(OWN_CELLS) $(own_scan_$*) +level=$*,$(OWN)/scan/$*.log,scan_shift)

# =============================================================================
# 2 SLVT share and 3 clock gating
# =============================================================================
own-slvt:   $(addprefix own-slvt-,$(OWN_LEVELS))
own-gating: $(addprefix own-gating-,$(OWN_LEVELS))

own-slvt-%:
	@export OWN_LEVEL=$* OWN_NETLIST=$(own_netlist_$*) OWN_LANE_LEF=$(LANE_LEF); \
	$(call own_run,$(call own_layout_tcl,scripts/slvt_share.tcl),$(OWN)/slvt/$*.log,slvt_share)

own-gating-%:
	@export OWN_LEVEL=$* OWN_NETLIST=$(own_netlist_$*) OWN_LANE_LEF=$(LANE_LEF); \
	$(call own_run,$(call own_layout_tcl,scripts/clock_gating.tcl),$(OWN)/gating/$*.log,clock_gating)

# =============================================================================
# 4 Standard-cell power
# =============================================================================
# An RTL run of each workload gives the power window that the bench prints.
# The netlist run writes activity from the window's start, and its wrapper
# ends the run at the window's end. Power is computed at TT.
own_window = $$(awk '/^FIGURE power_$(2)_ns/ { print $$3 }' $(1))

.PRECIOUS: $(OWN)/power/%_rtl.log $(OWN)/power/%.saif $(OWN)/power/%_power.txt

$(OWN)/power/%_rtl.log: $(RTL) $(OWN_BENCH) $(OWN_MODELS)
	@mkdir -p $(@D)
	@$(call own_simulate_rtl,fdeq_tb) $(RTL) $(OWN_BENCH) $(OWN_MODELS) +test=$* +period_ns=$(OWN_PERIOD_NS) > $@.new 2>&1 \
	  && grep -q "^BENCH PASS" $@.new && grep -q "^FIGURE power_to_ns" $@.new \
	  || { echo "power $*: FAIL, the RTL run failed or gave no window, see $@.new"; exit 1; }
	@mv $@.new $@

$(OWN)/power/%.saif: $(RTL) $(OWN_BENCH) $(OWN_MODELS) $(LANE_NETLIST) $(SLICE_NETLIST) $(OWN_CELLS) \
    tests/own/power_tb.sv | $(OWN)/power/%_rtl.log
	@$(call own_simulate,power_tb,1) tests/own/power_tb.sv $(OWN_BENCH) $(OWN_MODELS) $(OWN_CELLS) \
	  $(LANE_NETLIST) $(SLICE_NETLIST) +test=$* +period_ns=$(OWN_PERIOD_NS) +power_to_ns=$(call own_window,$(@D)/$*_rtl.log,to) \
	  $(call own_activity,$(@D)/$*_raw.saif,$(call own_window,$(@D)/$*_rtl.log,from)) > $(@D)/$*_netlist.log 2>&1 \
	  && grep -q "bench errors 0," $(@D)/$*_netlist.log \
	  || { echo "power $*: FAIL, the netlist run failed or had errors, see $(@D)/$*_netlist.log"; exit 1; }
	@$(call own_unescape,$(@D)/$*_raw.saif,$@) && rm $(@D)/$*_raw.saif

$(OWN)/power/%_power.txt: $(OWN)/power/%.saif scripts/cell_power.tcl
	@export FDEQ_GRADE=$(OWN_GRADE) OWN_RUN=$* OWN_ACTIVITY=$< OWN_RESULT=$@ OWN_SCOPE=power_tb/bench/dut \
	  OWN_LANE_NETLIST=$(LANE_NETLIST) OWN_SLICE_NETLIST=$(SLICE_NETLIST) \
	  OWN_SLICE_SPEF=$(call own_spef,$(OWN_SLICE_RUN),TT) OWN_LANE_SPEF=$(call own_spef,$(OWN_LANE_RUN),TT); \
	$(call own_run,$(call own_power_tcl,scripts/cell_power.tcl),$(@D)/$*_power.log,power)

own_power_results = $(foreach run,$(OWN_RUNS),$(OWN)/power/$(run)_power.txt)

own-power:
	@$(MAKE) --no-print-directory -j 3 $(own_power_results)
	@$(call own_run,tclsh scripts/power_ratio.tcl $(own_power_results),$(OWN)/power/ratio.log,power_ratio)
	@$(call own_run,tclsh scripts/power_targets.tcl $(own_power_results),$(OWN)/power/targets.log,power_targets)

# =============================================================================
# 5 Flat timing
# =============================================================================
OWN_TIMING := $(foreach corner,SS FF,$(foreach mode,func bist shift,$(mode)-$(corner)))

own-flat-timing: $(addprefix own-flat-timing-,$(OWN_TIMING))

own-flat-timing-%:
	@export FDEQ_GRADE=$(OWN_GRADE) OWN_MODE=$(word 1,$(subst -, ,$*)) OWN_CORNER=$(word 2,$(subst -, ,$*)) OWN_STAGE=$(OWN_STAGE) \
	  OWN_REPORTS=$(OWN)/timing OWN_LANE_NETLIST=$(LANE_NETLIST) OWN_SLICE_NETLIST=$(SLICE_NETLIST) \
	  OWN_SLICE_SPEF=$(call own_spef,$(OWN_SLICE_RUN),$(word 2,$(subst -, ,$*))) \
	  OWN_LANE_SPEF=$(call own_spef,$(OWN_LANE_RUN),$(word 2,$(subst -, ,$*))); \
	$(call own_run,$(call own_layout_tcl,scripts/flat_timing.tcl),$(OWN)/timing/$*.log,flat_timing)

# =============================================================================
# 6 Floorplan
# =============================================================================
# The floorplan check reads each level's DEF as it stands, so that no layout
# stage is rebuilt from here.
OWN_FLOORPLAN_STAGE ?= place
OWN_FLOORPLAN_fdeq_lane  ?= $(BUILD)/fdeq_lane:$(OWN_FLOORPLAN_STAGE)
OWN_FLOORPLAN_fdeq_slice ?= $(BUILD)/fdeq_slice:$(OWN_FLOORPLAN_STAGE)

own-floorplan: $(addprefix own-floorplan-,$(OWN_LEVELS))

own-floorplan-%:
	@layout=$(OWN_FLOORPLAN_$*); export FDEQ_LEVEL=$* FDEQ_STAGE=$${layout#*:} FDEQ_BUILD=$${layout%%:*}; \
	$(call own_run,$(own_pinned) openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/check_floorplan.tcl,$(OWN)/floorplan/$*.log,check_floorplan\|FAIL)

# =============================================================================
# 7 SRAM enables on idle cycles and four states after reset
# =============================================================================
# The testbench counts the enables, in the whole RTL runs and in the netlist
# runs up to the end of their power windows.
own_idle_logs = $(foreach run,$(OWN_RUNS),$(OWN)/power/$(run)_rtl.log $(OWN)/power/$(run)_netlist.log)

own-sram-idle:
	@$(MAKE) --no-print-directory -j 3 $(foreach run,$(OWN_RUNS),$(OWN)/power/$(run).saif $(OWN)/power/$(run)_rtl.log)
	@$(call own_run,tclsh scripts/sram_idle.tcl $(own_idle_logs),$(OWN)/power/sram_idle.log,sram_idle)

OWN_XPROP     := tools/xprop_run.sh
OWN_XPROP_RTL ?= rtl

own-xprop:
	@if [ ! -x $(OWN_XPROP) ]; then echo "xprop: FAIL, $(OWN_XPROP) is missing, so no four-state run after reset was made"; exit 1; fi
	@mkdir -p $(OWN)/xprop
	@$(OWN_XPROP) $(OWN_XPROP_RTL) > $(OWN)/xprop/xprop.log 2>&1; status=$$?; tail -n 3 $(OWN)/xprop/xprop.log; \
	  if [ $$status -eq 0 ]; then echo "xprop: PASS, see $(OWN)/xprop/xprop.log"; else echo "xprop: FAIL, status $$status"; fi; \
	  exit $$status

# =============================================================================
# 8 Clock insertion and skew
# =============================================================================
# The clock tree report of each level, on the sign-off runs' extraction at
# SS and FF, and the release's limits on the top's insertion and each
# level's skew.
own-clock:
	@$(MAKE) --no-print-directory clock-trees CLOCK_TREES_OUT=$(OWN)/clock CLOCK_TREES_GRADE=$(OWN_GRADE) \
	  CLOCK_TREES_LANE_RUN=$(SPEF_ROOT)/$(OWN_LANE_RUN) CLOCK_TREES_SLICE_RUN=$(SPEF_ROOT)/$(OWN_SLICE_RUN)
	@$(call own_run,tclsh scripts/clock_targets.tcl $(OWN)/clock/fdeq_lane.txt $(OWN)/clock/fdeq_slice.txt,$(OWN)/clock/targets.log,clock_targets)

# =============================================================================
# 9 Hold buffers
# =============================================================================
# The top's hold buffers by path class, on the sign-off run's extraction,
# with release 2.0's count as the limit.
own-hold:
	@$(MAKE) --no-print-directory hold-classes HOLD_CLASSES_OUT=$(OWN)/hold HOLD_CLASSES_GRADE=$(OWN_GRADE) \
	  HOLD_CLASSES_DB=build/fdeq_slice/final.odb HOLD_CLASSES_SPEF=$(SPEF_ROOT)/$(OWN_SLICE_RUN)/parasitics \
	  HOLD_CLASSES_LANE_VIEWS=build/fdeq_lane/views HOLD_CLASSES_LIMIT=2837

# =============================================================================
# 10 Ports against release 2.1
# =============================================================================
own-compare:
	@$(MAKE) --no-print-directory -j 3 compare COMPARE_OUT=$(OWN)/compare

# =============================================================================
# 11 Spare cells
# =============================================================================
# Each level's final layout against the spare plan, and the spare
# flip-flops' clocks in the idle run of the final netlists, which must stay
# closed on at least 99% of its cycles, with their clocking at full load.
OWN_SPARES_fdeq_lane  ?= $(BUILD)/fdeq_lane:final
OWN_SPARES_fdeq_slice ?= $(BUILD)/fdeq_slice:final
own_spare_scopes_fdeq_slice := power_tb/bench/dut
own_spare_scopes_fdeq_lane  := $(foreach lane,0 1 2 3,power_tb/bench/dut/u_lane$(lane))

own-spares: $(addprefix own-spares-layout-,$(OWN_LEVELS)) $(addprefix own-spares-idle-,$(OWN_LEVELS))

own-spares-layout-%:
	@layout=$(OWN_SPARES_$*); export FDEQ_LEVEL=$* FDEQ_STAGE=$${layout#*:} FDEQ_BUILD=$${layout%%:*}; \
	$(call own_run,$(own_pinned) openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/spare_check.tcl,$(OWN)/spares/$*.log,spare)

own-spares-idle-%: $(OWN)/power/idle.saif $(OWN)/power/workload.saif
	@$(call own_run,python3 scripts/spare_idle.py --level $* --netlist $(own_netlist_$*) --saif $< --workload $(OWN)/power/workload.saif \
	  $(addprefix --scope ,$(own_spare_scopes_$*)) --period-ns $(OWN_PERIOD_NS),$(OWN)/spares/$*_idle.log,spare_idle.*\(pass\|FAIL\|full load\))

# =============================================================================
# 12 Equivalence of the final netlists
# =============================================================================
# Each level's final netlist against the RTL, with scan_en and test_mode held
# low and registers free, so that the spare flip-flops, which the RTL lacks,
# need no partner. It stands in for sign-off's equivalence check, which
# pairs registers one to one (signoff/pending).
own_macros_fdeq_lane  := $(LANE_MACROS)
own_macros_fdeq_slice := $(SLICE_MACROS)
own_boxes_fdeq_slice  := fdeq_lane

own-equivalence: $(addprefix own-equivalence-,$(OWN_LEVELS))

own-equivalence-%:
	@mkdir -p $(OWN)/equivalence; \
	if { $(call prove,$*,$(BUILD)/$*,$(own_netlist_$*),$(own_macros_$*),$(own_boxes_$*)); } > $(OWN)/equivalence/$*.log 2>&1 \
	  && $(call prove_verdict,$*); then \
	  echo "equivalence $*: PASS, $(own_netlist_$*) equal to the RTL with scan_en and test_mode held low"; \
	else echo "equivalence $*: FAIL, see $(OWN)/equivalence/$*.log"; exit 1; fi

