# =============================================================================
# own_checks.mk : tool calls of the project's own checks
# =============================================================================

# Three threads at most, on CPUs of their own, beside the layout runs.
OWN_CPUS    ?= 12-14
OWN_THREADS ?= 3
own_pinned   = taskset -c $(OWN_CPUS)

# =============================================================================
# Simulation
# =============================================================================
# $(call own_simulate,TOP,THREADS) followed by files and plusargs
# Netlists run from X on cell models without timing.
own_simulate = $(own_pinned) poppy sim --threads $(2) -nospecify --top $(1)

# $(call own_simulate_rtl,TOP) followed by files and plusargs
# The run that finds a workload's power window starts its registers at zero,
# because in four states some lane assertions fire on unknown values before
# reset has reached them, and poppy then exits 1.
own_simulate_rtl = $(own_pinned) poppy sim --threads 1 --x-initial 0 --top $(1)

# $(call own_simulate_counting,TOP) followed by files and plusargs
# Assertion reports leave the exit status alone, so that a comparison can
# count them by the copy that gave them. A fault of the bench still exits 1.
own_simulate_counting = $(call own_simulate_rtl,$(1)) --error-exit 0

# $(call own_reports,LOG): every error and fatal report of a run, one a line
own_reports = awk -f tools/reports.awk $(1)

# $(call own_activity,FILE,FROM_NS): SAIF from the window's start to the
# run's end. poppy takes the start in ticks of the global precision (1 ps).
own_activity = --activity $(1) --activity-scope power_tb.bench.dut \
  --activity-from $$(echo "$(2)" | awk '{ printf "%.0f", $$1 * 1000 }')

# $(call own_unescape,IN,OUT)
# poppy escapes '.', '[' and '$' of instance names in its SAIF, which the
# power analysis does not match (80,148 of 353,574 pins were left without
# activity), so every backslash is taken out of a copy.
own_unescape = sed 's/\\\(.\)/\1/g' $(1) > $(2)

# =============================================================================
# Netlist scripts and timing
# =============================================================================
# $(call own_layout_tcl,SCRIPT): the scripts keep to OpenROAD's commands.
own_layout_tcl = $(own_pinned) laypnr -exit -no_splash -threads $(OWN_THREADS) $(1)

# =============================================================================
# Power
# =============================================================================
# $(call own_power_tcl,SCRIPT)
# OpenSTA computes power. On one workload's activity laypnr's report_power
# gave 2.59 mW of clock and 56.5 mW of macro power where OpenSTA and
# OpenROAD both gave 1.36 and 22.1 mW, so the gated clocks' saving would be
# lost. OpenSTA takes about two minutes a run.
own_power_tcl = $(own_pinned) sta -no_init -exit $(1)
