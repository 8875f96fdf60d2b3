# =============================================================================
# clock_trees.mk : clock tree reports of both levels
# =============================================================================

ifndef own_layout_tcl
include tools/own_checks.mk
endif

CLOCK_TREES_OUT         ?= build/clock_trees
CLOCK_TREES_GRADE       ?= 1250
CLOCK_TREES_LANE_BUILD  ?= build/fdeq_lane
CLOCK_TREES_SLICE_BUILD ?= build/fdeq_slice
CLOCK_TREES_LANE_RUN    ?= build/signoff/fdeq_lane_1250
CLOCK_TREES_SLICE_RUN   ?= build/signoff/fdeq_slice_1250

clock_trees_build_fdeq_lane  = $(CLOCK_TREES_LANE_BUILD)
clock_trees_build_fdeq_slice = $(CLOCK_TREES_SLICE_BUILD)
clock_trees_run_fdeq_lane    = $(CLOCK_TREES_LANE_RUN)
clock_trees_run_fdeq_slice   = $(CLOCK_TREES_SLICE_RUN)

CLOCK_TREES_TARGETS := clock-trees-fdeq_lane clock-trees-fdeq_slice

.PHONY: clock-trees $(CLOCK_TREES_TARGETS)

clock-trees: $(CLOCK_TREES_TARGETS)

# The report goes to LEVEL.txt and the session to LEVEL.log. A run that
# prints no verdict fails.
$(CLOCK_TREES_TARGETS): clock-trees-%:
	@mkdir -p $(CLOCK_TREES_OUT)
	@export FDEQ_GRADE=$(CLOCK_TREES_GRADE) CLOCK_TREES_LEVEL=$* \
	  CLOCK_TREES_DB=$(clock_trees_build_$*)/final.odb \
	  CLOCK_TREES_SPEF_SS=$(clock_trees_run_$*)/parasitics/SS.spef \
	  CLOCK_TREES_SPEF_FF=$(clock_trees_run_$*)/parasitics/FF.spef \
	  CLOCK_TREES_LANE_VIEWS=$(CLOCK_TREES_LANE_BUILD)/views \
	  CLOCK_TREES_RESULT=$(CLOCK_TREES_OUT)/$*.txt; \
	$(call own_layout_tcl,scripts/clock_trees.tcl) > $(CLOCK_TREES_OUT)/$*.log 2>&1; status=$$?; \
	grep -h "^clock_trees $*:" $(CLOCK_TREES_OUT)/$*.log \
	  || { echo "clock_trees $*: FAIL, no verdict, see $(CLOCK_TREES_OUT)/$*.log"; tail -n 5 $(CLOCK_TREES_OUT)/$*.log; status=1; }; \
	exit $$status
