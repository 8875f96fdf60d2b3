# =============================================================================
# eco.mk : ECO 1, header error capture on the released top
# =============================================================================

# The released sources stay as they are. The ECO's patches are applied to a
# copy of rtl/ and tb/, which is synthesized for the equivalence reference and
# for the new logic's cones, and which its bench and sign-off read.
ECO          := hdr_err_info
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SRC      := $(BUILD)/eco_$(ECO)/src
ECO_RTL      := $(ECO_SRC)/rtl/fdeq_pkg.sv $(filter-out $(ECO_SRC)/rtl/fdeq_pkg.sv,$(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/*.sv))))
ECO_SLICE    := $(BUILD)/fdeq_slice_$(ECO)

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/source.hash: $(RTL) $(wildcard tb/*.sv tb/models/*.v) $(ECO_PATCHES) FORCE
	$(hash_inputs)

# The copy is made afresh and patched whenever a source or a patch changes.
$(ECO_SRC)/applied: $(ECO_SRC)/source.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true
	touch $@

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================
# The same script as the released top, with the lanes as black boxes. Its
# netlist is the equivalence reference of the ECO's layout, and the source of
# the new registers' logic.
eco-synth: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.hash: $(ECO_SRC)/applied $(SLICE_SDC) tools/synth.tcl FORCE
	$(hash_inputs)

$(ECO_SLICE)/synth.v: RTL = $(ECO_RTL)
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.hash
	$(call synthesize,fdeq_slice,$(ECO_SLICE),constraints/fdeq_slice.sdc,fdeq_lane,$(SLICE_MACROS))

# =============================================================================
# Layout
# =============================================================================
# The ECO stage starts from release 1.0's final top database, which make
# rebuilds unchanged from the released sources.
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_MACRO_LEFS)

.PHONY: eco-layout eco-final

eco-layout: $(ECO_SLICE)/final.def
eco-final:  $(ECO_SLICE)/final.gds

$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/synth.v $(SLICE)/final.def eco/cone_patch.py
	python3 eco/cone_patch.py --netlist $(ECO_SLICE)/synth.v --start $(SLICE)/final.v \
	  --lef $(ECO_LEFS) --prefix eco1_ --out $@

$(ECO_SLICE)/layout.hash: $(ECO_SLICE)/patch.tcl $(SLICE)/final.def $(SLICE_LAYOUT) eco/$(ECO)/layout.tcl FORCE
	$(hash_inputs)

$(ECO_SLICE)/final.def: $(ECO_SLICE)/layout.hash
	$(call layout,eco/$(ECO)/layout.tcl,$(ECO_SLICE),layout)

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def $(LANE)/final.gds $(LANE)/views/fdeq_lane.lef
	$(call merge_gds,fdeq_slice,$(ECO_SLICE),$(SLICE_MACRO_LEFS),$(LANE)/final.gds)

# =============================================================================
# Own checks
# =============================================================================
# The project's own checks on the ECO's top, with the patched RTL and bench,
# the ECO's sign-off parasitics and its final layout for the floorplan. The
# lane and the start of the ECO are first held to release 1.0's checksums.
ECO_OWN_SETTINGS := OWN=$(BUILD)/own_$(ECO) OWN_STAGE=final SLICE_NETLIST=$(ECO_SLICE)/final.v \
  OWN_SLICE_RUN=fdeq_slice_$(ECO) RTL="$(ECO_RTL)" OWN_TB=$(ECO_SRC)/tb OWN_XPROP_RTL=$(ECO_SRC)/rtl \
  OWN_FLOORPLAN_fdeq_slice=$(ECO_SLICE):final

.PHONY: eco-own-checks

eco-own-checks: eco-source
	@status=0; \
	python3 scripts/layout_sums.py --check eco/$(ECO)/release.sha256 || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_SETTINGS) || status=1; \
	exit $$status

# =============================================================================
# Hand-off views
# =============================================================================
# Abstract and timing views of the ECO's top, one corner a session, by the
# released top's script on the ECO's final database.
.PHONY: eco-views

eco-views: $(ECO_SLICE)/views/fdeq_slice.lef

$(ECO_SLICE)/views.hash: $(ECO_SLICE)/final.def $(SLICE_SDC) $(FLOW_COMMON) flow/fdeq_slice/setup.tcl flow/fdeq_slice/views.tcl FORCE
	$(hash_inputs)

$(ECO_SLICE)/views/fdeq_slice.lef: $(ECO_SLICE)/views.hash
	@mkdir -p $(@D)
	$(foreach corner,SS FF TT,FDEQ_CORNER=$(corner) $(call layout,flow/fdeq_slice/views.tcl,$(ECO_SLICE),views_$(corner)) &&) true
