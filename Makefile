# =============================================================================
# Makefile : both levels from synthesis to GDS and sign-off
# =============================================================================

SHELL := /bin/bash

# A stage that fails leaves no output behind, so that make redoes it.
.DELETE_ON_ERROR:
BUILD := build

include tools/tools.mk

RTL         := rtl/fdeq_pkg.sv $(filter-out rtl/fdeq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := $(addprefix flow/common/,platform.tcl pins.tcl macros.tcl scan.tcl checks.tcl reports.tcl)
FLOW_LATE   := $(addprefix flow/common/,clock.tcl eco.tcl buffers.tcl modes.tcl spares.tcl) $(LAYOUT_SETTINGS)

LANE        := $(BUILD)/fdeq_lane
LANE_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
LANE_SDC    := constraints/fdeq_lane.sdc constraints/fdeq_lane_shift.sdc constraints/fdeq_margins.sdc constraints/fdeq_grade.sdc

SLICE        := $(BUILD)/fdeq_slice
SLICE_MACROS := fakeregfile_64x64
SLICE_SDC    := constraints/fdeq_slice.sdc constraints/fdeq_slice_shift.sdc constraints/fdeq_margins.sdc constraints/fdeq_grade.sdc

.PHONY: all synth floorplan place clock route eco final views signoff clock-picture
.PHONY: ci-flow equivalence picture check-floorplan ir-estimate clean FORCE
.PHONY: lane-synth lane-floorplan lane-place lane-clock lane-route lane-eco lane-final lane-views
.PHONY: slice-synth slice-floorplan slice-place slice-clock slice-route slice-eco slice-final

all: final

synth:     lane-synth slice-synth
floorplan: lane-floorplan slice-floorplan
place:     lane-place slice-place
clock:     lane-clock slice-clock
route:     lane-route slice-route
eco:       lane-eco slice-eco
final:     lane-final slice-final
views:     lane-views

# =============================================================================
# Stage stamps
# =============================================================================
# A stamp holds the hash of its inputs' content and is rewritten only when
# that content changes, so that a stage is redone after an edit and never
# for a date alone.
define hash_inputs
@mkdir -p $(@D)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================================
# Lane
# =============================================================================
lane-synth:     $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.def
lane-place:     $(LANE)/place.def
lane-views:     $(LANE)/views/fdeq_lane.lef

$(LANE)/synth.hash: $(RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(hash_inputs)

$(LANE)/synth.v: $(LANE)/synth.hash
	$(call synthesize,fdeq_lane,$(LANE),constraints/fdeq_lane.sdc,,$(LANE_MACROS))

$(LANE)/floorplan.hash: $(LANE)/synth.v $(LANE_SDC) $(FLOW_COMMON) \
    flow/fdeq_lane/setup.tcl flow/fdeq_lane/floorplan.tcl flow/fdeq_lane/pdn.tcl FORCE
	$(hash_inputs)

$(LANE)/floorplan.def: $(LANE)/floorplan.hash
	$(call layout,flow/fdeq_lane/floorplan.tcl,$(LANE),floorplan)

$(LANE)/place.hash: $(LANE)/floorplan.def $(LANE_SDC) $(FLOW_COMMON) flow/common/clock.tcl flow/common/spares.tcl \
    flow/fdeq_lane/setup.tcl flow/fdeq_lane/place.tcl FORCE
	$(hash_inputs)

$(LANE)/place.def: $(LANE)/place.hash
	$(call layout,flow/fdeq_lane/place.tcl,$(LANE),place)

# Clock tree, routing, ECO and fill, each stage from the last one's database.
# LANE_ECO_PARASITICS may name a SPEF file that sign-off extracted from the
# routed lane, which the ECO then reads in place of the flow's extraction.
lane-clock: $(LANE)/clock.def
lane-route: $(LANE)/route.def
lane-eco:   $(LANE)/eco.def
lane-final: $(LANE)/final.gds

LANE_LAYOUT := $(LANE_SDC) $(FLOW_COMMON) $(FLOW_LATE) flow/fdeq_lane/setup.tcl
LANE_ECO_PARASITICS ?=

$(LANE)/clock.hash: $(LANE)/place.def $(LANE_LAYOUT) flow/fdeq_lane/clock.tcl FORCE
	$(hash_inputs)

$(LANE)/clock.def: $(LANE)/clock.hash
	$(call layout,flow/fdeq_lane/clock.tcl,$(LANE),clock)

$(LANE)/route.hash: $(LANE)/clock.def $(LANE_LAYOUT) flow/fdeq_lane/route.tcl FORCE
	$(hash_inputs)

$(LANE)/route.def: $(LANE)/route.hash
	$(call layout,flow/fdeq_lane/route.tcl,$(LANE),route)

$(LANE)/eco.hash: $(LANE)/route.def $(LANE_LAYOUT) flow/fdeq_lane/eco.tcl $(LANE_ECO_PARASITICS) FORCE
	$(hash_inputs)

$(LANE)/eco.def: $(LANE)/eco.hash
	FDEQ_ECO_PARASITICS=$(LANE_ECO_PARASITICS) $(call layout,flow/fdeq_lane/eco.tcl,$(LANE),eco)

$(LANE)/final.hash: $(LANE)/eco.def $(LANE_LAYOUT) flow/fdeq_lane/final.tcl FORCE
	$(hash_inputs)

$(LANE)/final.def: $(LANE)/final.hash
	$(call layout,flow/fdeq_lane/final.tcl,$(LANE),final)

$(LANE)/final.gds: $(LANE)/final.def
	$(call merge_gds,fdeq_lane,$(LANE),$(LANE_MACRO_LEFS),)

# Abstract and timing views of the final lane, one corner a session.
$(LANE)/views.hash: $(LANE)/final.def $(LANE_SDC) $(FLOW_COMMON) flow/fdeq_lane/setup.tcl flow/fdeq_lane/views.tcl FORCE
	$(hash_inputs)

$(LANE)/views/fdeq_lane.lef: $(LANE)/views.hash
	@mkdir -p $(@D)
	$(foreach corner,SS FF TT,FDEQ_CORNER=$(corner) $(call layout,flow/fdeq_lane/views.tcl,$(LANE),views_$(corner)) &&) true

$(LANE)/views/fdeq_lane_ss.lib $(LANE)/views/fdeq_lane_ff.lib $(LANE)/views/fdeq_lane_tt.lib: $(LANE)/views/fdeq_lane.lef ;

# =============================================================================
# Top
# =============================================================================
# The top is synthesized with the lanes as black boxes, and laid out with the
# final lane's abstract and timing views.
slice-synth:     $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.def
slice-place:     $(SLICE)/place.def

$(SLICE)/synth.hash: $(RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(hash_inputs)

$(SLICE)/synth.v: $(SLICE)/synth.hash
	$(call synthesize,fdeq_slice,$(SLICE),constraints/fdeq_slice.sdc,fdeq_lane,$(SLICE_MACROS))

$(SLICE)/floorplan.hash: $(SLICE)/synth.v $(LANE)/views/fdeq_lane.lef $(SLICE_SDC) $(FLOW_COMMON) \
    flow/fdeq_slice/setup.tcl flow/fdeq_slice/floorplan.tcl flow/fdeq_slice/pdn.tcl FORCE
	$(hash_inputs)

# The bump feed points that the grid script writes must be those that the
# top's shared sign-off settings hold.
$(SLICE)/floorplan.def: $(SLICE)/floorplan.hash
	$(call layout,flow/fdeq_slice/floorplan.tcl,$(SLICE),floorplan)
	@python3 -c 'import sys, tomllib; \
	  read = lambda name: tomllib.load(open(name, "rb"))["power"]["sources"]; \
	  sys.exit(0 if read(sys.argv[1]) == read(sys.argv[2]) else \
	    "bump feed points of " + sys.argv[1] + " differ from " + sys.argv[2] + ": copy them")' \
	  $(SLICE)/power_sources.toml signoff/fdeq_slice_common.toml

$(SLICE)/place.hash: $(SLICE)/floorplan.def $(LANE)/views/fdeq_lane_ss.lib $(SLICE_SDC) $(FLOW_COMMON) \
    flow/common/modes.tcl flow/common/clock.tcl flow/common/spares.tcl flow/fdeq_slice/setup.tcl flow/fdeq_slice/place.tcl FORCE
	$(hash_inputs)

$(SLICE)/place.def: $(SLICE)/place.hash
	$(call layout,flow/fdeq_slice/place.tcl,$(SLICE),place)

slice-clock: $(SLICE)/clock.def
slice-route: $(SLICE)/route.def
slice-eco:   $(SLICE)/eco.def
slice-final: $(SLICE)/final.gds

SLICE_LAYOUT := $(SLICE_SDC) $(FLOW_COMMON) $(FLOW_LATE) flow/fdeq_slice/setup.tcl \
                $(LANE)/views/fdeq_lane_ss.lib $(LANE)/views/fdeq_lane_ff.lib
SLICE_ECO_PARASITICS ?=

$(SLICE)/clock.hash: $(SLICE)/place.def $(SLICE_LAYOUT) flow/fdeq_slice/clock.tcl flow/fdeq_slice/trunk.tcl FORCE
	$(hash_inputs)

$(SLICE)/clock.def: $(SLICE)/clock.hash
	$(call layout,flow/fdeq_slice/clock.tcl,$(SLICE),clock)

$(SLICE)/route.hash: $(SLICE)/clock.def $(SLICE_LAYOUT) flow/fdeq_slice/route.tcl FORCE
	$(hash_inputs)

$(SLICE)/route.def: $(SLICE)/route.hash
	$(call layout,flow/fdeq_slice/route.tcl,$(SLICE),route)

$(SLICE)/eco.hash: $(SLICE)/route.def $(SLICE_LAYOUT) flow/fdeq_slice/eco.tcl flow/fdeq_slice/trunk.tcl $(SLICE_ECO_PARASITICS) FORCE
	$(hash_inputs)

$(SLICE)/eco.def: $(SLICE)/eco.hash
	FDEQ_ECO_PARASITICS=$(SLICE_ECO_PARASITICS) $(call layout,flow/fdeq_slice/eco.tcl,$(SLICE),eco)

$(SLICE)/final.hash: $(SLICE)/eco.def $(SLICE_LAYOUT) flow/fdeq_slice/final.tcl flow/fdeq_slice/trunk.tcl FORCE
	$(hash_inputs)

$(SLICE)/final.def: $(SLICE)/final.hash
	$(call layout,flow/fdeq_slice/final.tcl,$(SLICE),final)

$(SLICE)/final.gds: $(SLICE)/final.def $(LANE)/final.gds $(LANE)/views/fdeq_lane.lef
	$(call merge_gds,fdeq_slice,$(SLICE),$(SLICE_MACRO_LEFS),$(LANE)/final.gds)

# =============================================================================
# GDS
# =============================================================================
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' layouts, which stay instances. The kit's SRAMs and register files
# have no layout, so their cells may stay empty. The technology file finds
# its LEF files from the DEF's folder.
PLATFORM   := $(FLOW_HOME)/platforms/asap7
CELL_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LANE_MACRO_LEFS  := $(foreach macro,$(LANE_MACROS),$(PLATFORM)/lef/$(macro).lef)
SLICE_MACRO_LEFS := $(foreach macro,$(SLICE_MACROS),$(PLATFORM)/lef/$(macro).lef) $(LANE)/views/fdeq_lane.lef

# $(call merge_gds,DESIGN,FOLDER,MACRO_LEFS,BLOCK_GDS)
merge_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
    --output $(2)/klayout.lyt --reference-dir $(2) --lef-files $(CELL_LEFS) $(3) && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
    -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd layer_map= -rd out_file=$(2)/final.gds \
    -rd tech_file=$(2)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
  || $(call show_log,$(2)/gds.log)

# =============================================================================
# Hand-off views
# =============================================================================
# The top's abstract and timing views, one corner a session, and the views
# that chip integration takes, collected in one folder.
slice-views: $(SLICE)/views/fdeq_slice.lef

$(SLICE)/views.hash: $(SLICE)/final.def $(SLICE_SDC) $(FLOW_COMMON) flow/fdeq_slice/setup.tcl flow/fdeq_slice/views.tcl FORCE
	$(hash_inputs)

$(SLICE)/views/fdeq_slice.lef: $(SLICE)/views.hash
	@mkdir -p $(@D)
	$(foreach corner,SS FF TT,FDEQ_CORNER=$(corner) $(call layout,flow/fdeq_slice/views.tcl,$(SLICE),views_$(corner)) &&) true

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

# The package is built from the sign-off runs of both levels at both
# grades, which make signoff leaves in these folders, and from the own
# checks' activity on the final netlists. The 1.0625 GHz activity is
# simulated here from the same netlists. Each may name another run.
HANDOFF_RELEASE     ?= 3.2.1
HANDOFF_SLICE_BUILD ?= $(SLICE)
HANDOFF_LANE_RUN    ?= $(BUILD)/signoff/fdeq_lane_1250
HANDOFF_SLICE_RUN   ?= $(BUILD)/signoff/fdeq_slice_1250
HANDOFF_OWN         ?= $(BUILD)/own
HANDOFF_LANE_1062   ?= $(BUILD)/signoff/fdeq_lane
HANDOFF_SLICE_1062  ?= $(BUILD)/signoff/fdeq_slice
HANDOFF_OWN_1062    ?= $(BUILD)/own_1062

handoff_folders = --build $(BUILD) --slice-build $(HANDOFF_SLICE_BUILD) --out $(HANDOFF) --work $(HANDOFF_WORK) \
  --lane-run $(HANDOFF_LANE_RUN) --slice-run $(HANDOFF_SLICE_RUN) --own $(HANDOFF_OWN) \
  --lane-run-1062 $(HANDOFF_LANE_1062) --slice-run-1062 $(HANDOFF_SLICE_1062) --own-1062 $(HANDOFF_OWN_1062) \
  --release "$(HANDOFF_RELEASE)"

handoff_results = $(foreach grade,1250 1062,$(foreach run,workload quarter idle,$(HANDOFF_WORK)/power_$(grade)/$(run).txt)) \
                  $(foreach corner,SS FF,$(HANDOFF_WORK)/clock/$(corner).txt)

.PHONY: slice-views handoff handoff-results handoff-doc

# Views first, then power, clock and IR from the runs, then the manifest.
# Every step fails on a missing input, so no view is left empty. The steps
# after the first read the netlists, views and parasitics from the package,
# so that a layout rebuilt meanwhile cannot mix into it.
handoff: final views $(HANDOFF_SLICE_BUILD)/final.gds $(HANDOFF_SLICE_BUILD)/views/fdeq_slice.lef
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_package.py collect $(handoff_folders)
	@$(MAKE) --no-print-directory own-power OWN=$(HANDOFF_OWN_1062) OWN_GRADE=1062 OWN_STAGE=final \
	  LANE_NETLIST=$(HANDOFF)/fdeq_lane.v SLICE_NETLIST=$(HANDOFF)/fdeq_slice.v \
	  OWN_LANE_RUN=$(notdir $(HANDOFF_LANE_1062)) OWN_SLICE_RUN=$(notdir $(HANDOFF_SLICE_1062))
	@$(MAKE) --no-print-directory -j 3 handoff-results
	python3 scripts/handoff_package.py power $(handoff_folders)
	python3 scripts/handoff_package.py clock $(handoff_folders)
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the klayout module)) scripts/handoff_ir.py --lane-run $(HANDOFF_LANE_RUN) --slice-run $(HANDOFF_SLICE_RUN) \
	  --lane-def $(HANDOFF_WORK)/def/fdeq_lane.def --slice-def $(HANDOFF_WORK)/def/fdeq_slice.def \
	  --out $(HANDOFF) --doc $(HANDOFF_WORK)/doc
	python3 scripts/handoff_pins.py --lane-def $(HANDOFF_WORK)/def/fdeq_lane.def \
	  --slice-def $(HANDOFF_WORK)/def/fdeq_slice.def --out $(HANDOFF) --doc $(HANDOFF_WORK)/doc
	python3 scripts/handoff_spares.py --lane-def $(HANDOFF_WORK)/def/fdeq_lane.def \
	  --slice-def $(HANDOFF_WORK)/def/fdeq_slice.def $(addprefix --lef ,$(CELL_LEFS)) --out $(HANDOFF) --doc $(HANDOFF_WORK)/doc
	python3 scripts/handoff_package.py manifest $(handoff_folders)
	@echo "handoff: views of release $(HANDOFF_RELEASE) in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

handoff-results: $(handoff_results)

# Workload power split by lane and top, and by cells, clock and macros, at
# TT on the sign-off runs' extraction, at each grade's clock and activity.
# Each run takes about two minutes.
$(HANDOFF_WORK)/power_%.txt: FORCE
	@mkdir -p $(@D)
	@grade=$(word 1,$(subst /, ,$*)); run=$(word 2,$(subst /, ,$*)); \
	export FDEQ_GRADE=$$grade HANDOFF_RUN=$$run HANDOFF_RESULT=$@ \
	  HANDOFF_ACTIVITY=$$([ $$grade = 1062 ] && echo $(HANDOFF_OWN_1062) || echo $(HANDOFF_OWN))/power/$$run.saif \
	  HANDOFF_SCOPE=power_tb/bench/dut HANDOFF_LANE_NETLIST=$(HANDOFF)/fdeq_lane.v HANDOFF_SLICE_NETLIST=$(HANDOFF)/fdeq_slice.v \
	  HANDOFF_LANE_SPEF=$(HANDOFF)/fdeq_lane_tt.spef HANDOFF_SLICE_SPEF=$(HANDOFF)/fdeq_slice_tt.spef; \
	$(call own_power_tcl,scripts/handoff_power.tcl) > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -n 3 $(@:.txt=.log); exit 1; }
	@tail -n 1 $(@:.txt=.log)

# Insertion to the top's port registers, with the lanes by their views.
$(HANDOFF_WORK)/clock/%.txt: FORCE
	@mkdir -p $(@D)
	@corner=$$(echo $* | tr A-Z a-z); \
	export HANDOFF_CORNER=$* HANDOFF_RESULT=$@ HANDOFF_SLICE_NETLIST=$(HANDOFF)/fdeq_slice.v \
	  HANDOFF_SLICE_SPEF=$(HANDOFF)/fdeq_slice_$$corner.spef HANDOFF_LANE_VIEWS=$(HANDOFF)/fdeq_lane_$$corner.lib; \
	$(call own_power_tcl,scripts/handoff_clock.tcl) > $(@D)/$*.log 2>&1 || { rm -f $@; tail -n 3 $(@D)/$*.log; exit 1; }
	@tail -n 1 $(@D)/$*.log

# The tables of doc/integration.rst that come from the package, each between
# its markers, from the last make handoff. HANDOFF_NAME names the run in the
# datasheet.
HANDOFF_NAME ?=

handoff-doc:
	python3 scripts/handoff_package.py doc $(handoff_folders) --name "$(HANDOFF_NAME)"

# =============================================================================
# Sign-off
# =============================================================================
# Both levels to GDS, then the sign-off command at both grades on the same
# layouts, one run at a time, each lane before its top, and the project's
# own checks at 1.25 GHz. Every step runs, and the target fails at the end
# if one of them failed. The lanes' runs stay in their default folders,
# where the tops' runs find their power. The own checks stand on a line of
# their own, since make -n runs a line that calls make.
# SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS  := fdeq_lane_1250 fdeq_slice_1250 fdeq_lane fdeq_slice

signoff: final views
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/failed
	-$(foreach run,$(SIGNOFF_RUNS),signoff run signoff/$(run).toml $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff/failed;)
	-$(MAKE) own-checks OWN_STAGE=final || touch $(BUILD)/signoff/failed
	@test ! -e $(BUILD)/signoff/failed

# =============================================================================
# Continuous integration
# =============================================================================
# Every landing, at 1.25 GHz: the lock, the design description, the
# testbench, its mutants and its coverage at both levels, the lane through
# global placement with the flow checks, the equivalence of that netlist and
# the RTL, the floorplan check, and the early sign-off of the lane's
# placement and of the top's netlist.
SIGNOFF_JOBS ?= 4

.PHONY: ci
ci:
	signoff run signoff/fdeq_slice_1250.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice
	signoff run signoff/fdeq_lane_1250.toml  --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_lane
	$(MAKE) ci-flow equivalence
	$(MAKE) check-floorplan LEVEL=fdeq_lane STAGE=global
	signoff run signoff/fdeq_lane_1250.toml --early $(LANE)/global.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_early_lane
	$(MAKE) slice-synth
	signoff run signoff/fdeq_slice_1250.toml --early $(SLICE)/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_early_slice

# The lane through global placement and scan stitching, failing on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply; then the equivalence of that netlist and the RTL.
ci-flow: $(LANE)/global.def

$(LANE)/global.hash: $(LANE)/floorplan.def $(LANE_SDC) $(FLOW_COMMON) flow/common/clock.tcl flow/common/spares.tcl \
    flow/fdeq_lane/setup.tcl flow/fdeq_lane/place.tcl FORCE
	$(hash_inputs)

$(LANE)/global.def: $(LANE)/global.hash
	FDEQ_STOP_AFTER=global $(call layout,flow/fdeq_lane/place.tcl,$(LANE),global)

equivalence: $(LANE)/global.def
	$(call prove,fdeq_lane,$(LANE),$(LANE)/global.v,$(LANE_MACROS))
	@tail -n 1 $(call prove_folder,fdeq_lane)/run.out

# =============================================================================
# Pictures and floorplan checks
# =============================================================================
LEVEL ?= fdeq_lane

PICTURE_LEFS_fdeq_lane  := $(foreach macro,$(LANE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PICTURE_LEFS_fdeq_slice := $(foreach macro,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
                           $(LANE)/views/fdeq_lane.lef

# The picture is drawn at three times its size, since the drawing leaves out
# cells under a few pixels, and then scaled down.
PICTURE_WIDTH_fdeq_lane  := 300
PICTURE_WIDTH_fdeq_slice := 800

# STAGE names the stage's DEF (place, route, final, ...); STAGE=global checks
# the placement that continuous integration reaches.
STAGE ?= place

# PICTURE_CLOCK=1 draws the clock nets alone, into STAGE_clock.png.
PICTURE_CLOCK ?= 0
picture_name   = $(STAGE)$(if $(filter 1,$(PICTURE_CLOCK)),_clock)

picture: $(BUILD)/$(LEVEL)/$(STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_$(LEVEL))" PICTURE_DEF=$< PICTURE_CLOCK=$(PICTURE_CLOCK) \
	  PICTURE_PNG=$(BUILD)/$(LEVEL)/$(picture_name)_large.png PICTURE_WIDTH=$$((3 * $(PICTURE_WIDTH_$(LEVEL)))) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$(LEVEL)/picture.log 2>&1 \
	  || $(call show_log,$(BUILD)/$(LEVEL)/picture.log)
	convert $(BUILD)/$(LEVEL)/$(picture_name)_large.png -resize $(PICTURE_WIDTH_$(LEVEL)) -colors 64 $(BUILD)/$(LEVEL)/$(picture_name).png
	@echo "wrote $(BUILD)/$(LEVEL)/$(picture_name).png"

# The top's clock wires by part: trunk red, branches and chains orange,
# leaves blue, group gates green.
clock-picture: $(SLICE)/final.def
	@FDEQ_BUILD=$(SLICE) CLOCK_PICTURE_DATA=$(SLICE)/clock_parts.txt \
	  $(call own_layout_tcl,scripts/clock_picture.tcl) > $(SLICE)/clock_picture.log 2>&1 \
	  || $(call show_log,$(SLICE)/clock_picture.log)
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the klayout module)) scripts/clock_picture.py \
	  $(SLICE)/clock_parts.txt $(SLICE)/final_clock_parts_large.png 2400
	convert $(SLICE)/final_clock_parts_large.png -resize $(PICTURE_WIDTH_fdeq_slice) -colors 64 $(SLICE)/final_clock_parts.png
	@echo "wrote $(SLICE)/final_clock_parts.png"

# Static IR of the top's grid on a saved stage, before sign-off. Each lane
# draws IR_LANE_MW (release 2.2's sign-off lane power at full load), and the
# other cells the full-load activity of the own power check. The layout
# tool's own grid analysis read 18 to 26% under sign-off on release 2.2's
# top, so the open router runs it from the stage's DEF.
IR_STAGE    ?= floorplan
IR_LANE_MW  ?= 21.470
IR_ACTIVITY ?= $(OWN)/power/workload.saif

ir-estimate: $(SLICE)/$(IR_STAGE).def
	FDEQ_BUILD=$(SLICE) IR_FORMAT=def IR_STAGE=$(IR_STAGE) IR_LANE_MW=$(IR_LANE_MW) \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_SCOPE=power_tb/bench/dut IR_RESULT=$(SLICE)/ir_estimate_$(IR_STAGE).txt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/ir_estimate.tcl > $(SLICE)/ir_estimate_$(IR_STAGE).log 2>&1 \
	  || { tail -n 5 $(SLICE)/ir_estimate_$(IR_STAGE).log; exit 1; }
	@cat $(SLICE)/ir_estimate_$(IR_STAGE).txt

check-floorplan: $(BUILD)/$(LEVEL)/$(STAGE).def
	FDEQ_LEVEL=$(LEVEL) FDEQ_STAGE=$(STAGE) FDEQ_BUILD=$(BUILD)/$(LEVEL) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(LANE) $(SLICE)

FORCE:

include scripts/own.mk
include scripts/compare.mk
include scripts/hold_classes.mk
include scripts/clock_trees.mk
include scripts/power_breakdown.mk
include scripts/endpoint_slack.mk
