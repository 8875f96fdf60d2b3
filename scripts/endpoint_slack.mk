# =============================================================================
# endpoint_slack.mk : flip-flop setup slack by unit
# =============================================================================

ifndef own_layout_tcl
include tools/own_checks.mk
endif

ENDPOINT_SLACK_OUT           ?= build/endpoint_slack
ENDPOINT_SLACK_GRADE         ?= 1250
ENDPOINT_SLACK_THRESHOLD     ?= 95
ENDPOINT_SLACK_LANE_NETLIST  ?= build/own/netlists/fdeq_lane.v
ENDPOINT_SLACK_SLICE_NETLIST ?= build/own/netlists/fdeq_slice.v
ENDPOINT_SLACK_LANE_SPEF     ?= build/signoff/fdeq_lane_$(ENDPOINT_SLACK_GRADE)/parasitics/SS.spef
ENDPOINT_SLACK_SLICE_SPEF    ?= build/signoff/fdeq_slice_$(ENDPOINT_SLACK_GRADE)/parasitics/SS.spef

.PHONY: endpoint-slack

# The table goes to slack.txt and the log to slack.log. A run that prints no
# verdict fails.
endpoint-slack:
	@mkdir -p $(ENDPOINT_SLACK_OUT)
	@export FDEQ_GRADE=$(ENDPOINT_SLACK_GRADE) \
	  ENDPOINT_SLACK_THRESHOLD=$(ENDPOINT_SLACK_THRESHOLD) \
	  ENDPOINT_SLACK_RESULT=$(ENDPOINT_SLACK_OUT)/slack.txt \
	  ENDPOINT_SLACK_LANE_NETLIST=$(ENDPOINT_SLACK_LANE_NETLIST) \
	  ENDPOINT_SLACK_SLICE_NETLIST=$(ENDPOINT_SLACK_SLICE_NETLIST) \
	  ENDPOINT_SLACK_LANE_SPEF=$(ENDPOINT_SLACK_LANE_SPEF) \
	  ENDPOINT_SLACK_SLICE_SPEF=$(ENDPOINT_SLACK_SLICE_SPEF); \
	$(call own_layout_tcl,scripts/endpoint_slack.tcl) > $(ENDPOINT_SLACK_OUT)/slack.log 2>&1; status=$$?; \
	grep -h "^endpoint_slack:" $(ENDPOINT_SLACK_OUT)/slack.log \
	  || { echo "endpoint_slack: FAIL, no verdict, see $(ENDPOINT_SLACK_OUT)/slack.log"; tail -n 5 $(ENDPOINT_SLACK_OUT)/slack.log; status=1; }; \
	exit $$status
