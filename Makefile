# =============================================================================
# Makefile : synthesis, floorplan and placement of both levels
# =============================================================================

SHELL := /bin/bash
BUILD := build

include tools/tools.mk

RTL         := rtl/fdeq_pkg.sv $(filter-out rtl/fdeq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := $(addprefix flow/common/,platform.tcl pins.tcl macros.tcl scan.tcl checks.tcl reports.tcl)

LANE        := $(BUILD)/fdeq_lane
LANE_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
LANE_SDC    := constraints/fdeq_lane.sdc constraints/fdeq_lane_shift.sdc constraints/fdeq_margins.sdc

SLICE        := $(BUILD)/fdeq_slice
SLICE_MACROS := fakeregfile_64x64
SLICE_SDC    := constraints/fdeq_slice.sdc constraints/fdeq_slice_shift.sdc constraints/fdeq_margins.sdc

.PHONY: all synth floorplan place views ci-flow eqcheck picture check-floorplan clean FORCE
.PHONY: lane-synth lane-floorplan lane-place lane-views slice-synth slice-floorplan slice-place

all: place

synth:     lane-synth slice-synth
floorplan: lane-floorplan slice-floorplan
place:     lane-place slice-place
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

$(LANE)/place.hash: $(LANE)/floorplan.def $(LANE_SDC) $(FLOW_COMMON) flow/fdeq_lane/setup.tcl flow/fdeq_lane/place.tcl FORCE
	$(hash_inputs)

$(LANE)/place.def: $(LANE)/place.hash
	$(call layout,flow/fdeq_lane/place.tcl,$(LANE),place)

$(LANE)/views.hash: $(LANE)/place.def $(LANE_SDC) $(FLOW_COMMON) flow/fdeq_lane/setup.tcl flow/fdeq_lane/views.tcl FORCE
	$(hash_inputs)

$(LANE)/views/fdeq_lane.lef: $(LANE)/views.hash
	@mkdir -p $(@D)
	$(foreach corner,SS FF TT,FDEQ_CORNER=$(corner) $(call layout,flow/fdeq_lane/views.tcl,$(LANE),views_$(corner)) &&) true

$(LANE)/views/fdeq_lane_ss.lib: $(LANE)/views/fdeq_lane.lef ;

# =============================================================================
# Top
# =============================================================================
# The top is synthesized with the lanes as black boxes, and placed with the
# placed lane's abstract and timing views.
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

$(SLICE)/floorplan.def: $(SLICE)/floorplan.hash
	$(call layout,flow/fdeq_slice/floorplan.tcl,$(SLICE),floorplan)

$(SLICE)/place.hash: $(SLICE)/floorplan.def $(LANE)/views/fdeq_lane_ss.lib $(SLICE_SDC) $(FLOW_COMMON) \
    flow/fdeq_slice/setup.tcl flow/fdeq_slice/place.tcl FORCE
	$(hash_inputs)

$(SLICE)/place.def: $(SLICE)/place.hash
	$(call layout,flow/fdeq_slice/place.tcl,$(SLICE),place)

# =============================================================================
# Continuous integration
# =============================================================================
# The lane through global placement and scan stitching, failing on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply; then the equivalence of that netlist and the RTL.
ci-flow: $(LANE)/global.def

$(LANE)/global.hash: $(LANE)/floorplan.def $(LANE_SDC) $(FLOW_COMMON) flow/fdeq_lane/setup.tcl flow/fdeq_lane/place.tcl FORCE
	$(hash_inputs)

$(LANE)/global.def: $(LANE)/global.hash
	FDEQ_STOP_AFTER=global $(call layout,flow/fdeq_lane/place.tcl,$(LANE),global)

eqcheck: $(LANE)/global.def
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

picture: $(BUILD)/$(LEVEL)/place.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_$(LEVEL))" PICTURE_DEF=$< \
	  PICTURE_PNG=$(BUILD)/$(LEVEL)/place_large.png PICTURE_WIDTH=$$((3 * $(PICTURE_WIDTH_$(LEVEL)))) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$(LEVEL)/picture.log 2>&1 \
	  || $(call show_log,$(BUILD)/$(LEVEL)/picture.log)
	convert $(BUILD)/$(LEVEL)/place_large.png -resize $(PICTURE_WIDTH_$(LEVEL)) -colors 64 $(BUILD)/$(LEVEL)/place.png
	@echo "wrote $(BUILD)/$(LEVEL)/place.png"

# STAGE=global checks the placement that continuous integration reaches.
STAGE ?= place

check-floorplan: $(BUILD)/$(LEVEL)/$(STAGE).def
	FDEQ_LEVEL=$(LEVEL) FDEQ_STAGE=$(STAGE) FDEQ_BUILD=$(BUILD)/$(LEVEL) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(LANE) $(SLICE)

FORCE:
