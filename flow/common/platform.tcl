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
# names another. A stage that repairs hold names both the slow and the fast
# corner in corners. The SRAM views are typical only and are derated in the
# constraints.
if {![info exists corner]} {
  set corner SS
}
if {![info exists corners]} {
  set corners [list $corner]
} else {
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  lappend ::corner_libraries($corner) $file
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach view_corner $corners {
  foreach vt {RVT LVT SLVT} {
    read_corner_liberty $view_corner $libs/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
    read_corner_liberty $view_corner $libs/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
    read_corner_liberty $view_corner $libs/asap7sc7p5t_SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $view_corner $libs/asap7sc7p5t_AO_${vt}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $view_corner $libs/asap7sc7p5t_OA_${vt}_${view_corner}_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    read_corner_liberty $view_corner $libs/$master.lib
  }
  foreach {block folder} $block_views {
    read_corner_liberty $view_corner $folder/${block}_[string tolower $view_corner].lib
  }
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

# =============================================================================
# Tool settings
# =============================================================================
# Settings that only the layout tool in use understands stand in a file of
# their own, which the make include names in FDEQ_TOOL_SETTINGS. A stage
# applies them once its design is loaded.
proc apply_tool_settings {} {
  if {[info exists ::env(FDEQ_TOOL_SETTINGS)] && $::env(FDEQ_TOOL_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(FDEQ_TOOL_SETTINGS)]
  }
}
