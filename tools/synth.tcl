# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

set design   $::env(FDEQ_DESIGN)
set out      $::env(FDEQ_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

set_thread_count $::env(FDEQ_THREADS)
file mkdir $out

# =============================================================================
# Libraries
# =============================================================================
# Slow corner. RVT comes first, since the first file sets the time unit (ps),
# and the macros' views (ns) come last.
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(FDEQ_MACROS) {
  read_liberty $libs/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# =============================================================================
# Cells
# =============================================================================
# The kit's thin cells crowd the router. Flip-flops without a scan twin, the
# scan flip-flops themselves (swapped in after the floorplan), latches and all
# clock gates but the one chosen below stay out of the netlist.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
  SDF*
  ICG*
}
unset_dont_use ICGx2_ASAP7_75t_R

# =============================================================================
# Design
# =============================================================================
set rtl_options [list -top $design]
foreach box $::env(FDEQ_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(FDEQ_RTL)

# Registers keep their names and polarity, so that sign-off's RTL check and
# the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx2_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $::env(FDEQ_SDC)

# =============================================================================
# Build
# =============================================================================
synthesize -stages $out/hints
write_hints $out/hints

write_netlist $out/synth.v

report_results            > $out/synth_results.txt
report_cell_usage -flat   > $out/synth_cells.txt
report_estimate           > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
