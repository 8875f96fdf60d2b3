# =============================================================================
# hold_classes.mk : top hold buffers by path class, clock branch delays
# =============================================================================

ifndef own_layout_tcl
include tools/own_checks.mk
endif

HOLD_CLASSES_OUT        ?= build/hold_classes
HOLD_CLASSES_GRADE      ?= 1250
HOLD_CLASSES_DB         ?= build/fdeq_slice/final.odb
HOLD_CLASSES_SPEF       ?= build/signoff/fdeq_slice_1250/parasitics
HOLD_CLASSES_LANE_VIEWS ?= build/fdeq_lane/views
HOLD_CLASSES_LIMIT      ?=

# Arrivals at both corners in func, and each hold buffer's worst path at FF
# in every mode. One corner and one mode a session.
HOLD_CLASSES_SESSIONS := SS_func FF_func FF_bist FF_shift
HOLD_CLASSES_TARGETS  := $(addprefix hold-classes-,$(HOLD_CLASSES_SESSIONS))

hold_classes_env = export FDEQ_GRADE=$(HOLD_CLASSES_GRADE) \
  HOLD_CLASSES_OUT=$(HOLD_CLASSES_OUT) \
  HOLD_CLASSES_DB=$(HOLD_CLASSES_DB) \
  HOLD_CLASSES_SPEF=$(HOLD_CLASSES_SPEF) \
  HOLD_CLASSES_LANE_VIEWS=$(HOLD_CLASSES_LANE_VIEWS) \
  HOLD_CLASSES_LIMIT=$(HOLD_CLASSES_LIMIT)

.PHONY: hold-classes $(HOLD_CLASSES_TARGETS)
.NOTPARALLEL: hold-classes

# Each session writes SESSION.tsv and its log to SESSION.log, the report
# goes to fdeq_slice.txt. A run that prints no verdict fails.
hold-classes: $(HOLD_CLASSES_TARGETS)
	@$(hold_classes_env) HOLD_CLASSES_STEP=report; \
	$(call own_layout_tcl,scripts/hold_classes.tcl) > $(HOLD_CLASSES_OUT)/report.log 2>&1; status=$$?; \
	grep -h "^hold_classes fdeq_slice:" $(HOLD_CLASSES_OUT)/report.log \
	  || { echo "hold_classes fdeq_slice: FAIL, no verdict, see $(HOLD_CLASSES_OUT)/report.log"; tail -n 5 $(HOLD_CLASSES_OUT)/report.log; status=1; }; \
	exit $$status

$(HOLD_CLASSES_TARGETS): hold-classes-%:
	@mkdir -p $(HOLD_CLASSES_OUT)
	@$(hold_classes_env) HOLD_CLASSES_STEP=measure \
	  HOLD_CLASSES_CORNER=$(word 1,$(subst _, ,$*)) HOLD_CLASSES_MODE=$(word 2,$(subst _, ,$*)); \
	$(call own_layout_tcl,scripts/hold_classes.tcl) > $(HOLD_CLASSES_OUT)/$*.log 2>&1; status=$$?; \
	grep -h "^hold_classes fdeq_slice $(subst _, ,$*):" $(HOLD_CLASSES_OUT)/$*.log \
	  || { echo "hold_classes fdeq_slice $(subst _, ,$*): FAIL, no verdict, see $(HOLD_CLASSES_OUT)/$*.log"; tail -n 5 $(HOLD_CLASSES_OUT)/$*.log; status=1; }; \
	exit $$status
