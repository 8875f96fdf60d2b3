# =============================================================================
# power_breakdown.mk : standard-cell power by unit for each workload
# =============================================================================

breakdown_makefile := $(firstword $(MAKEFILE_LIST))

ifndef own_power_tcl
include tools/own_checks.mk
endif

POWER_BREAKDOWN_OUT ?= build/power_breakdown
BREAKDOWN_LANE_NETLIST  ?= build/fdeq_lane/final.v
BREAKDOWN_SLICE_NETLIST ?= build/fdeq_slice/final.v
BREAKDOWN_LANE_SPEF     ?= build/signoff/fdeq_lane_1250/parasitics/TT.spef
BREAKDOWN_SLICE_SPEF    ?= build/signoff/fdeq_slice_1250/parasitics/TT.spef
BREAKDOWN_ACTIVITY      ?= build/own/power
BREAKDOWN_GRADE         ?= 1250
BREAKDOWN_RUNS          := workload quarter idle

breakdown_results = $(foreach run,$(BREAKDOWN_RUNS),$(POWER_BREAKDOWN_OUT)/$(run).txt)

.PHONY: power-breakdown breakdown-always

power-breakdown:
	@$(MAKE) --no-print-directory -f $(breakdown_makefile) -j 3 $(breakdown_results)

# Every run is redone, and a missing input is left for the script to report
# as a failure.
$(POWER_BREAKDOWN_OUT)/%.txt: breakdown-always
	@mkdir -p $(@D)
	@export FDEQ_GRADE=$(BREAKDOWN_GRADE) BREAKDOWN_RUN=$* BREAKDOWN_RESULT=$@ \
	  BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY)/$*.saif BREAKDOWN_SCOPE=power_tb/bench/dut \
	  BREAKDOWN_LANE_NETLIST=$(BREAKDOWN_LANE_NETLIST) BREAKDOWN_SLICE_NETLIST=$(BREAKDOWN_SLICE_NETLIST) \
	  BREAKDOWN_LANE_SPEF=$(BREAKDOWN_LANE_SPEF) BREAKDOWN_SLICE_SPEF=$(BREAKDOWN_SLICE_SPEF); \
	{ $(call own_power_tcl,scripts/power_breakdown.tcl); } > $(@D)/$*.log 2>&1; status=$$?; \
	grep -h "^power_breakdown $*:" $(@D)/$*.log \
	  || { echo "power_breakdown $*: FAIL, no verdict, see $(@D)/$*.log"; tail -n 5 $(@D)/$*.log; status=1; }; \
	grep -q "^power_breakdown $*: PASS" $(@D)/$*.log || status=1; \
	exit $$status
