# =============================================================================
# tools.mk : synthesis, layout and equivalence tool calls
# =============================================================================

THREADS ?= 8

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# A failed step prints the end of its log.
show_log = (tail -n 30 $(1); exit 1)

# =============================================================================
# Synthesis
# =============================================================================
# $(call synthesize,DESIGN,FOLDER,SDC,BLACK_BOXES,MACROS)
synthesize = FDEQ_DESIGN=$(1) FDEQ_OUT=$(2) FDEQ_SDC=$(3) FDEQ_BLACKBOXES="$(4)" \
  FDEQ_MACROS="$(5)" FDEQ_RTL="$(RTL)" FDEQ_THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || $(call show_log,$(2)/synth.log)

# =============================================================================
# Layout
# =============================================================================
# $(call layout,SCRIPT,FOLDER,LOG)
# Stages from the clock tree on read the settings file once the design is
# loaded, by FDEQ_TOOL_SETTINGS.
LAYOUT_SETTINGS := tools/laypnr/settings.tcl

layout = FDEQ_BUILD=$(2) FDEQ_TOOL_SETTINGS=$(LAYOUT_SETTINGS) \
  laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(3).log $(1) \
  > /dev/null 2>&1 || $(call show_log,$(2)/$(3).log)

# =============================================================================
# Equivalence
# =============================================================================
# $(call prove,DESIGN,FOLDER,NETLIST,MACROS,BLACK_BOXES)
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. The reference and the
# netlist both lose the scan outputs, which the RTL ties low.
empty :=
space := $(empty) $(empty)
comma := ,

prove_folder  = $(realpath $(BUILD))/$(1)/eqcheck
prove_libs    = $(CELL_LIBS) $(foreach macro,$(4),$(ASAP7_LIBS)/$(macro).lib)
prove_liberty = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(prove_libs),'$(lib)')))

prove = rm -rf $(prove_folder) && mkdir -p $(prove_folder)/in && \
  gatesyn ref --top $(1) $(foreach lib,$(prove_libs),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
    --remove-port scan_out --findings $(prove_folder)/in/findings.txt -o $(prove_folder)/in/ref.v $(RTL) \
    > $(prove_folder)/ref.out 2>&1 && \
  tclsh tools/eqcheck/drop_output.tcl scan_out $(3) $(prove_folder)/in/net.v && \
  cp -r $(2)/hints $(prove_folder)/in/hints && \
  sed -e "s|@LIBERTY@|$(prove_liberty)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/$(1).yaml \
    > $(prove_folder)/job.yaml && \
  cd $(prove_folder) && eqcheck --config job.yaml > run.out 2>&1 || $(call show_log,$(prove_folder)/run.out)

# $(call prove_verdict,DESIGN) fails unless the last check proved equality.
prove_verdict = grep -h "Verdict" $(call prove_folder,$(1))/run.out | tail -n 1 | grep -q "EQUIVALENT (exit 0)"

