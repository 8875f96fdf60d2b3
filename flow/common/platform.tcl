# =============================================================================
# platform.tcl : ASAP7 views, slow corner and wire values
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

# =============================================================================
# Physical views
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach {block folder} $block_views {
  read_lef $folder/$block.lef
}

# =============================================================================
# Timing views
# =============================================================================
# One corner a session, the slow one (SS, 0.63 V, 100 C) unless the stage
# names another. The SRAM views are typical only and are derated in the
# constraints.
if {![info exists corner]} {
  set corner SS
}
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $libs/$master.lib
}
foreach {block folder} $block_views {
  read_liberty $folder/${block}_[string tolower $corner].lib
}

# =============================================================================
# Cells barred from repair
# =============================================================================
# As in synthesis: thin cells crowd the router, and every flip-flop must keep
# a scan twin. Clock gates come only from synthesis.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
  ICG*
}

# =============================================================================
# Wire values
# =============================================================================
source $platform/setRC.tcl
